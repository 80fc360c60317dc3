# =============================================================================
# scan_restitch.tcl : scan chains reordered by clock arrival after the tree
# =============================================================================

# The chains are stitched by location before any tree exists, so neighbours
# in a chain can hang on leaves whose arrivals differ by 60 ps in shift, and
# each such link needs hold buffers. Once the tree is built, each tree's
# share of the chains is ordered again: by leaf cluster, clusters from later
# to earlier scan_clk arrival, so that no link captures much later than it
# launches. Chain lengths, the order of trees and the lockup latches stay as
# stitched.

set restitch_block [ord::get_db_block]
set restitch_file  $::env(RESULTS_DIR)/scan_chains.txt
set band_ps        [expr {[info exists ::env(SCAN_RESTITCH_BAND)] ? $::env(SCAN_RESTITCH_BAND) : 5.0}]
set restitch_trees {rec core host}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

if {![file exists $restitch_file]} {
  utl::error FLW 910 "no chain file $restitch_file"
}
set handle [open $restitch_file]
set chain_rows [split [string trim [read $handle]] "\n"]
close $handle
file copy -force $restitch_file $::env(RESULTS_DIR)/scan_chains_placed.txt

set chain_list {}
foreach line $chain_rows {
  if {[string match "#*" $line] || [string match "chain *" $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6} {
    utl::error FLW 911 "unparsed chain file line: $line"
  }
  lassign $fields chain cycle parity tree master name
  set inst [$restitch_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 912 "chain element $name not in the design"
  }
  if {$chain ni $chain_list} {
    lappend chain_list $chain
    set elements($chain) {}
  }
  lappend elements($chain) [list $inst $tree]
}
if {[llength $chain_list] == 0} {
  utl::error FLW 913 "no chain in $restitch_file"
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc restitch_wire {chains} {
  set total 0
  foreach chain $chains {
    set previous ""
    foreach entry $chain {
      set center [restitch_center [lindex $entry 0]]
      if {$previous ne ""} {
        incr total [restitch_distance $previous $center]
      }
      set previous $center
    }
  }
  return [ord::dbu_to_microns $total]
}

# Chain ends: the net into the first element, and the buffer input that the
# last element drives, found from scan_out back through the port buffer and
# any wire buffers that placement put in. The walk stops at a net with loads
# besides the scan output path: there placement shared the last flop's
# buffer with its own loads, which must stay on that flop.
proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc restitch_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

foreach chain $chain_list {
  set first [lindex $elements($chain) 0 0]
  set in_net($chain) [[$first findITerm SI] getNet]
  set out_pin($chain) ""
  set port [$restitch_block findBTerm "scan_out\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL" && [restitch_loads $net] <= 1} {
    set driver [restitch_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set out_pin($chain) [$driver findITerm A]
    set net [$out_pin($chain) getNet]
  }

  # The pin must lie behind the last element, through buffers only
  set last [lindex $elements($chain) end 0]
  set source ""
  if {$out_pin($chain) ne ""} {
    set net [$out_pin($chain) getNet]
    set source [restitch_driver $net]
    while {$source ne "" && [string match BUF* [[$source getMaster] getName]]} {
      set source [restitch_driver [[$source findITerm A] getNet]]
    }
  }
  if {$in_net($chain) eq "NULL" || $source ne $last} {
    utl::error FLW 914 "chain $chain: no scan_in net, or scan_out not reached from [$last getName]"
  }
}

# Every input pin off the scan path, with the cell that drives it seen
# through buffers. Stitching may change only scan inputs, lockup latches and
# the buffers of the scan output path, so the same map after stitching shows
# the function untouched.
proc restitch_source {net} {
  set driver [restitch_driver $net]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [restitch_driver $net]
  }
  if {$driver eq ""} {
    return "net [$net getName]"
  }
  return [$driver getName]
}

proc restitch_connections {} {
  set map {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match scan_lockup_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        continue
      }
      dict set map "[$inst getName] $pin" [restitch_source [$iterm getNet]]
    }
  }
  return $map
}
set connections_before [restitch_connections]

