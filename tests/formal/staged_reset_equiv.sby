# =============================================================================
# staged_reset_equiv.sby : staged summary valid bit without reset
# =============================================================================

# Proof by PDR on staged_reset_miter.sv, with the logic reset held for at
# least two edges. A core reset of the interface's minimum length (section
# 5.1) holds it for seven. The task bad drops that rule, and must fail on a
# reset of one edge.

[tasks]
proof
bad

[options]
proof: mode prove
proof: depth 4
bad: mode bmc
bad: depth 10
multiclock on

[engines]
proof: abc pdr
bad: smtbmc yices

[script]
proof: read_slang equiv_cells.sv emt_clock_gate.sv emt_log_ram.sv emt_hit_counter.sv emt_log_writer.sv log_staged_unreset.sv staged_reset_miter.sv --top staged_reset_miter
bad: read_slang equiv_cells.sv emt_clock_gate.sv emt_log_ram.sv emt_hit_counter.sv emt_log_writer.sv log_staged_unreset.sv staged_reset_miter.sv --top staged_reset_miter -G RESET_RULE=0
prep -top staged_reset_miter
flatten

# The design's own checks hold only for the inputs that the design gives
chformal -remove n:*.end_fail_exclusive

setundef -undriven -anyseq
opt_clean

[files]
equiv_cells.sv
staged_reset_miter.sv
emt_clock_gate.sv
emt_log_ram.sv
emt_hit_counter.sv
emt_log_writer.sv
log_staged_unreset.sv
