# =============================================================================
# eco.tcl : setup and hold repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] eco_hold.tcl]
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

set block [ord::get_db_block]
set corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : {}}]

# The kit has one set of extraction rules, so one SPEF serves every corner.
# Read without a corner it annotates only the first, so each corner reads
# it by name.
proc read_parasitics {spef} {
  if {[llength $::corners] == 0} {
    read_spef $spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_slacks {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "eco %-8s %-6s setup %9.2f  hold %9.2f" $label $name $setup $hold]
  }
}

# A Vt swap keeps footprint and pins, so masters are compared without it
proc vt_free {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}

# Signature of each signal net: its pins with their cells' masters and places
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [vt_free [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Extraction runs in a separate process on a copy of the database, because
# extraction in this session rewrites every wire and the next detailed
# routing then finds kept nets open.
proc extract_copy {stem} {
  set odb $::env(OBJECTS_DIR)/$stem.odb
  set script $::env(OBJECTS_DIR)/$stem.tcl
  set spef $::env(RESULTS_DIR)/$stem.spef
  file mkdir $::env(OBJECTS_DIR)
  orfs_write_db $odb
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  file delete $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: no $spef written"
  }
  return $spef
}

proc setup_short {target} {
  set short {}
  foreach name [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] max]]
    if {$setup < $target} {
      lappend short [format "%s %.2f ps" $name $setup]
    }
  }
  return $short
}

# Timing as routed
# Extraction rewrites every wire, and the detailed router then finds kept
# nets open. The final report's SPEF of the input database is read instead.
read_parasitics $::env(RESULTS_DIR)/6_0_eco_input.spef
report_slacks before
report_hold_cells before

# Design as routed
remove_fillers

# Decisions on extracted timing
# Repair on global route estimates was 45 to 80 ps pessimistic on setup
# against extraction, so every change is chosen with the routed SPEF
# annotated. The hold target keeps 6 ps for sign-off and 1 ps for the gap
# between this flow's extraction and the sign-off extraction.
set setup_target [expr {[env_var_exists_and_non_empty ECO_SETUP_TARGET] ? $::env(ECO_SETUP_TARGET) : 5}]
set hold_target  [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET] ? $::env(ECO_HOLD_TARGET) : 7}]
set max_paths    [expr {[env_var_exists_and_non_empty ECO_MAX_PATHS] ? $::env(ECO_MAX_PATHS) : 500}]
set max_rounds   [expr {[env_var_exists_and_non_empty ECO_MAX_ROUNDS] ? $::env(ECO_MAX_ROUNDS) : 3}]
set db [ord::get_db]

# A removal is modelled as the loss of the buffer's own delay. The driver
# then sees the load's wire and pin as well, which mostly slows the path,
# so no guard is added unless ECO_REMOVE_GUARD gives one.
set remove_guard [expr {[env_var_exists_and_non_empty ECO_REMOVE_GUARD] ? $::env(ECO_REMOVE_GUARD) : 0}]

# Setup paths to SLVT
# Only combinational cells between the start and end points are swapped,
# so clock-tree cells and flops keep their masters.
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_target \
    -group_path_count $max_paths -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set candidates {}
  foreach end $ends {
    set path [$end path]
    set start [[$path start_path] pin]
    foreach pin [$path pins] {
      if {![get_property $pin is_port] && ![sta::is_clock $pin]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]
            && [regexp {_ASAP7_75t_L$} [$master getName]]} {
          dict set candidates [$inst getName] $inst
        }
      }
      if {$pin eq $start} {
        break
      }
    }
  }
  set count 0
  dict for {name inst} $candidates {
    regsub {_L$} [[$inst getMaster] getName] {_SL} twin
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr count
    }
  }
  incr swapped $count
  puts "eco: round $round, [llength $ends] paths below $setup_target ps, $count cells to SLVT"
  report_slacks swap$round
  if {$count == 0} {
    break
  }
}
set slvt 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_SL$} [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "eco: $swapped cells to SLVT, $slvt of [llength [$block getInsts]] cells SLVT"

# Hold buffer delay
# The delay of the hold buffer is the median of the design's own
# instances, fastest corner for the count and slowest for the setup cost.
set buffer_cell $::env(HOLD_BUF_CELL)
set fast_delays {}
set slow_delays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_cell} {
    continue
  }
  set name [$inst getName]
  set output [sta::find_pin $name/Y]
  if {[sta::is_clock $output]} {
    continue
  }
  set edge [lindex [get_timing_edges -from [sta::find_pin $name/A] -to $output] 0]
  lappend fast_delays [expr {([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2}]
  lappend slow_delays [expr {([get_property $edge delay_max_rise] + [get_property $edge delay_max_fall]) / 2}]
}
if {[llength $fast_delays] > 0} {
  set middle [expr {[llength $fast_delays] / 2}]
  set fast_delay [lindex [lsort -real $fast_delays] $middle]
  set slow_delay [lindex [lsort -real $slow_delays] $middle]
  puts [format "eco: %s delay %.2f ps fast, %.2f ps slow, measured on %d instances" \
    $buffer_cell $fast_delay $slow_delay [llength $fast_delays]]
} else {
  set fast_delay 12.0
  set slow_delay 30.0
  puts "eco: no $buffer_cell in the design, delay assumed 12 ps fast, 30 ps slow"
}

# New hold buffers are numbered on from those of an earlier ECO
set index 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_hold_(\d+)$} [$inst getName] -> number] && $number >= $index} {
    set index [expr {$number + 1}]
  }
}

# Route stage arguments
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]
  ? $::env(DETAILED_ROUTE_ARGS) : [concat $route_args -verbose 1]}]
