# =============================================================================
# eco_clock.tcl : clock sinks on tree trunk nets buffered, then hold again
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_hold.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/functional_eco_edit.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : {}}]
set buffer_cell BUFx4_ASAP7_75t_SL

# The timing ECO's targets, which the hold rounds below keep
set setup_target [expr {[env_var_exists_and_non_empty ECO_SETUP_TARGET] ? $::env(ECO_SETUP_TARGET) : 5}]
set hold_target  [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET] ? $::env(ECO_HOLD_TARGET) : 7}]
set max_rounds   [expr {[env_var_exists_and_non_empty ECO_MAX_ROUNDS] ? $::env(ECO_MAX_ROUNDS) : 3}]
set max_paths    500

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
set drc_report $::env(REPORTS_DIR)/6_eco_clock_drc.rpt
set route_args [concat -output_drc $drc_report $route_args]

# Routed checks after each detailed routing
proc check_routed {label} {
  if {![design_is_routed]} {
    error "eco_clock: $label, design has unrouted nets"
  }
  set violations [route_violations $::drc_report]
  if {$violations > 0} {
    error "eco_clock: $label, $violations routing violations in $::drc_report"
  }
}

remove_fillers
set pins_start [net_pins]

# =============================================================================
# Sinks on trunk nets
# =============================================================================

# A register left on a net that also feeds the tree's own buffers is clocked
# a level early and sits at the end of a trunk wire. In run F7 two such pins
# read 93 ps of clock slew at TT and set the core tree's skew at SS. Each
# such net gets one buffer next to its register sinks. The search, run
# again on F7's result, found none, so the stage can run on its own output.
set plan {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_loads 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(clkbuf_|clock_balance_)} [$inst getName]]} {
      incr tree_loads
    } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
      lappend sinks [$iterm getName]
    }
  }
  if {$tree_loads > 0 && [llength $sinks] > 0} {
    dict set plan [$net getName] $sinks
  }
}
puts "eco_clock: [dict size $plan] trunk nets with register sinks"
dict for {name sinks} $plan {
  puts "eco_clock: $name, [join $sinks { }]"
}

# =============================================================================
# Buffers
# =============================================================================

if {[dict size $plan] > 0} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Routing set aside, global routes afresh, as in the timing ECO
  set saved [set_aside_routing]
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  global_route -start_incremental
  check_placement

  # One buffer a net, placed at its sinks' centre before legalization.
  # insert_buffer appends a number to the names that it is given.
  set index 0
  dict for {name sinks} $plan {
    set xs {}
    set ys {}
    foreach pin $sinks {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $sinks \
      -buffer_name clock_sink_$index -net_name clock_sink_net_$index
    set sink [lindex $sinks 0]
    set split [string last / $sink]
    set sink_pin [[$block findInst [string range $sink 0 [expr {$split - 1}]]] \
      findITerm [string range $sink [expr {$split + 1}] end]]
    foreach iterm [[$sink_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts "eco_clock: [$buffer getName] drives [llength $sinks] sinks of $name"
    incr index
  }
  legalize_changed $masters_before
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock_incremental.rpt

  # Detailed routing of the changed nets
  restore_routing $saved $pins_start clock
  route_round clock
  check_routed clock
  set pins_start [net_pins]
}

# =============================================================================
# Hold rounds
# =============================================================================

# The buffers take load off a trunk net, and every net of the tree with a
# non-default rule is routed afresh, so whole branches of the tree move. In
# run F7 the buffer alone left five configuration registers at +1.0 ps of
# hold at FF in sign-off (+7.1 ps before). Each round extracts the routed
# design and, as the timing ECO does, puts hold buffers before the
# endpoints under its target, within their setup slack, until none is left.
set hold_cell $::env(HOLD_BUF_CELL)
for {set round 1} {1} {incr round} {
  set label clock_hold$round
  set spef [extract_copy 6_$label]
  read_parasitics $spef
  report_slacks $label
  report_hold_cells $label
  set ends [hold_ends $hold_target $max_paths]
  if {[dict size $ends] == 0} {
    break
  }
  if {$round > $max_rounds} {
    dict for {name entry} $ends {
      puts [format "eco_clock: hold %s %.2f ps, under %.2f ps" $name [lindex $entry 1] $hold_target]
    }
    error "eco_clock: after $max_rounds hold rounds, [dict size $ends] endpoints under $hold_target ps"
  }
  lassign [buffer_delays $hold_cell] fast_delay slow_delay
  set hold_buffers [hold_plan $ends $hold_target $setup_target $fast_delay $slow_delay]
  if {[dict size $hold_buffers] == 0} {
    error "eco_clock: $label, [dict size $ends] endpoints under $hold_target ps and no room for a buffer"
  }
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  set saved [set_aside_routing]
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  global_route -start_incremental
  check_placement

  # Each buffer goes between the last one and the pin, as in the timing ECO
  set index [next_hold_index]
  set inserted 0
  dict for {name entry} $hold_buffers {
    lassign $entry pin count
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      incr index
      incr inserted
    }
  }
  puts "eco_clock: $label, [dict size $hold_buffers] hold endpoints, $inserted hold buffers"
  legalize_changed $masters_before
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${label}_incremental.rpt

  restore_routing $saved $pins_start $label
  route_round $label
  check_routed $label
  set pins_start [net_pins]
}
set short_setup [setup_short $setup_target]
if {[llength $short_setup] > 0} {
  error "eco_clock: setup under $setup_target ps at {$short_setup}"
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
