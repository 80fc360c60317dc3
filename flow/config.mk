# =============================================================================
# config.mk : flow settings of kendang_emt by stage
# =============================================================================

export DESIGN_NAME     = kendang_emt
export DESIGN_NICKNAME = kendang_emt
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACRO_NAMES  = fakeram_256x128 fakeram_256x64 fakeregfile_32x46

# =============================================================================
# Sources and constraints
# =============================================================================

# The macro model is for simulation only: the flow takes the kit's views.
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out %/fakeregfile_32x46.v,$(RTL_FILES)))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/flow.sdc

# The clock tree step loses SDC_FILE, so its hook reads this name.
export EMT_SDC_FILE   = $(SDC_FILE)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners for every OpenROAD step, macros in all three. The typical corner
# is loaded for hold: in shift, the trees' insertion delays part differently
# at TT than at FF, and run F1 missed hold at TT by 12.06 ps on two scan
# paths that met at FF.
export CORNERS        = slow fast typ
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================

export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export SYNTH_HDL_FRONTEND     = slang
FFE_TAPS                     ?= 4
export VERILOG_TOP_PARAMS     = FFE_TAPS $(FFE_TAPS)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) gives slow carry chains at the slow
# corner, so adders are left to the timing-driven ABC mapping, and the
# generic ABC pass of coarse synthesis is skipped.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# =============================================================================
# Floorplan
# =============================================================================

# The outline is the one frozen with the RTL (55.64% at floorplan). The
# outline hook sets it and reports the netlist's utilization against the
# target, and the footprint hook places macros and pins. Flops become scan
# flops after the floorplan.
export FROZEN_DIE_AREA       = 0 0 233.28 155.52
export FROZEN_CORE_AREA      = 2.16 2.16 231.12 153.36
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(wildcard $(FLOW_DIR)/scan_swap.tcl)

export CORE_ASPECT_RATIO     = 1.5
export CORE_TARGET_UTIL      = 0.56
export SCAN_CHAINS           = 8

export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export LANE_CHANNEL_MIN      = 14

# Pins are fixed with the floorplan. ORFS drops FOOTPRINT_TCL after the
# floorplan stage and would then place the pins again, so every stage keeps
# its variables.
export KEEP_VARS             = 1

export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place.tcl

# =============================================================================
# Clock tree
# =============================================================================

# The macro clock pins leave the tree before it is built and join the
# register tree after it. Timing repair runs in the post hook, once the SDC
# has been read again with the tree's latencies.
# Every module has its own clock gate, so the tree has one subtree for each
# gated net. The faster buffer took the core tree's skew from 141.6 to
# 126.7 ps at SS (run C2).
# Leaf clusters are held to 30 um: the mask lanes' registers stand along
# 84 um channels, and their leaves' wires gave 125 ps clock edges at TT
# (run F1).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Repair margins. Run F1 repaired to 0 ps of setup and 10 ps of hold on
# estimated wires, and sign-off on extracted wires then read -7.68 ps of
# setup at SS and -4.99 ps of hold at FF. Its scan_en network, repaired to
# the slew limit exactly, read 333 ps against 320 ps.
# The hold margin is the timing ECO's 7 ps target on the routed SPEF plus
# 4 ps of wire estimate error: on run F3's routed database, 95% of the scan
# inputs at FF and TT read within 4.0 ps of their extracted hold slack
# (scripts/hold_estimate_error.tcl). The ECO pads the endpoints beyond that.
export SETUP_SLACK_MARGIN     = 15
export HOLD_SLACK_MARGIN      = 11
export SLEW_MARGIN            = 15

# =============================================================================
# Routing
# =============================================================================

# The root muxes select the clocks by scan_mode ahead of the reference pins,
# where the flow's metric reports never end.
export SKIP_REPORT_METRICS = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# =============================================================================
# Final
# =============================================================================

# The kit's fakeregfile has no layout, like the fakerams
export GDS_ALLOW_EMPTY = fake.*
