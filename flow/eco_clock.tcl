# =============================================================================
# eco_clock.tcl : clock sinks on tree trunk nets, buffered
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_route.tcl
source $flow_dir/functional_eco_edit.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set buffer_cell BUFx4_ASAP7_75t_SL

# =============================================================================
# Sinks on trunk nets
# =============================================================================

# A register left on a net that also feeds the tree's own buffers is clocked
# a level early and sits at the end of a trunk wire. In run F7 two such pins
# read 93 ps of clock slew at TT and set the core tree's skew at SS. Each
# such net gets one buffer next to its register sinks. A second run finds
# none, so the stage can run again on its own output.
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
  remove_fillers
  set pins_start [net_pins]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Routing set aside, global routes afresh, as in the timing ECO
  set access_args ""
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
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
  restore_routing $saved $pins_start clock
  route_round clock
  if {![design_is_routed]} {
    error "eco_clock: design has unrouted nets"
  }
  set violations [route_violations $drc_report]
  if {$violations > 0} {
    error "eco_clock: $violations routing violations in $drc_report"
  }

  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
  }
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
