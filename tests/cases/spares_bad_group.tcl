# =============================================================================
# spares_bad_group.tcl : spares with a lost group and a live input
# =============================================================================

# GOOD_DB in, BAD_DB out. The group nearest the core's centre is deleted, so
# its cells are left out of reach, and one input of another group's NAND2 is
# moved from its tie onto a logic net.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]

set nearest ""
set best 1e30
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $group
    }
  }
}
if {$nearest eq ""} {
  error "spares_bad_group: no spare cells in $::env(GOOD_DB)"
}

# Spares and their tie nets are dont_touch, which the database enforces on
# destroy and connect
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match "spare_${nearest}_*" [$inst getName]]} {
    release $inst
    odb::dbInst_destroy $inst
  }
}

set logic_net ""
foreach inst [$block getInsts] {
  if {[string match "*NAND2x1*" [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set logic_net [[$inst findITerm Y] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_nand_* [$inst getName]]} {
    set pin [$inst findITerm A]
    release $inst
    $pin disconnect
    $pin connect $logic_net
    $inst setDoNotTouch 1
    puts "spares_bad_group: [$inst getName]/A moved to [$logic_net getName]"
    break
  }
}

write_db $::env(BAD_DB)
puts "spares_bad_group: group $nearest deleted"
