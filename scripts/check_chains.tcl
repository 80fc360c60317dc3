# =============================================================================
# check_chains.tcl : scan chains traced through the netlist
# =============================================================================

# Sourced by check_floorplan.tcl on the placed database, or run alone on any
# later database, where CHAIN_FILE adds the comparison with the flow's chain
# file:
#   CHAIN_DB=build/kendang_emt/results/4_cts.odb \
#   CHAIN_FILE=build/kendang_emt/results/scan_chains.txt \
#     openroad -exit -no_init scripts/check_chains.tcl

set chain_count 8
set tree_order  {rec_clk core_clk host_clk}

set chains_alone [expr {[info procs check] eq ""}]
if {$chains_alone} {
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

  set chain_db [expr {[info exists ::env(CHAIN_DB)] ? $::env(CHAIN_DB) : ""}]
  if {$chain_db eq "" || ![file exists $chain_db]} {
    puts "FAIL  setup: no database '$chain_db' (CHAIN_DB)"
    exit 1
  }
  read_db $chain_db
  set block [ord::get_db_block]
}

# =============================================================================
# Chain file
# =============================================================================

# Rows as "instance tree", with the tree as the file names it (rec, core,
# host or lockup) and the instance without the backslashes that escape its
# brackets
set chain_file {}
if {[info exists ::env(CHAIN_FILE)] && $::env(CHAIN_FILE) ne ""} {
  set chain_file $::env(CHAIN_FILE)
}
if {$chain_file ne ""} {
  if {![file exists $chain_file]} {
    puts "FAIL  setup: no chain file $chain_file"
    exit 1
  }
  set handle [open $chain_file]
  set file_lines [split [read $handle] "\n"]
  close $handle

  set unparsed {}
  set header_counts {}
  set current -1
  set line_number 0
  foreach line $file_lines {
    incr line_number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain ([0-9]+) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] flops ([0-9]+) lockups ([0-9]+)$} \
           [string trim $line] -> current in_index out_index flops lockups]} {
      if {$in_index != $current || $out_index != $current || [info exists listed($current)]} {
        lappend unparsed $line_number
      }
      set listed($current) {}
      dict set header_counts $current [list $flops $lockups]
      continue
    }
    if {[regexp {^([0-9]+)\s+[0-9]+\s+[01]\s+(\S+)\s+\S+\s+(\S+)$} [string trim $line] -> row_chain tree name] &&
        $row_chain == $current} {
      lappend listed($current) [list [string map {\\ {}} $name] $tree]
      continue
    }
    lappend unparsed $line_number
  }
  check "scan.file.lines" [expr {[llength $unparsed] == 0}] \
    "[llength $unparsed] unparsed lines in $chain_file [lrange $unparsed 0 4]"

  set listed_chains [lsort -integer [array names listed]]
  set expected_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend expected_chains $chain
  }
  check "scan.file.chains" [expr {$listed_chains eq $expected_chains}] \
    "chains [join $listed_chains ,] in the file"

  dict for {chain counts} $header_counts {
    lassign $counts flops lockups
    set listed_lockups [llength [lsearch -all -index 1 $listed($chain) lockup]]
    set listed_flops   [expr {[llength $listed($chain)] - $listed_lockups}]
    check "scan.file.chain$chain" [expr {$listed_flops == $flops && $listed_lockups == $lockups}] \
      "$listed_flops flops and $listed_lockups lockups listed, header gives $flops and $lockups"
  }
}

# =============================================================================
# Tracing
# =============================================================================

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, muxes and clock gates. The
# depth allows for the built trees, whose buffer levels come before and after
# the clock gates.
array set root_of {}
proc clock_root {net depth} {
  global root_of tree_order
  if {$net eq "NULL" || $depth > 40} {
    return {}
  }
  set key [$net getName]
  if {[info exists root_of($key)]} {
    return $root_of($key)
  }
  set root {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $tree_order} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne {} || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      if {[string match ICG* [[$driver getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      set root [clock_root [$input getNet] [expr {$depth + 1}]]
      if {$root ne {}} {
        break
      }
    }
  }
  set root_of($key) $root
  return $root
}

# Next chain element on a net, seen through buffers
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks $inst
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend sinks $inst
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [$bterm getName]
    }
  }
  return $sinks
}

