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
