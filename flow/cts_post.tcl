# =============================================================================
# cts_post.tcl : macro clock pins onto the register tree, then repair
# =============================================================================

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Leaf nets of the tree grown from a root net
proc tree_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {0 0}
}

# Macro clock pins
# Each pin joins the leaf net of its own clock whose buffer stands nearest,
# so the macro is clocked with its neighboring registers.
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best {}
  set best_distance Inf
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    $iterm connect [$block findNet $net_name]
    puts "  $inst_name/$pin_name back on $net_name, which has no register tree"
    continue
  }
  $iterm connect $best
  puts [format "  %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# The tree as built, for comparison with the balanced one
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Early gated subtrees delayed and macro pins buffered, by measured arrival
source [file join [file dirname [info script]] cts_balance.tcl]

# Chains ordered by the built tree's arrivals, ahead of hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]

# Repair on the built tree
# The flow's own repair after the tree is skipped, since port budgets need
# the SDC read with the tree's latencies in force.
set ::clock_tree_built 1
read_sdc $::env(EMT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold, with the DFE loop's setup slack reported between.
# Hold padding in the loop must stay on the select branch.
proc dfe_loop_slack {} {
  set loop [get_cells -quiet {dfe.dec_tap_q* dfe.dec_sel_q*}]
  if {[llength $loop] == 0} {
    utl::error FLW 902 "DFE loop registers not found"
  }
  set paths [find_timing_paths -from $loop -to $loop -path_delay max -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 903 "no timed path around the DFE loop"
  }
  return [get_property [lindex $paths 0] slack]
}

repair_timing_helper -setup
puts [format "DFE loop setup slack before hold repair: %.1f ps" [dfe_loop_slack]]
repair_timing_helper -hold
puts [format "DFE loop setup slack after hold repair:  %.1f ps" [dfe_loop_slack]]
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement -verbose
