# =============================================================================
# kendang_emt.toml : sign-off configuration of the flat block
# =============================================================================

include  = ["signoff/kendang_emt.limits.toml", "signoff/kendang_emt.bumps.toml", "signoff/kendang_emt.common.toml"]
design   = "design.json"
patience = 3

# Flow build folder under build/, by default the routed database after the
# timing ECO; another run is judged with -D flow=NAME
[vars]
flow = "kendang_emt_eco"

[files]
synth = "build/$flow/results/1_2_yosys.v"
odb   = "build/$flow/results/6_final.odb"
gds   = "build/$flow/results/6_final.gds"
