# =============================================================================
# check_spares.tcl : spare cell groups, ties and reach
# =============================================================================

# openroad -exit -no_init scripts/check_spares.tcl, from the project root.
# SPARE_DB names the database. A group is every spare_<n>_* instance with the
# same n, and its place is the box around its cells.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

set failures 0
set db_file $::env(SPARE_DB)
if {![file exists $db_file]} {
  puts stderr "check_spares: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kinds each group must hold, by master without its threshold suffix
set wanted {
  INVx1    2
  NAND2x1  2
  NOR2x1   2
  AOI22x1  1
  OAI22x1  1
  XOR2x1   1
  BUFx2    1
  DFFHQNx1 2
}
set reach_um  20.0
set share_min 1.0
set share_max 2.0

# =============================================================================
# Groups
# =============================================================================

set spare_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} kind
  dict lappend members $group $inst
  dict incr kinds($group) $kind
  dict incr totals $kind
  set box [$inst getBBox]
  if {[info exists bounds($group)]} {
    lassign $bounds($group) x0 y0 x1 y1
    set bounds($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set bounds($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![info exists members]} {
  puts stderr "check_spares: no spare_<n>_* instances in $db_file"
  exit 1
}

foreach group [lsort -integer [dict keys $members]] {
  foreach {kind count} $wanted {
    set have [expr {[dict exists $kinds($group) $kind] ? [dict get $kinds($group) $kind] : 0}]
    if {$have < $count} {
      fail "spares.group$group: $have $kind, needs $count"
    }
  }
  lassign $bounds($group) x0 y0 x1 y1
  puts [format "group %3d  %8.2f %8.2f  %2d cells" $group \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [llength [dict get $members $group]]]
}

puts "kind       count"
dict for {kind count} $totals {
  puts [format "%-9s %6d" $kind $count]
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "FIGURE spare_groups %d" [dict size $members]]
puts [format "FIGURE spare_area_um2 %.2f" $spare_area]
puts [format "FIGURE spare_share_pct %.2f" $share]
if {$share < $share_min || $share > $share_max} {
  fail [format "spares.share: %.2f%% of the cell area, outside %.1f to %.1f%%" $share $share_min $share_max]
}

# =============================================================================
# Ties, flags and chains
# =============================================================================

foreach group [dict keys $members] {
  foreach inst [dict get $members $group] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      fail "spares.dont_touch: $name"
    }
    if {[string match SDF* [$master getName]]} {
      fail "spares.scan: $name is a scan flop"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "$name/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fail "spares.tie: $pin is open"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            lappend drivers [$other getInst]
          }
        }
        if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}
            || [llength [$net getBTerms]] > 0} {
          fail "spares.tie: $pin is on [$net getName], not held by a tie cell"
        }
      } elseif {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            fail "spares.output: $pin drives [[$other getInst] getName]"
          }
        }
      }
    }
  }
}

# =============================================================================
# Reach
# =============================================================================

set limit [expr {$reach_um * $dbu}]
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e30
  foreach group [array names bounds] {
    lassign $bounds($group) x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
puts [format "FIGURE spare_reach_um %.2f" [expr {$worst / $dbu}]]
if {$worst > $limit} {
  fail [format "spares.reach: %s is %.2f um from the nearest group, over %.0f um" $worst_name [expr {$worst / $dbu}] $reach_um]
}

if {$failures > 0} {
  puts "check_spares: $failures failures"
  exit 1
}
puts [format "check_spares: %d groups, %.2f%% of the cell area, every cell within %.0f um" \
  [dict size $members] $share $reach_um]
