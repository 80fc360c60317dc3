# =============================================================================
# trunk_buffer_grt.tcl : trunk net registers buffered, then global route
# =============================================================================

# TRUNK_DB=<4_cts.odb> [TRUNK_BUFFER=0] openroad -exit -no_init -threads 2 scripts/trunk_buffer_grt.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/corner_libs.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db       [setting TRUNK_DB build/kendang_emt/results/4_cts.odb]
set liberty  [setting CLOCK_LAYERS_LIBERTY build/liberty]
set buffered [setting TRUNK_BUFFER 1]

# The database is read into this session and never written back
read_corner_libs SS $liberty
read_db $db
set block [ord::get_db_block]

proc register_clock {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  set pins [get_lib_pins -quiet */$key]
  return [expr {[llength $pins] > 0 && [get_property [lindex $pins 0] is_register_clock]}]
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

proc guides_by_layer {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set row ""
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    append row [format " %s %.1f" $layer [ord::dbu_to_microns $length]]
  }
  return $row
}

# =============================================================================
# Mixed clock nets
# =============================================================================

set plan {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[register_clock $iterm]} {
      lappend registers $iterm
    } elseif {[drives_clock [$iterm getInst]]} {
      incr tree_loads
    }
  }
  if {[llength $registers] > 0 && $tree_loads > 0} {
    dict set plan [$net getName] $registers
  }
}
puts "trunk_buffer_grt: [dict size $plan] clock nets with registers beside the tree's cells"

# =============================================================================
# One buffer for the registers of each such net
# =============================================================================

# As in the clock stage, one BUFx4 goes at the centre of the registers, and
# only the new buffers are legalized.
set new_nets {}
if {$buffered} {
  set index 0
  dict for {name registers} $plan {
    set pins {}
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $registers]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
      -buffer_name trunk_sink_$index -net_name trunk_sink_net_$index
    set new_net [[lindex $registers 0] getNet]
    $new_net setSigType CLOCK
    lappend new_nets [$new_net getName]
    puts "trunk_buffer_grt: $name, $count registers onto [$new_net getName]"
    incr index
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match trunk_sink_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# =============================================================================
# Global route as in the flow's stage
# =============================================================================

set ::env(MIN_ROUTING_LAYER) [setting MIN_ROUTING_LAYER M2]
set ::env(MAX_ROUTING_LAYER) [setting MAX_ROUTING_LAYER M7]
source flow/grt_pre.tcl
pin_access
global_route -congestion_iterations 30

puts "trunk_buffer_grt: guide extent by layer, um (buffered $buffered)"
foreach name [concat [dict keys $plan] $new_nets] {
  puts [format "  %-34s%s" $name [guides_by_layer [$block findNet $name]]]
}
