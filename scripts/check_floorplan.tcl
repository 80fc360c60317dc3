# =============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# =============================================================================

# Targets
set frozen_die          {0 0 233.28 155.52}
set frozen_core         {2.16 2.16 231.12 153.36}
set target_utilization  56.0
set utilization_band     1.0
set halo_min             2.0
set channel_min         14.0
set signal_top_layer     M7
set supply_layers        {M8 M9}
set pin_rules {
  {{rec_*}                          left   M4}
  {{host_* fail_flag}               right  M4}
  {{core_clk core_rst_n scan_*}     bottom M5}
}

set failures 0
proc check {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

foreach name {FLOW_CHECK_DB MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
}
if {![file exists $::env(FLOW_CHECK_DB)]} {
  puts "FAIL  setup: no database $::env(FLOW_CHECK_DB)"
  exit 1
}
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# =============================================================================
# Routing layers
# =============================================================================

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set max_layer $::env(MAX_ROUTING_LAYER)
check "routing.max_layer" [expr {$max_layer eq $signal_top_layer}] \
  "MAX_ROUTING_LAYER is $max_layer, signals end on $signal_top_layer"
check "routing.min_layer" [expr {[lsearch $layer_order $::env(MIN_ROUTING_LAYER)] <= [lsearch $layer_order M2]}] \
  "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"

# M8 and M9 hold supply straps only, and both supplies have straps there.
# Signal wires above M7 on a routed database are the sign-off's routing check.
set foreign {}
array set mesh {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $supply_layers} {
        continue
      }
      if {$supply} {
        set mesh([$net getName],[$layer getName]) 1
      } else {
        lappend foreign [$net getName]
      }
    }
  }
}
check "routing.supply_only" [expr {[llength $foreign] == 0}] \
  "signal shapes on [join $supply_layers /]: [llength $foreign] [lrange [lsort -unique $foreign] 0 4]"

# Ports stay on signal layers
set high_ports {}
set signal_layers [lrange $layer_order 0 [lsearch $layer_order $signal_top_layer]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend high_ports [$bterm getName]
      }
    }
  }
}
check "routing.ports" [expr {[llength $high_ports] == 0}] \
  "[llength $high_ports] signal ports above $signal_top_layer [lrange $high_ports 0 4]"
foreach net_name {VDD VSS} {
  foreach layer_name $supply_layers {
    check "routing.mesh.$net_name.$layer_name" [info exists mesh($net_name,$layer_name)] "straps of $net_name on $layer_name"
  }
}

# =============================================================================
# Outline
# =============================================================================

proc box_um {box} {
  format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc same_box {box frozen} {
  foreach value [box_um $box] target $frozen {
    if {abs($value - $target) > 0.0005} {
      return 0
    }
  }
  return 1
}
check "outline.die" [same_box [$block getDieArea] $frozen_die] \
  "die [box_um [$block getDieArea]], frozen $frozen_die"
check "outline.core" [same_box [$block getCoreArea] $frozen_core] \
  "core [box_um [$block getCoreArea]], frozen $frozen_core"

# =============================================================================
# Utilization
# =============================================================================

# Every flop counts at its scan flop's area, like the outline
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {[um [$scan_flop getWidth]] * [um [$scan_flop getHeight]]}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "%.2f %% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.1f +- %.1f" \
    $utilization $cell_area $macro_area $core_area $target_utilization $utilization_band]

# =============================================================================
# Macros
# =============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check "macros.count" [expr {[llength $macros] == 14}] "[llength $macros] macros"

# Legal: fixed, inside the core, on the manufacturing grid, apart
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check "macros.legal.$name" [expr {$inside && $on_grid && $fixed}] \
    "inside $inside, on grid $on_grid, status [$inst getPlacementStatus]"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check "macros.overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Keep-out: no cell and no row within the halo of a macro
set halo [ord::microns_to_dbu $halo_min]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
check "macros.halo.cells" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $halo_min um of a macro [lrange $intruders 0 4]"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr rows_inside
    }
  }
}
check "macros.halo.rows" [expr {$rows_inside == 0}] "$rows_inside rows within $halo_min um of a macro"

# Pin side of each macro, from its signal pins
array set pin_side {}
foreach inst $macros {
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr sum $x
      incr count
    }
  }
  set pin_side($inst) [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

# Free width in front of the pins, to the next macro or the core edge
proc facing_macro {inst macros side} {
  set box [$inst getBBox]
  set nearest NULL
  set gap Inf
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set distance [expr {[$box xMin] - [$other_box xMax]}]
    } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set distance [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      continue
    }
    if {$distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  return [list $nearest $gap]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set side $pin_side($inst)
  lassign [facing_macro $inst $macros $side] partner gap
  set edge_gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set free [expr {$partner eq "NULL" ? $edge_gap : min($gap, $edge_gap)}]
  check "macros.channel.$name" [expr {[um $free] >= $channel_min}] \
    [format "%.2f um free in front of the %s pins" [um $free] $side]

  # SRAM pairs face each other across their channel
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set faces [expr {$partner ne "NULL" && $pin_side($partner) ne $side}]
    check "macros.pair.$name" $faces \
      "pins $side, facing [expr {$partner eq "NULL" ? "the core edge" : "[$partner getName] with pins $pin_side($partner)"}]"
  }

  # Pins face the logic that reads the macro. Only output pins count, since
  # input buses such as the mask write data are shared between macros, and
  # their repair buffers stand wherever the bus runs.
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lassign [$cell getLocation] x y
        incr sum $x
        incr count
      }
    }
  }
  if {$count == 0} {
    check "macros.facing.$name" 0 "no placed cell on its read data"
    continue
  }
  set centroid [expr {$sum / $count}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {$side eq "west" ? $centroid < $middle : $centroid > $middle}]
  check "macros.facing.$name" $facing \
    [format "pins %s, %d readers centred at x = %.1f um, macro from %.1f to %.1f um" \
      $side $count [um $centroid] [um [$box xMin]] [um [$box xMax]]]
}

# =============================================================================
# Pins
# =============================================================================

set die [$block getDieArea]
foreach rule $pin_rules {
  lassign $rule patterns side layer_name
  set wrong {}
  set ports 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr ports
      set placed 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set on_side [switch $side {
            left   {expr {[$box xMin] == [$die xMin]}}
            right  {expr {[$box xMax] == [$die xMax]}}
            bottom {expr {[$box yMin] == [$die yMin]}}
            top    {expr {[$box yMax] == [$die yMax]}}
          }]
          if {$on_side && [[$box getTechLayer] getName] eq $layer_name} {
            set placed 1
          }
        }
      }
      if {!$placed} {
        lappend wrong [$bterm getName]
      }
    }
  }
  check "pins.$side.[join $patterns ,]" [expr {$ports > 0 && [llength $wrong] == 0}] \
    "$ports ports on the $side edge on $layer_name, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# =============================================================================
# Supplies
# =============================================================================

foreach net_name {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net_name} result] && $result == 1}]
  check "supply.$net_name" $connected "check_power_grid on $net_name"
}
set loose {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![$iterm isSpecial])} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
check "supply.macros" [expr {[llength $loose] == 0}] "[llength $loose] macro supply pins off the grid [lrange $loose 0 3]"

# =============================================================================
# Scan chains
# =============================================================================

source [file join [file dirname [info script]] check_chains.tcl]

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
