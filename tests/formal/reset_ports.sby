# =============================================================================
# reset_ports.sby : no port transfer while its FIFO is in reset
# =============================================================================

# PDR on reset_ports.sv with release 1.2's controller and ports, unbounded,
# with each release of core_rst_n held for two core edges. The time base is
# in reset_clocks.sv. The record port runs at 8 steps per ns, for the order
# of rec_clk and core_clk edges after a release. The host port runs at 4
# steps per ns, where core and host periods are exact and rec_clk is not in
# the cone of its check.
#
# Each bad task must fail on the record port under the same release rule:
# release 1.1, the record port with its ready register left out of reset,
# and a release 1.2 controller whose port copies take core_rst_n alone.
# no_release_rule drops the rule and must fail as well, on a train of
# releases shorter than two core cycles.

[tasks]
record
host
no_release_rule
release_1_1
ready_unreset
port_copy_plain

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang emt_reset_sync.sv emt_sync.sv emt_reset_ctrl.sv emt_record_port.sv emt_host_port.sv --top emt_reset_ctrl --top emt_record_port --top emt_host_port
read_verilog -formal -sv reset_clocks.sv reset_ports.sv
host: chparam -set STEPS 4 reset_ports
no_release_rule: chparam -set RELEASE_EDGES 0 reset_ports
prep -top reset_ports
flatten

# Checks of one port per task
~host: chformal -remove n:host_word_taken
host: chformal -remove n:record_beat_taken
~host: select -assert-count 1 n:record_beat_taken
host: select -assert-count 1 n:host_word_taken

setundef -undriven -anyseq
opt_clean

[files]
emt_reset_sync.sv
emt_sync.sv
emt_host_port.sv
reset_clocks.sv
reset_ports.sv
~ready_unreset: emt_record_port.sv
ready_unreset: emt_record_port.sv record_port_unreset.sv
release_1_1: emt_reset_ctrl.sv ctrl_release_1_1.sv
port_copy_plain: emt_reset_ctrl.sv ctrl_port_copy_plain.sv
record: emt_reset_ctrl.sv
host: emt_reset_ctrl.sv
ready_unreset: emt_reset_ctrl.sv
no_release_rule: emt_reset_ctrl.sv
