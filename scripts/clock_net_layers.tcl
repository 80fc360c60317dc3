# =============================================================================
# clock_net_layers.tcl : clock net wire and guides by routing layer
# =============================================================================

# CLOCK_LAYERS_DB=<odb> openroad -exit -no_init -threads 2 scripts/clock_net_layers.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/corner_libs.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db      [setting CLOCK_LAYERS_DB build/kendang_emt/results/5_route.odb]
set liberty [setting CLOCK_LAYERS_LIBERTY build/liberty]
set net_name [setting CLOCK_LAYERS_NET clknet_1_1_0_cdr.clk_regs]
if {![file exists $db]} {
  puts stderr "clock_net_layers: no database $db"
  exit 1
}

# The Liberty tells register clock pins, as the global router reads them
read_corner_libs SS $liberty
read_db $db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set layers {}
for {set level 1} {$level <= 7} {incr level} {
  lappend layers [[$tech findRoutingLayer $level] getName]
}

proc layer_name {level} {
  return [expr {$level > 0 ? [[$::tech findRoutingLayer $level] getName] : "unset"}]
}

puts "clock_net_layers: $db"
puts [format "stored ranges: signal %s-%s, clock %s-%s" \
  [layer_name [$block getMinRoutingLayer]] [layer_name [$block getMaxRoutingLayer]] \
  [layer_name [$block getMinLayerForClock]] [layer_name [$block getMaxLayerForClock]]]

# =============================================================================
# Net classes
# =============================================================================

proc register_clock {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::register_clock($key)]} {
    set pins [get_lib_pins -quiet */$key]
    set ::register_clock($key) [expr {[llength $pins] > 0
      && [get_property [lindex $pins 0] is_register_clock]}]
  }
  return $::register_clock($key)
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The global router gives the -clock range only to a clock net without any
# register or macro clock pin (its non-leaf clock nets). A net that feeds
# the tree's own cells and registers as well is counted apart here as mixed.
proc net_class {net} {
  set registers 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[register_clock $iterm]} {
      incr registers
    } elseif {[drives_clock [$iterm getInst]]} {
      incr tree_loads
    }
  }
  if {$registers == 0} {
    return non-leaf
  }
  return [expr {$tree_loads > 0 ? "mixed" : "leaf"}]
}

# =============================================================================
# Wire and guides by layer
# =============================================================================

proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isSegment]} {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  return $lengths
}

# Guide boxes are whole global routing cells, so their extent is an upper bound
proc guides_by_layer {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] \
      [expr {max([$box dx], [$box dy])}]
  }
  return $lengths
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc layer_row {label lengths} {
  set row [format "%-34s" $label]
  set total 0
  set upper 0
  foreach layer $::layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    append row [format " %8.1f" [microns $length]]
    incr total $length
    if {$layer in {M5 M6 M7}} {
      incr upper $length
    }
  }
  set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
  append row [format " %9.1f %6.1f%%" [microns $total] $share]
  return $row
}

set header [format "%-34s" ""]
foreach layer $layers {
  append header [format " %8s" $layer]
}
append header [format " %9s %7s" total M5+]

# =============================================================================
# Every clock net
# =============================================================================

set totals [dict create non-leaf {} leaf {} mixed {}]
set counts [dict create non-leaf 0 leaf 0 mixed 0]
set routed 0
set rows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set class [net_class $net]
  set lengths [wire_by_layer $net]
  if {[dict size $lengths] == 0} {
    set lengths [guides_by_layer $net]
  } else {
    incr routed
  }
  dict incr counts $class
  set sum [dict get $totals $class]
  set lower 0
  dict for {layer length} $lengths {
    dict incr sum $layer $length
    if {$layer ni {M5 M6 M7}} {
      incr lower $length
    }
  }
  dict set totals $class $sum
  lappend rows [list $class [$net getName] $lower $lengths]
}

puts "\n[llength $rows] clock nets, $routed of them with a routed wire (else guides), in um"
puts $header
dict for {class sum} $totals {
  puts [layer_row "$class ([dict get $counts $class] nets)" $sum]
}

puts "\nMixed nets (registers beside the tree's own cells)"
puts $header
foreach row $rows {
  lassign $row class name lower lengths
  if {$class eq "mixed"} {
    puts [layer_row $name $lengths]
  }
}

puts "\nNon-leaf nets with the most wire under M5"
puts $header
set shown 0
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row class name lower lengths
  if {$class eq "non-leaf" && $shown < 10} {
    puts [layer_row $name $lengths]
    incr shown
  }
}

puts "\nLongest leaf nets"
puts $header
set longest {}
foreach row $rows {
  lassign $row class name lower lengths
  if {$class eq "leaf"} {
    lappend longest [list [tcl::mathop::+ 0 {*}[dict values $lengths]] $name $lengths]
  }
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $longest] 0 4] {
  puts [layer_row [lindex $entry 1] [lindex $entry 2]]
}

# =============================================================================
# One net in detail
# =============================================================================

set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "\n$net_name: not in this database"
  exit 0
}
set rule [$net getNonDefaultRule]
puts "\n$net_name: sig type [$net getSigType], rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}], class [net_class $net]"
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set role [expr {[$iterm isOutputSignal] ? "driver" : ([register_clock $iterm] ? "register" : "load")}]
  puts [format "  %-8s %-40s %-22s (%6.2f, %6.2f)" $role [$inst getName]/[[$iterm getMTerm] getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y]]
}
puts $header
puts [layer_row "routed wire" [wire_by_layer $net]]
puts [layer_row "guide extent" [guides_by_layer $net]]
