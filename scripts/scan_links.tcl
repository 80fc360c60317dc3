# =============================================================================
# scan_links.tcl : clock skew and hold cells per scan chain link
# =============================================================================

# openroad -exit -no_init -threads 4 scripts/scan_links.tcl, from the project
# root, with LINKS_DB, LINKS_SPEF and LINKS_CHAINS (the routed database, its
# parasitics and the chain file that flow/scan_stitch.tcl wrote for it).
# LINKS_CORNER defaults to FF and LINKS_OUT to build/kendang_emt/scan_links.
#
# A link joins two neighbours of a chain, from the launching element's output
# (QN of a scan flop, Q of a lockup latch) to the capturing element's input
# (SI, or D of a latch). Clock arrivals are the mean of the early and late
# rising arrivals in shift mode, which takes out the symmetric 5% derate.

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
  puts stderr "scan_links: $message"
  exit 1
}

set db      [setting LINKS_DB build/kendang_emt/results/6_final.odb]
set spef    [setting LINKS_SPEF ""]
set chains  [setting LINKS_CHAINS ""]
set corner  [setting LINKS_CORNER FF]
set out     [setting LINKS_OUT build/kendang_emt/scan_links]
set pattern {hold* eco_hold_*}

if {$corner ni {SS TT FF}} {
  fail "set LINKS_CORNER to SS, TT or FF"
}
foreach {what file} [list database $db SPEF $spef "chain file" $chains] {
  if {$file eq "" || ![file exists $file]} {
    fail "no $what '$file'"
  }
}

# =============================================================================
# Chain file
# =============================================================================

set handle [open $chains]
set rows {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "chain *" $line]} {
    continue
  }
  if {[llength [regexp -all -inline {\S+} $line]] != 6} {
    fail "unparsed chain file line '$line'"
  }
  lassign [regexp -all -inline {\S+} $line] chain cycle parity tree master name
  if {![string is integer -strict $chain] || ![string is integer -strict $cycle]} {
    fail "unparsed chain file line '$line'"
  }
  lappend rows [list $chain $tree $name]
}
close $handle
if {[llength $rows] < 2} {
  fail "$chains lists fewer than two elements"
}

# =============================================================================
# Timing
# =============================================================================

read_db $db
read_corner_libs $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pins of one chain element: clock, data in, data out
proc element_pins {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "chain element $name is not in the database"
  }
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set pins {CLK SI QN}
  } elseif {[string match DLL* $master]} {
    set pins {CLK D Q}
  } else {
    fail "chain element $name is a $master, neither scan flop nor latch"
  }
  set iterms {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "$name/$pin is not connected"
    }
    lappend iterms $iterm
  }
  return $iterms
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc clock_arrival {iterm} {
  set pin   [sta_pin $iterm]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    fail "no scan_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Buffers from the capture input back to the launch output. Any other driver
# on the way means the file and the database disagree.
proc link_buffers {launch_out capture_in} {
  set hold_count 0
  set hold_area  0.0
  set other      0
  set net [$capture_in getNet]
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "net [$net getName] into [[$capture_in getInst] getName] has no driver"
    }
    if {[$driver getInst] eq [$launch_out getInst]} {
      if {[[$driver getMTerm] getName] ne [[$launch_out getMTerm] getName]} {
        fail "[[$capture_in getInst] getName] is fed from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
      return [list $hold_count $hold_area $other]
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|HB)} [$master getName]]} {
      fail "[[$capture_in getInst] getName] is fed from [$inst getName] ([$master getName]), not from its chain neighbour"
    }
    set is_hold 0
    foreach glob $::pattern {
      if {[string match $glob [$inst getName]]} {
        set is_hold 1
      }
    }
    if {$is_hold} {
      incr hold_count
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    } else {
      incr other
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName] has an open input"
    }
  }
  fail "more than 64 buffers before [[$capture_in getInst] getName]"
}

# =============================================================================
# Links
# =============================================================================

file mkdir $out
set table [open $out/$corner.links.tsv w]
puts $table [join {chain kind launch capture launch_tree capture_tree launch_clock_ps capture_clock_ps capture_minus_launch_ps hold_slack_ps shared_leaf launch_leaf_net capture_leaf_net hold_cells hold_area_um2 other_buffers} "\t"]

