# =============================================================================
# chains_bad_lockup.tcl : scan chain 0 without its first lockup latch
# =============================================================================

# The latch goes and its D net takes over its Q loads, so the first flop of
# the core tree is shifted straight from the rec tree. scripts/check_chains.tcl
# must fail chain 0 on the result:
#   GOOD_DB=build/kendang_emt_eco/results/6_final.odb BAD_DB=/tmp/bad_lockup.odb \
#     openroad -exit -no_init tests/cases/chains_bad_lockup.tcl
#   CHAIN_DB=/tmp/bad_lockup.odb openroad -exit -no_init scripts/check_chains.tcl
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_0_* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]} {
    lappend latches [$inst getName]
  }
}
if {[llength $latches] == 0} {
  error "no lockup latch in chain 0"
}
set latch [$block findInst [lindex [lsort -dictionary $latches] 0]]

set d_net [[$latch findITerm D] getNet]
set q_net [[$latch findITerm Q] getNet]
if {$d_net eq "NULL" || $q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
  error "[$latch getName] is not a latch between two nets of the chain"
}

# Loads of Q onto D
set moved 0
foreach iterm [$q_net getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $d_net
    incr moved
  }
}
puts "[$latch getName] removed, $moved loads of [$q_net getName] moved to [$d_net getName]"
odb::dbInst_destroy $latch
odb::dbNet_destroy $q_net

write_db $::env(BAD_DB)
