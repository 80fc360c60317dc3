# =============================================================================
# reset_release_equiv.sby : release 1.2 reset controller equal to release 1.1
# =============================================================================

# PDR on reset_release_miter.sv, unbounded, with the first core reset held
# for 21 core edges, every later pulse for 20 and every release for 3. The
# clocks are free, so the result holds for any clock ratio. The task
# short_pulse lets a pulse after the first end after 17 edges, where release
# 1.2 holds its synchronizer to the end of the sequence, and must fail.

[tasks]
proof
short_pulse

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang emt_reset_sync.sv emt_sync.sv emt_reset_ctrl.sv ctrl_release_1_1_miter.sv --top emt_reset_ctrl --top emt_reset_ctrl_release_1_1
read_verilog -formal -sv reset_release_miter.sv
short_pulse: chparam -set PULSE 17 reset_release_miter
prep -top reset_release_miter
flatten
setundef -undriven -anyseq
opt_clean

[files]
emt_reset_sync.sv
emt_sync.sv
emt_reset_ctrl.sv
ctrl_release_1_1_miter.sv
reset_release_miter.sv