# =============================================================================
# Chains
# =============================================================================

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check "scan.chain$chain" 0 "no scan_in\[$chain\] net"
    continue
  }
  set net [$port getNet]
  set trees {}
  set traced {}
  set lockups 0
  set changes 0
  set bare_changes 0
  set flops 0
  set last_tree {}
  set last_kind {}
  set end {}
  set problem {}
  array unset visited
  while {$end eq {} && $problem eq {}} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] chain sinks after $flops flops"
      break
    }
    set element [lindex $sinks 0]
    if {[string match scan_out* $element]} {
      set end $element
      break
    }
    if {[info exists visited($element)]} {
      set problem "loop back to [$element getName] after $flops flops"
      break
    }
    set visited($element) 1
    set master [[$element getMaster] getName]
    if {[string match DLL* $master]} {
      incr lockups
      lappend traced [list [string map {\\ {}} [$element getName]] lockup]
      set last_kind lockup
      set output Q
    } else {
      incr flops
      set tree [clock_root [[$element findITerm CLK] getNet] 0]
      if {$last_tree ne {} && $tree ne $last_tree} {
        incr changes
        if {$last_kind ne "lockup"} {
          incr bare_changes
        }
      }
      if {$tree ne $last_tree} {
        lappend trees $tree
      }
      set last_tree $tree
      set last_kind flop
      lappend traced [list [string map {\\ {}} [$element getName]] [regsub {_clk$} $tree {}]]
      set output QN
    }
    set net [[$element findITerm $output] getNet]
    if {$net eq "NULL"} {
      set problem "open chain after $flops flops"
    }
  }
  set ordered [expr {[lsort -command {apply {{a b} {
    expr {[lsearch $::tree_order $a] - [lsearch $::tree_order $b]}
  }}} $trees] eq $trees}]

  # A lockup latch must stand right before the first flop of each new tree
  set lockup_note [expr {$bare_changes > 0 ? " ($bare_changes with no lockup before the new tree)" : ""}]
  check "scan.chain$chain" [expr {$problem eq {} && $end eq "scan_out\[$chain\]" && $lockups == $changes &&
                                  $bare_changes == 0 && $ordered}] \
    "$flops flops, trees [join $trees ,], $lockups lockups for $changes changes$lockup_note,\
     ends at [expr {$end eq {} ? $problem : $end}]"
  incr chained $flops
  lappend lengths $flops

  # Order against the chain file, which the scan shift simulation reads
  if {$chain_file ne "" && [info exists listed($chain)]} {
    set mismatch -1
    set count [expr {max([llength $traced], [llength $listed($chain)])}]
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $traced $index] ne [lindex $listed($chain) $index]} {
        set mismatch $index
        break
      }
    }
    if {$mismatch < 0} {
      set detail "[llength $traced] elements in the order of the chain file"
    } else {
      set detail "element $mismatch is"
      foreach {source elements} [list "the netlist" $traced "the chain file" $listed($chain)] {
        if {$mismatch < [llength $elements]} {
          lassign [lindex $elements $mismatch] name tree
          append detail " $name ($tree) in $source,"
        } else {
          append detail " missing in $source,"
        }
      }
      append detail " [llength $traced] traced and [llength $listed($chain)] listed"
    }
    check "scan.order.chain$chain" [expr {$mismatch < 0}] $detail
  }
}
check "scan.coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  check "scan.balance" [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest"
}

# =============================================================================
# Verdict
# =============================================================================

if {$chains_alone} {
  if {$chain_file eq ""} {
    puts "scan.order: not compared, no CHAIN_FILE given"
  }
  if {$failures > 0} {
    puts "check_chains: FAIL ($failures)"
    exit 1
  }
  puts "check_chains: PASS"
}