set links {}
for {set index 1} {$index < [llength $rows]} {incr index} {
  lassign [lindex $rows [expr {$index - 1}]] launch_chain launch_tree launch
  lassign [lindex $rows $index] chain capture_tree capture
  if {$chain != $launch_chain} {
    continue
  }
  lassign [element_pins $launch]  launch_clock  launch_data_in  launch_out
  lassign [element_pins $capture] capture_clock capture_in      capture_data_out

  set launch_time  [clock_arrival $launch_clock]
  set capture_time [clock_arrival $capture_clock]
  set skew [expr {$capture_time - $launch_time}]
  set slack [get_property [sta_pin $capture_in] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail "no hold check at $capture/[[$capture_in getMTerm] getName]"
  }
  set launch_leaf  [[$launch_clock getNet] getName]
  set capture_leaf [[$capture_clock getNet] getName]
  set shared [expr {$launch_leaf eq $capture_leaf ? "yes" : "no"}]
  set kind [expr {$launch_tree eq "lockup" ? "latch-flop" : ($capture_tree eq "lockup" ? "flop-latch" : "flop-flop")}]
  lassign [link_buffers $launch_out $capture_in] hold_count hold_area other

  puts $table [join [list $chain $kind $launch $capture $launch_tree $capture_tree \
    [format %.2f $launch_time] [format %.2f $capture_time] [format %.2f $skew] [format %.2f $slack] \
    $shared $launch_leaf $capture_leaf $hold_count [format %.4f $hold_area] $other] "\t"]
  lappend links [list $skew $shared $hold_count $hold_area $slack $kind]
}
close $table
if {[llength $links] == 0} {
  fail "no links in $chains"
}

# =============================================================================
# Summary
# =============================================================================

set summary [open $out/$corner.summary.txt w]
proc say {text} {
  puts $::summary $text
  puts $text
}

say "scan_links: $db at $corner in shift, [llength $links] links from $chains"
say ""
say "Capture minus launch clock arrival, 10 ps bins"
say [format "  %-16s %7s %10s %14s %16s" "bin (ps)" links "hold cells" "hold area um2" "worst slack ps"]
set bins {}
foreach link $links {
  lassign $link skew shared hold_count hold_area slack
  set bin [expr {int(floor($skew / 10.0)) * 10}]
  if {![dict exists $bins $bin]} {
    dict set bins $bin [list 0 0 0.0 Inf]
  }
  lassign [dict get $bins $bin] count cells area worst
  dict set bins $bin [list [incr count] [expr {$cells + $hold_count}] [expr {$area + $hold_area}] [expr {min($worst, $slack)}]]
}
foreach bin [lsort -integer [dict keys $bins]] {
  lassign [dict get $bins $bin] count cells area worst
  say [format "  %-16s %7d %10d %14.4f %16.2f" "\[$bin, [expr {$bin + 10}])" $count $cells $area $worst]
}

# Links split by a test on skew and leaf net
proc split_links {title tests} {
  say ""
  say $title
  say [format "  %-34s %7s %10s %14s %16s" group links "hold cells" "hold area um2" "worst slack ps"]
  foreach {label test} $tests {
    set count 0
    set cells 0
    set area  0.0
    set worst Inf
    foreach link $::links {
      lassign $link skew shared hold_count hold_area slack kind
      if {[expr $test]} {
        incr count
        incr cells $hold_count
        set area  [expr {$area + $hold_area}]
        set worst [expr {min($worst, $slack)}]
      }
    }
    if {$count == 0} {
      set worst "-"
    } else {
      set worst [format %.2f $worst]
    }
    say [format "  %-34s %7d %10d %14.4f %16s" $label $count $cells $area $worst]
  }
}

split_links "By link kind" {
  "scan flop to scan flop"     {$kind eq "flop-flop"}
  "scan flop to lockup latch"  {$kind eq "flop-latch"}
  "lockup latch to scan flop"  {$kind eq "latch-flop"}
}
split_links "By clock order" {
  "capture later than launch"  {$skew > 0}
  "capture not later"          {$skew <= 0}
}
split_links "By leaf clock net" {
  "same leaf net"              {$shared eq "yes"}
  "different leaf nets"        {$shared eq "no"}
}
split_links "By leaf clock net and clock order" {
  "same leaf, capture later"   {$shared eq "yes" && $skew > 0}
  "same leaf, not later"       {$shared eq "yes" && $skew <= 0}
  "other leaf, capture later"  {$shared eq "no" && $skew > 0}
  "other leaf, not later"      {$shared eq "no" && $skew <= 0}
}
close $summary
