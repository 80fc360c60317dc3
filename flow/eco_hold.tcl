# =============================================================================
# eco_hold.tcl : hold buffer removal and hold plan of the timing ECO
# =============================================================================

# =============================================================================
# Timing per scene
# =============================================================================

# The pin properties of the timer give the worst value over every scene, so
# the per-scene figures are read from report_slack and report_arrival. Each
# value is keyed by launching clock, clock edge and data transition.
proc clock_values {command pin scene} {
  sta::redirect_string_begin
  $command -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) (\S)\) r (\S+):\S+ f (\S+):\S+} $line -> clock edge rise fall]} {
      foreach {transition value} [list r $rise f $fall] {
        if {$value ne "---"} {
          dict set values "$clock $edge $transition" $value
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "eco: $command [get_full_name $pin]: unparsed line '$line'"
    }
  }
  return $values
}

proc min_slack {pin scene} {
  set worst 1e30
  foreach value [dict values [clock_values report_slack $pin $scene]] {
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}

# Largest shift of the early arrival from input to output
proc min_delay {name scene} {
  set input  [clock_values report_arrival [sta::find_pin $name/A] $scene]
  set output [clock_values report_arrival [sta::find_pin $name/Y] $scene]
  set delay 0
  dict for {key arrival} $output {
    if {[dict exists $input $key]} {
      set delay [expr {max($delay, $arrival - [dict get $input $key])}]
    }
  }
  return $delay
}

# Endpoints under a hold slack at any scene, each with the instances on its
# worst path. Path ends are read at once, because the next search frees them.
proc hold_ends_under {limit} {
  set ends {}
  foreach scene [sta::scenes] {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $limit \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set names {}
      foreach pin [[$end path] pins] {
        if {![get_property $pin is_port]} {
          lappend names [get_full_name [get_cells -of_objects $pin]]
        }
      }
      dict set ends "[get_full_name [$end pin]] $scene" \
        [list [sta::time_sta_ui [$end slack]] $names]
    }
  }
  return $ends
}

proc cell_area {names} {
  set area 0
  foreach name $names {
    set master [[$::block findInst $name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / 1e6}]
}

# =============================================================================
# Hold cells and their chains
# =============================================================================

# Buffers that flow repair (hold*) and this ECO (eco_hold_*) inserted
proc hold_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] && ![string match eco_hold_* $name]} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
      dict set cells $name $inst
    }
  }
  return $cells
}