set route_args [concat -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt $route_args]

# =============================================================================
# Hold rounds
# =============================================================================

# Each round edits, routes, extracts and times the design again, since one
# round fixes at most ECO_MAX_PATHS endpoints and its removals are chosen
# on a linear model. Removals are chosen in the first round only, so later
# rounds only add buffers.
set spef $::env(RESULTS_DIR)/6_0_eco_input.spef
set removed_total 0
set inserted_total 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set label round$round

  # Removal choice
  set removals {}
  if {$round == 1} {
    set removals [hold_removals [expr {$hold_target + $remove_guard}]]
  }

  # Hold plan
  set plan [hold_plan [hold_ends $hold_target $max_paths] $hold_target $setup_target \
    $fast_delay $slow_delay]
  set planned 0
  dict for {name entry} $plan {
    incr planned [lindex $entry 1]
  }
  puts "eco: $label, [llength $removals] hold buffers to remove, [dict size $plan] hold endpoints, $planned buffers planned"
  if {[llength $removals] == 0 && $planned == 0} {
    break
  }

  # Design before the edits
  set pins_before [net_pins]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Routing set aside
  # On a routed design the resizer builds its buffer trees from the stored
  # guides, which fail (RSZ-0074), and it mixes extracted and estimated
  # parasitics, which made every changed net look worse. Wires and guides
  # are therefore set aside, and edits work on global routes made afresh,
  # as in the flow's own global route stage.
  set wires {}
  set guides {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    dict set wires $name $wire
    dict set guides $name {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict lappend guides $name [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $wire detach
  }

  # Hold buffers removed
  set removed 0
  if {[llength $removals] > 0} {
    set removed [remove_hold_buffers $removals]
  }
  incr removed_total $removed

  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_slacks "$label global"

  # Resizer repair, off by default
  # The resizer keeps its own incremental global routing, so the router's
  # incremental session opens only after it, as in the global route stage.
  if {[env_var_equals ECO_REPAIR_TIMING 1]} {
    repair_timing_helper -setup
    repair_timing_helper -hold
    report_slacks "$label repaired"
  }
  global_route -start_incremental

  # Hold buffers inserted
  # Each insertion goes between the last buffer and the pin, so the chain
  # grows towards the endpoint. Insertion snaps the buffer with the detailed
  # placer's grid, which check_placement builds (without it, SIGFPE).
  check_placement
  set inserted 0
  dict for {name entry} $plan {
    lassign $entry pin count
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      incr index
      incr inserted
    }
  }
  incr inserted_total $inserted

  # Legalization
  # Cells that the edits left alone, Vt swaps included, are locked, so only
  # new and resized cells move, and the wiring of every other net stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [vt_free [dict get $masters_before $name]] eq [vt_free [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

  # Where the locked rows leave no room (DPL-0036), every cell is freed and
  # legalization runs again, so neighbors move and their nets are rerouted.
  if {[catch {detailed_placement} message]} {
    puts "eco: $message, legalizing again with every cell free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${label}_incremental.rpt

  # Routing restored
  # A net gets its wire and guides back only if its pins, their cells and
  # places are as routed. The other wires are destroyed, and those nets are
  # routed again on their new guides.
  set pins_after [net_pins]
  set kept 0
  set ndr_nets 0
  dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $wire attach $net
    }
    if {$net eq "NULL" || [dict get $pins_after $name] ne [dict get $pins_before $name]} {
      odb::dbWire_destroy $wire
      continue
    }
    $net clearGuides
    foreach guide [dict get $guides $name] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
    # Nets with a non-default rule (the tree's upper levels, double spacing)
    # keep their guides but not their wires. Kept, their wires read as
    # spacing violations against the rails at M1 and M2 once loaded again:
    # 151 violations, every one on such a net, that 60 iterations did not
    # clear in run F5's ECO. Routed afresh they are routed as in the route
    # stage.
    if {[$net getNonDefaultRule] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ndr_nets
      continue
    }
    incr kept
  }
  puts "eco: $label, [expr {[dict size $wires] - $kept}] of [dict size $wires] nets to route again, $ndr_nets of them with a non-default rule"

  # Detailed routing
  route_round $label

  # Antennas of rerouted nets
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
      && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set iteration 0
    while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr iteration
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
  set violations [route_violations $::env(REPORTS_DIR)/6_eco_drc.rpt]
  if {$violations > 0} {
    error "eco: $label, $violations routing violations in 6_eco_drc.rpt"
  }

  # Timing as rerouted
  set spef [extract_copy 6_eco_$label]
  read_parasitics $spef
  report_slacks $label
  report_hold_cells $label
  puts "eco: $label, $removed hold buffers removed, $inserted inserted"
}

# =============================================================================
# Fill and results
# =============================================================================

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
if {[env_var_equals USE_FILL 1]} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

# The final report and GDS steps start from 6_1_fill
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $spef $::env(RESULTS_DIR)/6_eco.spef

report_slacks after
report_hold_cells after
puts "eco: $removed_total hold buffers removed, $inserted_total inserted"
report_design_area

# Targets after the last round
set short_ends [hold_ends $hold_target $max_paths]
dict for {name entry} $short_ends {
  puts [format "eco: hold %s %.2f ps, under %.2f ps" $name [lindex $entry 1] $hold_target]
}
set short_setup [setup_short $setup_target]
if {[dict size $short_ends] > 0 || [llength $short_setup] > 0} {
  error "eco: after [expr {min($round, $max_rounds)}] rounds, [dict size $short_ends] hold endpoints under $hold_target ps, setup under $setup_target ps at {$short_setup}"
}
