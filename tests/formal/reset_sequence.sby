# =============================================================================
# reset_sequence.sby : every core reset runs the whole sequence
# =============================================================================

# PDR on reset_sequence.sv with release 1.2's controller, unbounded, from
# any state reached after a first core reset of 21 cycles. No rule is put on
# the lengths of core_rst_n. The time base is in reset_clocks.sv. The checks
# are split by domain, each task keeping the cone of its own checks. The
# host side runs at 4 steps per ns, where core and host periods are exact
# and a host edge half a core period away from a core edge still has two
# steps on either side. rec_clk is not in that cone. hold checks the length
# of the core logic reset alone, which staged_reset_equiv.sby assumes.
#
# release_1_1 and hold_release_1_1 must fail, because release 1.1 never
# resets the core logic on a pulse of 13 core cycles or less and resets it
# for N - 13 edges on a pulse of N cycles.
#
# scope_each_assertion is not a bad input. It shows that the property holds
# per sequence and not per assertion, so it must fail on any controller that
# follows the specification. An assertion late in a running sequence joins
# it, or is passed over in the committed cycle, and is followed by fewer than
# four core edges of logic reset.

[tasks]
core: end_checks
record
host
hold: hold_check
release_1_1: end_checks release_1_1_ctrl
hold_release_1_1: hold_check release_1_1_ctrl
scope_each_assertion: end_checks

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang emt_reset_sync.sv emt_sync.sv emt_reset_ctrl.sv --top emt_reset_ctrl

# The Verilog frontend makes the registers on the gclk net step with the
# formal clock itself
read_verilog -formal -sv reset_clocks.sv reset_sequence.sv
host: chparam -set STEPS 4 reset_sequence
scope_each_assertion: chparam -set MERGE 0 reset_sequence
prep -top reset_sequence
flatten

# Checks of one domain, or the hold check, per task
end_checks: chformal -remove n:sample_rec_side n:log_host_side n:logic_reset_held %u
record: chformal -remove n:logic_four_edges n:sample_read_side n:log_core_side n:log_host_side n:logic_reset_held %u
host: chformal -remove n:logic_four_edges n:sample_read_side n:log_core_side n:sample_rec_side n:logic_reset_held %u
hold_check: chformal -remove n:logic_four_edges n:sample_read_side n:log_core_side n:sample_rec_side n:log_host_side %u
end_checks: select -assert-count 3 n:logic_four_edges n:sample_read_side n:log_core_side %u
record: select -assert-count 1 n:sample_rec_side
host: select -assert-count 1 n:log_host_side
hold_check: select -assert-count 1 n:logic_reset_held

setundef -undriven -anyseq
opt_clean

[files]
emt_reset_sync.sv
emt_sync.sv
reset_clocks.sv
reset_sequence.sv
~release_1_1_ctrl: emt_reset_ctrl.sv
release_1_1_ctrl: emt_reset_ctrl.sv ctrl_release_1_1.sv
