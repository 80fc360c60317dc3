# =============================================================================
# chains_bad_order.tcl : rec flop moved behind a core flop in chain 0
# =============================================================================

# In chain 0 of the chain file, the middle rec flop X leaves its place and
# goes between the first two core flops C and D. Only scan inputs are
# reconnected: the flop after X takes the net that fed X, X takes the net that
# fed D, and D takes X's QN. scripts/check_chains.tcl must fail chain 0 on the
# result:
#   GOOD_DB=build/kendang_emt_eco/results/6_final.odb BAD_DB=/tmp/bad_order.odb \
#   CHAIN_FILE=build/kendang_emt_eco/results/scan_chains.txt \
#     openroad -exit -no_init tests/cases/chains_bad_order.tcl
#   CHAIN_DB=/tmp/bad_order.odb CHAIN_FILE=build/kendang_emt_eco/results/scan_chains.txt \
#     openroad -exit -no_init scripts/check_chains.tcl
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Chain 0 from the file
set rec_flops  {}
set core_flops {}
set handle [open $::env(CHAIN_FILE)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^0\s+[0-9]+\s+[01]\s+(rec|core)\s+\S+\s+(\S+)$} [string trim $line] -> tree name]} {
    lappend ${tree}_flops $name
  }
}
close $handle
if {[llength $rec_flops] < 3 || [llength $core_flops] < 2} {
  error "chain 0 has [llength $rec_flops] rec and [llength $core_flops] core flops in $::env(CHAIN_FILE)"
}

set middle [expr {[llength $rec_flops] / 2}]
foreach {role name} [list moved [lindex $rec_flops $middle] after [lindex $rec_flops [expr {$middle + 1}]] \
                           core_first [lindex $core_flops 0] core_second [lindex $core_flops 1]] {
  set inst($role) [$block findInst $name]
  if {$inst($role) eq "NULL"} {
    error "no instance $name"
  }
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set moved_si       [[$inst(moved) findITerm SI] getNet]
set core_second_si [[$inst(core_second) findITerm SI] getNet]
set moved_qn       [[$inst(moved) findITerm QN] getNet]
move_pin $inst(after) SI $moved_si
move_pin $inst(moved) SI $core_second_si
move_pin $inst(core_second) SI $moved_qn
puts "[$inst(moved) getName] moved between [$inst(core_first) getName] and [$inst(core_second) getName]"

write_db $::env(BAD_DB)