# A buffer whose output net has the next hold buffer as its only load is
# linked to it. Every path through a chain passes its last buffer.
proc hold_chains {cells} {
  set next {}
  set linked {}
  dict for {name inst} $cells {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [dict exists $cells [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set linked [lindex $loads 0] 1
    }
  }
  set chains {}
  dict for {name inst} $cells {
    if {[dict exists $linked $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

# =============================================================================
# Removal choice
# =============================================================================

# A removed buffer is modelled by a zero early delay through it at every
# scene, so a path through several chains pays for each of them.
proc model_removals {names} {
  sta::remove_delay_slew_annotations
  foreach name $names {
    set edge [lindex [get_timing_edges -from [sta::find_pin $name/A] -to [sta::find_pin $name/Y]] 0]
    foreach scene [sta::scenes] {
      foreach arc [$edge timing_arcs] {
        sta::set_arc_delay $edge $arc [sta::find_scene $scene] min 0
      }
    }
  }
}

# Each chain gives up its fastest buffers while their early delays fit in
# the slack through its last buffer, less the limit, at every scene.
# Buffers in taken are already out.
proc chain_candidates {chains delays taken limit} {
  set candidates {}
  foreach chain $chains {
    set free {}
    foreach name $chain {
      if {![dict exists $taken $name]} {
        lappend free [list $name [tcl::mathop::+ {*}[dict values [dict get $delays $name]]]]
      }
    }
    if {[llength $free] == 0} {
      continue
    }
    set last [sta::find_pin [lindex $chain end]/Y]
    set room {}
    foreach scene [sta::scenes] {
      dict set room $scene [expr {[min_slack $last $scene] - $limit}]
    }
    foreach entry [lsort -real -index 1 $free] {
      set name [lindex $entry 0]
      set fits 1
      foreach scene [sta::scenes] {
        if {[dict get $delays $name $scene] > [dict get $room $scene]} {
          set fits 0
        }
      }
      if {!$fits} {
        break
      }
      foreach scene [sta::scenes] {
        dict set room $scene [expr {[dict get $room $scene] - [dict get $delays $name $scene]}]
      }
      lappend candidates $name
    }
  }
  return $candidates
}

# Candidates are modelled out and the design is timed again. Where an
# endpoint falls under the limit, or under its own slack if it was already
# there, candidates on its worst path are put back until their delays cover
# the shortfall. The candidate on the most short paths goes back first, so
# one shared buffer is put back rather than one on each branch. Buffers in
# kept stay out.
proc settle_removals {kept candidates delays limit baseline} {
  for {set pass 1} {$pass <= 10} {incr pass} {
    model_removals [concat $kept $candidates]
    set trial {}
    foreach name $candidates {
      dict set trial $name 1
    }
    set missing {}
    set on_path {}
    dict for {key entry} [hold_ends_under $limit] {
      lassign $entry slack names
      set floor $limit
      if {[dict exists $baseline $key]} {
        set floor [expr {min($limit, [lindex [dict get $baseline $key] 0]) - 0.01}]
      }
      if {$slack >= $floor} {
        continue
      }
      dict set missing $key [expr {$floor - $slack}]
      foreach name $names {
        if {[dict exists $trial $name]} {
          dict lappend on_path $name $key
        }
      }
    }
    if {[dict size $missing] == 0} {
      return $candidates
    }

    set restored {}
    while 1 {
      set best ""
      set best_count 0
      set best_delay 0
      dict for {name keys} $on_path {
        set count 0
        foreach key $keys {
          if {[dict get $missing $key] > 0} {
            incr count
          }
        }
        set delay [tcl::mathop::+ {*}[dict values [dict get $delays $name]]]
        if {$count > $best_count || ($count == $best_count && $count > 0 && $delay > $best_delay)} {
          set best $name
          set best_count $count
          set best_delay $delay
        }
      }
      if {$best eq ""} {
        break
      }
      dict set restored $best 1
      foreach key [dict get $on_path $best] {
        set scene [lindex $key end]
        dict set missing $key [expr {[dict get $missing $key] - [dict get $delays $best $scene]}]
      }
      dict unset on_path $best
    }
    set uncovered 0
    dict for {key value} $missing {
      if {$value > 0} {
        incr uncovered
      }
    }
    if {$uncovered > 0} {
      error "eco: $uncovered endpoints under $limit ps beyond what the removals on their paths explain"
    }
    set left {}
    foreach name $candidates {
      if {![dict exists $restored $name]} {
        lappend left $name
      }
    }
    set candidates $left
  }
  error "eco: removals not settled after 10 passes"
}

# Hold buffers whose removal keeps every endpoint at or above the limit
# at every scene, on the timing as annotated
proc hold_removals {limit} {
  set cells [hold_cells]
  set chains [hold_chains $cells]
  set delays {}
  dict for {name inst} $cells {
    foreach scene [sta::scenes] {
      dict set delays $name $scene [min_delay $name $scene]
    }
  }
  sta::remove_delay_slew_annotations
  set baseline [hold_ends_under $limit]

  set kept {}
  set taken {}
  for {set step 1} {$step <= 4} {incr step} {
    model_removals $kept
    set candidates [chain_candidates $chains $delays $taken $limit]
    if {[llength $candidates] == 0} {
      break
    }
    set settled [settle_removals $kept $candidates $delays $limit $baseline]
    puts [format "eco: removal step %d, %d candidates, %d kept" $step [llength $candidates] [llength $settled]]
    if {[llength $settled] == 0} {
      break
    }
    foreach name $settled {
      lappend kept $name
      dict set taken $name 1
    }
  }
  sta::remove_delay_slew_annotations
  puts [format "eco: %d hold cells in %d chains, %.2f um2" \
    [dict size $cells] [llength $chains] [cell_area [dict keys $cells]]]
  puts [format "eco: %d removable at %.2f ps, %.2f um2" [llength $kept] $limit [cell_area $kept]]
  return $kept
}

# An empty or unmatched list makes remove_buffers take every buffer, the
# clock trees too. The list is therefore checked against the hold cells
# first, the instances go in as separate arguments (a single list argument
# matches nothing), and the instance names are compared afterwards.
proc remove_hold_buffers {names} {
  if {[llength $names] == 0} {
    error "eco: no hold buffers to remove"
  }
  set cells [hold_cells]
  set chosen {}
  foreach name $names {
    if {![dict exists $cells $name]} {
      error "eco: $name is not a hold buffer"
    }
    dict set chosen $name 1
  }
  set instances [get_cells $names]
  if {[llength $instances] != [dict size $chosen]} {
    error "eco: [llength $instances] of [dict size $chosen] hold buffers found"
  }
  set names_before {}
  foreach inst [$::block getInsts] {
    lappend names_before [$inst getName]
  }

  remove_buffers {*}$instances

  set names_after {}
  foreach inst [$::block getInsts] {
    dict set names_after [$inst getName] 1
  }
  set removed 0
  foreach name $names_before {
    if {[dict exists $names_after $name]} {
      continue
    }
    if {![dict exists $chosen $name]} {
      error "eco: remove_buffers took $name, which was not chosen"
    }
    incr removed
  }
  if {$removed != [dict size $chosen]} {
    puts "eco: [expr {[dict size $chosen] - $removed}] chosen hold buffers kept by remove_buffers"
  }
  return $removed
}

# =============================================================================
# Hold plan
# =============================================================================

proc skipped_end {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[sta::is_clock $pin]} {
    return "clock pin"
  }
  return ""
}

# Worst hold slack of each endpoint under the target, ports and clock pins
# left out and listed
proc hold_ends {target max_paths} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $target \
                 -group_path_count $max_paths -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    set kind [skipped_end $pin]
    if {$kind ne ""} {
      puts [format "eco: hold skip %s, %s, hold %.2f ps" $name $kind $slack]
    } elseif {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
      dict set ends $name [list $pin $slack]
    }
  }
  return $ends
}

# Buffers per endpoint, as many as the target needs at the fast delay and
# as the setup slack at the slow delay allows
proc hold_plan {ends target setup_target fast_delay slow_delay} {
  set plan {}
  dict for {name entry} $ends {
    lassign $entry pin slack
    set count [expr {int(ceil(($target - $slack) / $fast_delay))}]
    set setup_ends [find_timing_paths -to $pin -path_delay max -scenes slow]
    set setup [expr {[llength $setup_ends] > 0
      ? [sta::time_sta_ui [[lindex $setup_ends 0] slack]] : 1e30}]
    set room [expr {int(floor(($setup - $setup_target) / $slow_delay))}]
    if {$room < 1} {
      puts [format "eco: hold skip %s, hold %.2f ps, setup %.2f ps leaves no room" $name $slack $setup]
      continue
    }
    if {$room < $count} {
      puts [format "eco: hold %s, %d of %d buffers, setup %.2f ps" $name $room $count $setup]
      set count $room
    }
    dict set plan $name [list $pin $count]
  }
  return $plan
}

# =============================================================================
# Reports
# =============================================================================

proc report_hold_cells {label} {
  foreach {group pattern} {hold hold* eco_hold eco_hold_*} {
    set names {}
    dict for {name inst} [hold_cells] {
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
    puts [format "eco %-8s %-9s %5d cells %8.2f um2" $label $group [llength $names] [cell_area $names]]
  }
}
