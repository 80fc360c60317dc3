# =============================================================================
# functional_eco.tcl : release 1.2 reset patch, spares and repair, routed
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_fe_input.odb 6_0_fe_input.sdc
set_propagated_clock [all_clocks]

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_hold.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/functional_eco_edit.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set corners [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : {}}]
set prefix  [expr {[env_var_exists_and_non_empty FE_PREFIX] ? $::env(FE_PREFIX) : "eco_reset"}]

set setup_target [expr {[env_var_exists_and_non_empty FE_SETUP_TARGET] ? $::env(FE_SETUP_TARGET) : 7}]
set hold_target  [expr {[env_var_exists_and_non_empty FE_HOLD_TARGET] ? $::env(FE_HOLD_TARGET) : 7}]
set slew_ratio   [expr {[env_var_exists_and_non_empty FE_SLEW_RATIO] ? $::env(FE_SLEW_RATIO) : 0.88}]
set max_rounds   [expr {[env_var_exists_and_non_empty FE_MAX_ROUNDS] ? $::env(FE_MAX_ROUNDS) : 3}]
set max_paths    500

# =============================================================================
# Start design
# =============================================================================

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_start [net_pins]

# =============================================================================
# Cone patch
# =============================================================================

source $::env(OBJECTS_DIR)/fe_patch.tcl
set patch [apply_patch $fe_cells $fe_leaves $fe_added $fe_changed $fe_clock_peers $prefix]
set patch_cells [dict get $patch cells]
set patch_registers [dict get $patch registers]
puts "fe: [llength $patch_cells] cone cells, [llength $patch_registers] registers added,\
  [llength [dict get $patch removed]] cells removed: [dict get $patch removed]"

# Scan chains
set chain_edits [insert_in_chains [dict get $patch scan] $::env(RESULTS_DIR)/scan_chains_input.txt \
  $::env(RESULTS_DIR)/scan_chains.txt]
foreach edit $chain_edits {
  puts "fe: chain edit $edit"
}

# Patch placement
# Every start cell is locked, so only the patch's cells move onto free sites.
place_new_cells [concat $patch_cells $patch_registers] $start_cells
orfs_write_db $::env(OBJECTS_DIR)/6_fe_1_patch.odb

# =============================================================================
# Spare cells
# =============================================================================

set spares [place_spares $start_cells $::env(REPORTS_DIR)/spares.txt]
place_new_cells $spares $start_cells
report_spares $spares $::env(REPORTS_DIR)/spares.txt
orfs_write_db $::env(OBJECTS_DIR)/6_fe_2_spares.odb

# =============================================================================
# Timing on the routed parasitics
# =============================================================================

# Nets of the patch have no parasitics yet and time with pin loads only,
# which makes their hold pessimistic and their setup optimistic by a few ps.
read_parasitics $::env(RESULTS_DIR)/6_0_fe_input.spef
report_slacks patched

set buffer_cell $::env(HOLD_BUF_CELL)
lassign [buffer_delays $buffer_cell] fast_delay slow_delay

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
set drc_report $::env(REPORTS_DIR)/6_fe_drc.rpt
set route_args [concat -output_drc $drc_report $route_args]

# =============================================================================
# Repair rounds
# =============================================================================

# The first round plans on the patched database before its nets are routed.
# Later rounds see the routed links: in run E2 one round left a new scan
# link 0.46 ps short of hold at FF and the port copies' inputs at 0.40 ns of
# slew at SS.
set repair_cells {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set label round$round
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Choices on the annotated parasitics, which the global router's session
  # drops. Slew and hold are planned first, setup swaps are made at once.
  set slew_plan [slew_plan $slew_ratio]
  set swapped [setup_swaps $setup_target $max_paths]
  set plan [hold_plan [hold_ends $hold_target $max_paths] $hold_target $setup_target \
    $fast_delay $slow_delay]

  # Routing set aside, global routes afresh
  set saved [set_aside_routing]
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fe_$label.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  global_route -start_incremental
  check_placement

  # Slew buffers take the loads over the limit, hold buffers go in front of
  # the short endpoints
  set added [insert_slew_buffers $slew_plan $label]
  lappend repair_cells {*}$added
  set index [next_hold_index]
  set hold_count 0
  dict for {name entry} $plan {
    lassign $entry pin count
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      lappend repair_cells eco_hold_$index
      incr index
      incr hold_count
    }
  }
  puts "fe: $label, [llength $added] slew buffers, $swapped cells to SLVT,\
    [dict size $plan] hold endpoints, $hold_count hold buffers"

  legalize_changed $masters_before
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_fe_${label}_incremental.rpt
  orfs_write_db $::env(OBJECTS_DIR)/6_fe_3_placed_$label.odb

  # Routing restored for nets whose pins stayed, then detailed routing
  restore_routing $saved $pins_start $label
  route_round fe_$label
  set pins_start [net_pins]
  check_antennas -report_file $::env(REPORTS_DIR)/6_fe_antennas.log
  if {![design_is_routed]} {
    error "fe: $label, design has unrouted nets"
  }
  set violations [route_violations $drc_report]
  puts "fe: $label, $violations routing violations"
  if {$violations > 0} {
    error "fe: $label, $violations routing violations in $drc_report"
  }

  # Timing as routed
  set spef [extract_copy 6_fe_$label]
  read_parasitics $spef
  report_slacks $label
  report_hold_cells $label
  if {[llength [setup_short $setup_target]] == 0
      && [dict size [hold_ends $hold_target $max_paths]] == 0
      && [dict size [slew_plan $slew_ratio]] == 0} {
    break
  }
}

# =============================================================================
# Fill and results
# =============================================================================

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $spef $::env(RESULTS_DIR)/6_fe.spef

report_slacks after
report_hold_cells after
puts "fe: [llength $repair_cells] cells added for repair: [lsort $repair_cells]"
report_frozen $start_cells $patch $spares
report_design_area
