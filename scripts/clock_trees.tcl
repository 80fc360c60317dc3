# =============================================================================
# clock_trees.tcl : skew and insertion delay of each functional tree
# =============================================================================

# openroad -exit -no_init scripts/clock_trees.tcl, from the project root.
# CLOCK_DB names a database whose tree is built (default the flow's
# 6_final.odb). CLOCK_SPEF gives its parasitics, either one file for every
# corner or a folder holding SS.spef, TT.spef and FF.spef. Without it the
# wires are estimated from placement. Each corner is timed in a session of
# its own, because one session with several corners mixes their latencies.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/corner_libs.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "clock_trees: $message"
  exit 1
}

set db      [setting CLOCK_DB build/kendang_emt/results/6_final.odb]
set spef    [setting CLOCK_SPEF ""]
set out     [setting CLOCK_OUT build/kendang_emt/clock_trees]
set corners [setting CLOCK_CORNERS {SS TT FF}]
set clocks  {core_clk rec_clk host_clk}

# Limits per tree, ps
set skew_limit      80.0
set insertion_limit 350.0

if {![file exists $db]} {
  fail "no database $db"
}
foreach corner $corners {
  if {$corner ni {SS TT FF}} {
    fail "corner $corner is not one of SS, TT and FF"
  }
  if {$spef ne "" && [file isdirectory $spef] && ![file exists $spef/$corner.spef]} {
    fail "no SPEF $spef/$corner.spef"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no SPEF $spef"
}

# =============================================================================
# One corner
# =============================================================================

if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  suppress_message STA 1212
  read_db $db
  read_corner_libs $corner

  if {$spef eq ""} {
    if {![info exists ::env(PLATFORM_DIR)]} {
      set ::env(PLATFORM_DIR) [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
    }
    source flow/parasitics.tcl
    estimate_parasitics -placement
  } else {
    if {[file isdirectory $spef]} {
      set spef $spef/$corner.spef
    }
    read_spef $spef
  }

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # The SDC's derates are taken off and every sink's late arrival is taken,
  # so the figures are the tree's own delays from one analysis. Pairing early
  # and late arrivals, as report_clock_latency does, would add the spread of
  # the Liberty pin capacitance ranges to the skew.
  unset_timing_derate

  foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      fail "$name is not defined in func mode"
    }
    if {![get_property $clock is_propagated]} {
      fail "$name is not a propagated clock"
    }
  }

  # Sinks
  # Every register, latch and macro clock pin is a sink. all_registers misses
  # macro pins without a sequential model (the register file's wclk), so the
  # macros' Liberty clock pins are added. A cell that passes the clock on,
  # such as a clock gate, is part of the tree and no sink.
  set candidates {}
  foreach pin [all_registers -clock_pins] {
    dict set candidates [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        dict set candidates [get_full_name $pin] $pin
      }
    }
  }

  # A clock pin held by a tie cell (a spare flop) belongs to no tree
  set tied 0
  foreach pin_name [dict keys $candidates] {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] eq "OUTPUT"
          && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        dict unset candidates $pin_name
        incr tied
        break
      }
    }
  }
  puts "clock_trees: $tied clock pins held by tie cells, not counted"

  foreach name $clocks {
    set arrivals($name) {}
  }
  set unclocked {}
  dict for {pin_name pin} $candidates {
    set passes 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        set passes 1
      }
    }
    if {$passes} {
      continue
    }
    set trees {}
    foreach clock [get_property $pin clocks] {
      set name [get_property $clock full_name]
      if {$name in $clocks} {
        lappend trees $name
      }
    }
    if {[llength $trees] == 0} {
      lappend unclocked $pin_name
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      fail "no clock arrival at $pin_name"
    }
    foreach name $trees {
      lappend arrivals($name) [list $pin_name $arrival]
    }
  }
  if {[llength $unclocked] > 0} {
    puts "clock_trees: [llength $unclocked] sinks have no functional clock:"
    foreach pin_name [lrange $unclocked 0 19] {
      puts "  $pin_name"
    }
    fail "[llength $unclocked] sinks are on no functional tree at $corner"
  }

  # Figures per tree
  foreach name $clocks {
    set sinks [lsort -real -index 1 $arrivals($name)]
    set count [llength $sinks]
    if {$count == 0} {
      fail "$name reaches no sink"
    }
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [lindex $sink 1]}]
    }
    set earliest [lindex $sinks 0 1]
    set latest   [lindex $sinks end 1]
    puts "$name earliest sinks:"
    foreach sink [lrange $sinks 0 4] {
      puts [format "  %8.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
    }
    puts "$name latest sinks:"
    foreach sink [lrange $sinks end-4 end] {
      puts [format "  %8.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
    }
    puts [format "clock_tree %s %s %d %.1f %.1f %.1f" $corner $name $count $earliest [expr {$sum / $count}] $latest]
  }
  exit 0
}

# =============================================================================
# Corners
# =============================================================================

file mkdir $out
set failures 0
puts "parasitics: [expr {$spef eq "" ? "estimated from placement" : $spef}]"
puts [format "%-5s %-6s %-9s %7s %8s %8s %8s %8s" "" corner clock sinks "min" mean "max" skew]
foreach corner $corners {
  set ::env(CLOCK_CORNER) $corner
  set log $out/$corner.log
  set status [catch {exec -ignorestderr openroad -exit -no_init -threads 4 [info script] > $log 2>@1}]
  set measured {}
  foreach line [split [read [set handle [open $log]]] "\n"] {
    if {[lindex $line 0] eq "clock_tree"} {
      dict set measured [lindex $line 2] [lrange $line 3 end]
    }
  }
  close $handle
  foreach name $clocks {
    if {$status != 0 || ![dict exists $measured $name]} {
      puts [format "FAIL  %-6s %-9s not measured (log in %s)" $corner $name $log]
      incr failures
      continue
    }
    lassign [dict get $measured $name] count earliest mean latest
    set skew [expr {$latest - $earliest}]
    set passed [expr {$skew <= $skew_limit && $latest <= $insertion_limit}]
    puts [format "%-5s %-6s %-9s %7d %8.1f %8.1f %8.1f %8.1f" \
      [expr {$passed ? "PASS" : "FAIL"}] $corner $name $count $earliest $mean $latest $skew]
    if {!$passed} {
      incr failures
    }
  }
  if {$status != 0 && ![catch {exec grep -h -E "^(clock_trees:|Error)" $log} reason]} {
    puts "      $reason"
  }
}
unset ::env(CLOCK_CORNER)
puts [format "limits: skew %.0f ps, insertion delay %.0f ps, each tree at every corner (ps; logs in %s)" \
  $skew_limit $insertion_limit $out]

if {$failures > 0} {
  fail "$failures trees and corners miss a limit or were not measured"
}
puts "clock_trees: every functional tree within its limits"
