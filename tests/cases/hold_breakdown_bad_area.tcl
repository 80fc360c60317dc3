# =============================================================================
# hold_breakdown_bad_area.tcl : hold cells grown past the area budget
# =============================================================================

# Every hold buffer (hold* and eco_hold_*) takes the BUFx24 master, and
# BUFx24 buffers named hold_bad_<n> are added until hold cells hold 15% of the
# standard-cell area. Upsizing alone stays under 10% while the routed hold
# area is below about 120 um2, so the added buffers make the case independent
# of the starting area. Each added buffer reads the QN net of a scan flop and
# drives a net of its own. scripts/hold_breakdown.tcl must fail on the result:
#   GOOD_DB=build/kendang_emt_eco/results/6_final.odb BAD_DB=/tmp/bad_hold.odb \
#     openroad -exit -no_init tests/cases/hold_breakdown_bad_area.tcl
#   HOLD_DB=/tmp/bad_hold.odb HOLD_CORNER=SS HOLD_SPEF=... \
#     openroad -exit -no_init scripts/hold_breakdown.tcl
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set large [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
if {$large eq "NULL"} {
  error "no BUFx24_ASAP7_75t_L master"
}
set target_share 0.15

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_hold {inst} {
  set name [$inst getName]
  return [expr {([string match hold* $name] || [string match eco_hold_* $name]) && ![[$inst getMaster] isBlock]}]
}

# Areas as hold_breakdown.tcl counts them
proc areas {} {
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[is_hold $inst]} {
      set hold_area [expr {$hold_area + [area_of $master]}]
    }
  }
  return [list $cell_area $hold_area]
}

lassign [areas] cell_area hold_area
puts [format "before: hold cells %.3f um2 of %.1f um2 (%.2f%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# Upsizing
set swapped 0
foreach inst [$block getInsts] {
  if {[is_hold $inst] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster $large
    incr swapped
  }
}
lassign [areas] cell_area hold_area
puts [format "%d hold buffers swapped to BUFx24: hold cells %.3f um2 (%.2f%%)" \
  $swapped $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# Added buffers, each adding its area to both sums
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm QN] getNet] ne "NULL"} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -dictionary -index 0 $flops]
if {[llength $flops] == 0} {
  error "no scan flop with a QN net"
}
set buffer_area [area_of $large]
set added [expr {max(0, int(ceil(($target_share * $cell_area - $hold_area) / ((1.0 - $target_share) * $buffer_area))))}]
for {set n 0} {$n < $added} {incr n} {
  set flop   [lindex $flops [expr {$n % [llength $flops]}] 1]
  set buffer [odb::dbInst_create $block $large hold_bad_$n]
  [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
  [$buffer findITerm Y] connect [odb::dbNet_create $block hold_bad_${n}_y]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}
lassign [areas] cell_area hold_area
set share [expr {$hold_area / $cell_area}]
puts [format "%d BUFx24 buffers added: hold cells %.3f um2 of %.1f um2 (%.2f%%)" \
  $added $hold_area $cell_area [expr {100.0 * $share}]]
if {$share < $target_share - 0.001} {
  error "hold share [format %.2f [expr {100.0 * $share}]]% under the intended [expr {100 * $target_share}]%"
}

write_db $::env(BAD_DB)
