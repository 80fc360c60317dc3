# =============================================================================
# kendang_emt_release_1_2.toml : sign-off of the functional ECO
# =============================================================================

include  = ["signoff/kendang_emt.limits.toml", "signoff/kendang_emt.bumps.toml", "signoff/kendang_emt.common.toml"]
name     = "kendang_emt-release_1_2"
design   = "build/release_1_2/design.json"
patience = 3

[vars]
flow = "kendang_emt_fe"

[files]
synth = "build/kendang_emt_fe_synth/results/1_2_yosys.v"
odb   = "build/$flow/results/6_final.odb"
gds   = "build/$flow/results/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# Release 1.1's final database is the start. The patch's cone cells
# (eco_reset_*) are added cells, which no kept item counts. Under except, by
# cause:
#   reset_ctrl.core_release_seen*       two synchronizer flops the patch adds
#   reset_ctrl.delay_line*15* to *18*   four delay-line scan flops the patch adds
#   place9418, place9419                buffers of core_rst_n left driving
#                                       nothing once the patch rewired the
#                                       port copies' inputs
#   reset_ctrl.core_reset_sync.stage1*__10
#                                       the TIEHI of the first stage's old
#                                       constant input
#   spare*                              spare cells and their ties; the tied
#                                       spare flops count as clock sinks
[frozen]
start  = "build/kendang_emt_eco/results/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["reset_ctrl.core_release_seen*", "reset_ctrl.delay_line*15*",
          "reset_ctrl.delay_line*16*", "reset_ctrl.delay_line*17*", "reset_ctrl.delay_line*18*",
          "place9418", "place9419", "reset_ctrl.core_reset_sync.stage1*__10", "spare*"]
reason = "the functional ECO of release 1.2 adds and removes only the patch's cells, which the run record lists, and spare cells whose flops are tied clock sinks"

# No start cell may move
[[goal]]
figure = "cells_moved"
max    = 0

# Added cells: the patch's 14 cone cells and 6 registers, 52 spare groups of
# 13 cells and a tie each (728), and 100 for setup, hold and slew repair
# (F6's timing ECO added 18), 848 in all
[[goal]]
figure = "cells_added"
max    = 850

# Rerouted nets: about 25 of the patch, 52 spare tie nets, the 56 clock nets
# with the tree's non-default rule, 2 clock leaves with new sinks, about 2 for
# each repair cell, and 200 neighbours that the router rips up
[[goal]]
figure = "nets_rerouted"
max    = 600

# =============================================================================
# Crossings
# =============================================================================

# The ports' copy of the core reset is held low with the core synchronizer
# until edge 19 of the sequence, and held high through the committed cycle.
# Its core_clk inputs change one at a time: the line fills while the
# synchronizer is low and clears only once it is high, and the committed
# term rises and falls with the line's last flop or with core_rst_n.
[[crossing]]
scheme   = "synchroniser"
from     = ["core_rst_n"]
gated_by = ["reset_ctrl.core_reset_sync.rst_sync_n", "reset_ctrl.delay_line[18]", "reset_ctrl.core_release_seen.q"]
reason   = "two-flop emt_sync in rec_clk and in host_clk, held closed by the core reset sequence until edge 19"

[[crossing]]
scheme   = "synchroniser"
from     = ["reset_ctrl.core_reset_sync.rst_sync_n", "reset_ctrl.delay_line[18]", "reset_ctrl.core_release_seen.q"]
gated_by = ["reset_ctrl.core_reset_sync.rst_sync_n", "reset_ctrl.delay_line[18]", "reset_ctrl.core_release_seen.q"]
reason   = "the core reset sequence's hold on the ports' copy and its committed cycle, one input changing at a time, through the two-flop emt_sync of rec_clk and host_clk"

# =============================================================================
# Faults
# =============================================================================

# Release 1.1's controller in the patched copy: short pulses never reset the
# core side, and its ports follow core_rst_n alone
[[fault]]
patch = "eco/faults/release_1_1_reset.patch"
fails = "bench:run/test=resets_pulses"
