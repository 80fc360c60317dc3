# =============================================================================
# kendang_emt.toml : sign-off configuration of the flat block
# =============================================================================

include  = ["signoff/kendang_emt.limits.toml", "signoff/kendang_emt.bumps.toml", "signoff/kendang_emt.common.toml"]
# The copy made by make source, with the bench patches of tests/bench applied
design   = "build/source/design.json"
patience = 3

# Flow build folder under build/, by default the routed database after the
# timing ECO; another run is judged with -D flow=NAME
[vars]
flow = "kendang_emt_eco"

[files]
synth = "build/$flow/results/1_2_yosys.v"
odb   = "build/$flow/results/6_final.odb"
gds   = "build/$flow/results/6_final.gds"

# =============================================================================
# Faults
# =============================================================================

# The fail queue of four that dropped records behind a summary written into
# a bank that opens inside a record
[[fault]]
patch = "tests/faults/log_writer_queue_4.patch"
fails = "bench:run/test=bank_reopen"

# The record-side reset that cut a sample beat after its first half
[[fault]]
patch = "tests/faults/unpack_reset_split.patch"
fails = "bench:run/test=rec_reset_wait"
