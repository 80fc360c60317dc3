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

# The stretch joins the raw core reset ahead of the port synchronizers, so
# that a short pulse keeps the ports closed while its sequence runs
[[crossing]]
scheme = "synchroniser"
from   = ["reset_ctrl.stretch_open"]
reason = "core_clk register into the two-flop emt_sync of rec_clk and host_clk, beside core_rst_n; it falls only while the synchronizer is held and rises one edge before the delay line ends"