# -----------------------------------------------------------------------------
# scan_clk arrival at every chained flop
# -----------------------------------------------------------------------------

# With scan_mode at 1 only scan_clk passes the root muxes. Derates are off
# after the balancing step.
set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -placement
foreach tree $restitch_trees {
  set tree_flops($tree) {}
}
set segment_sizes {}
foreach chain $chain_list {
  foreach entry $elements($chain) {
    lassign $entry inst tree
    if {$tree eq "lockup"} {
      continue
    }
    if {$tree ni $restitch_trees} {
      utl::error FLW 915 "unknown tree $tree in the chain file"
    }
    set name [$inst getName]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      utl::error FLW 916 "no scan_clk arrival at $name/CLK"
    }
    set arrival_of($name) $arrival
    lappend tree_flops($tree) $inst
    dict incr segment_sizes "$tree $chain"
  }
}
unset_case_analysis [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Order of each tree's flops
# -----------------------------------------------------------------------------

# Clusters are the flops on one leaf net. Clusters are sorted by their latest
# arrival into bands of band_ps, and within a band the nearest cluster comes
# next. Within a cluster the nearest flop comes next: a leaf's arrivals lie
# within a few picoseconds.
foreach tree $restitch_trees {
  set clusters [dict create]
  foreach inst $tree_flops($tree) {
    dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $clusters {
    set cluster_latest -1e30
    foreach inst $members {
      set cluster_latest [expr {max($cluster_latest, $arrival_of([$inst getName]))}]
    }
    lappend keyed [list $leaf $cluster_latest $members]
  }
  set keyed [lsort -real -decreasing -index 1 $keyed]

  set order {}
  set position ""
  set band_start 0
  while {$band_start < [llength $keyed]} {
    set top [lindex $keyed $band_start 1]
    set band_end $band_start
    while {$band_end + 1 < [llength $keyed] && $top - [lindex $keyed [expr {$band_end + 1}] 1] < $band_ps} {
      incr band_end
    }
    set band [lrange $keyed $band_start $band_end]
    set band_start [expr {$band_end + 1}]

    while {[llength $band] > 0} {
      set best 0
      if {$position ne ""} {
        set best_distance Inf
        set index 0
        foreach entry $band {
          foreach inst [lindex $entry 2] {
            set distance [restitch_distance $position [restitch_center $inst]]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best $index
            }
          }
          incr index
        }
      }
      set members [lindex $band $best 2]
      set band [lreplace $band $best $best]

      while {[llength $members] > 0} {
        set next 0
        if {$position ne ""} {
          set best_distance Inf
          set index 0
          foreach inst $members {
            set distance [restitch_distance $position [restitch_center $inst]]
            if {$distance < $best_distance} {
              set best_distance $distance
              set next $index
            }
            incr index
          }
        }
        set inst [lindex $members $next]
        set members [lreplace $members $next $next]
        lappend order $inst
        set position [restitch_center $inst]
      }
    }
  }
  set tree_order($tree) $order
}

# -----------------------------------------------------------------------------
# New chain membership
# -----------------------------------------------------------------------------

# Each chain takes, tree by tree, as many flops as before, so every chain
# keeps its length and each tree's segment is a contiguous run of arrivals.
foreach tree $restitch_trees {
  set next_flop($tree) 0
}
set old_chains {}
set new_chains {}
foreach chain $chain_list {
  lappend old_chains $elements($chain)
  set latches($chain) {}
  foreach entry $elements($chain) {
    if {[lindex $entry 1] eq "lockup"} {
      lappend latches($chain) [lindex $entry 0]
    }
  }
  set new_elements($chain) {}
  set from_tree ""
  set latch_index 0
  foreach tree $restitch_trees {
    set size [expr {[dict exists $segment_sizes "$tree $chain"] ? [dict get $segment_sizes "$tree $chain"] : 0}]
    if {$size == 0} {
      continue
    }
    if {$from_tree ne ""} {
      lappend new_elements($chain) [list [lindex $latches($chain) $latch_index] lockup]
      incr latch_index
    }
    set first $next_flop($tree)
    set last  [expr {$first + $size - 1}]
    foreach inst [lrange $tree_order($tree) $first $last] {
      lappend new_elements($chain) [list $inst $tree]
    }
    set next_flop($tree) [expr {$last + 1}]
    set from_tree $tree
  }
  if {$latch_index != [llength $latches($chain)]} {
    utl::error FLW 917 "chain $chain: $latch_index tree changes for [llength $latches($chain)] lockup latches"
  }
  lappend new_chains $new_elements($chain)
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Scan inputs and latch inputs come off their nets first. Latch outputs and
# flop outputs keep their nets, which carry the flops' own loads too.
set old_si_nets {}
foreach chain $chain_list {
  foreach entry $elements($chain) {
    lassign $entry inst tree
    if {$tree eq "lockup"} {
      dict set old_si_nets [[[$inst findITerm D] getNet] getName] 1
      [$inst findITerm D] disconnect
      [$inst findITerm CLK] disconnect
    } else {
      dict set old_si_nets [[[$inst findITerm SI] getNet] getName] 1
      [$inst findITerm SI] disconnect
    }
  }
  $out_pin($chain) disconnect
}

set text {}
set late_links 0
set worst_late -1e30
foreach chain $chain_list {
  set from_net  $in_net($chain)
  set from_inst ""
  set position  0
  set lockups   0
  set rows      {}
  foreach entry $new_elements($chain) {
    lassign $entry inst tree
    if {$tree eq "lockup"} {
      [$inst findITerm D] connect $from_net
      [$inst findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
      $inst setLocation {*}[$from_inst getLocation]
      $inst setPlacementStatus PLACED
      set from_net [[$inst findITerm Q] getNet]
      lappend rows [format "%d %5d %d %-6s %-24s %s" $chain $position [expr {$position % 2}] \
        lockup [[$inst getMaster] getName] [$inst getName]]
      incr lockups
      set from_inst ""
      continue
    }
    [$inst findITerm SI] connect $from_net
    if {$from_inst ne ""} {
      set late [expr {$arrival_of([$inst getName]) - $arrival_of([$from_inst getName])}]
      set worst_late [expr {max($worst_late, $late)}]
      if {$late > 1.0} {
        incr late_links
      }
    }
    incr position
    set from_net [[$inst findITerm QN] getNet]
    if {$from_net eq "NULL"} {
      utl::error FLW 918 "[$inst getName] has no output net"
    }
    lappend rows [format "%d %5d %d %-6s %-24s %s" $chain $position [expr {$position % 2}] \
      $tree [[$inst getMaster] getName] [$inst getName]]
    set from_inst $inst
  }
  $out_pin($chain) connect $from_net
  lappend text "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $position lockups $lockups"
  lappend text {*}$rows
}

# Buffers that fed only scan inputs before are left without loads
set removed 0
dict for {net_name -} $old_si_nets {
  set net [$restitch_block findNet $net_name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}

# Function unchanged
set changed 0
dict for {key from} [restitch_connections] {
  if {![dict exists $connections_before $key] || [dict get $connections_before $key] ne $from} {
    puts "scan_restitch: $key now driven by $from"
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 919 "stitching changed $changed input pins off the scan path"
}

set handle [open $restitch_file w]
puts $handle "# Written by flow/scan_restitch.tcl"
puts $handle "# chain cycle parity tree master instance"
puts $handle [join $text "\n"]
close $handle

set report [list \
  [format "band (ps)                 %.1f" $band_ps] \
  [format "chain wire before (um)    %.0f" [restitch_wire $old_chains]] \
  [format "chain wire after (um)     %.0f" [restitch_wire $new_chains]] \
  [format "links capturing > 1 ps late %d, latest %.1f ps" $late_links $worst_late] \
  [format "unloaded buffers removed  %d" $removed]]
foreach line $report {
  puts "scan_restitch: $line"
}
set handle [open $::env(REPORTS_DIR)/scan_restitch.rpt w]
puts $handle [join $report "\n"]
close $handle
