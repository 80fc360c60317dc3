# =============================================================================
# log_queue.sby : log writer fail queue never overflows
# =============================================================================

# Assume-guarantee pair, both by PDR from the first core logic reset and
# unbounded. producer proves the spacing rule of log_queue_arrivals.sv on the
# core chain from the unpacker to the hit counter. writer assumes the rule
# and proves that the log writer's overflow is never asserted. In
# kendang_emt the hit counter drives fail_valid and end_valid of the log
# writer directly, and both share core_logic_rst_n and core_gate_force, so
# the pair covers the design as built. The clock gates are the latch model
# of equiv_cells.sv, so gated flops hold as with the kit cell.
#
# The writer also proves that a staged record end is never replaced by the
# next one, the second loss that the log writer counts.
#
# no_wait, depth_4 and end_gap_1 are bad inputs and must fail with a
# counterexample.
# no_wait runs producer on an unpacker that starts a record without waiting
# for the chain to empty. depth_4 runs writer with QUEUE_DEPTH 4. There a
# summary that waits for a bank is written when a bank opens inside a record,
# with one fail record queued and one arriving in each of the four cycles.
# end_gap_1 runs writer with record ends allowed one cycle apart.

[tasks]
producer: chain
no_wait: chain
writer: log
depth_4: log
end_gap_1: log

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
chain: read_slang equiv_cells.sv emt_clock_gate.sv emt_unpack.sv emt_ffe.sv emt_cdr.sv emt_dfe.sv emt_fold.sv emt_hit_counter.sv log_queue_arrivals.sv log_queue_producer.sv --top log_queue_producer
writer: read_slang equiv_cells.sv emt_clock_gate.sv emt_log_ram.sv emt_log_writer.sv log_queue_arrivals.sv log_queue_writer.sv --top log_queue_writer
depth_4: read_slang equiv_cells.sv emt_clock_gate.sv emt_log_ram.sv emt_log_writer.sv log_queue_arrivals.sv log_queue_writer.sv --top log_queue_writer
end_gap_1: read_slang equiv_cells.sv emt_clock_gate.sv emt_log_ram.sv emt_log_writer.sv log_queue_arrivals.sv log_queue_writer.sv --top log_queue_writer -G END_GAP=1

# Only the spacing rule or the overflow check is asserted. This is done
# before prep, whose opt_merge folds the hit counter's end_fail_exclusive
# into fail_apart_from_end and keeps the other name.
chain: chformal -assert -remove t:$check n:arrivals.* %d
chain: select -assert-count 3 t:$check r:FLAVOR=assert %i
log: chformal -assert -remove t:$check n:queue_never_full n:summary_never_dropped %u %d
log: select -assert-count 2 t:$check r:FLAVOR=assert %i

chain: prep -top log_queue_producer
log: prep -top log_queue_writer
flatten
setundef -undriven -anyseq

# Keep only the cone of the checks and assumptions. opt_clean alone keeps
# the CDR and DFE data loops, which reach no check.
delete t:* t:$check %ci* %d
opt_clean

[files]
equiv_cells.sv
emt_clock_gate.sv
log_queue_arrivals.sv
chain: log_queue_producer.sv
chain: emt_ffe.sv
chain: emt_cdr.sv
chain: emt_dfe.sv
chain: emt_fold.sv
chain: emt_hit_counter.sv
producer: emt_unpack.sv
no_wait: emt_unpack.sv unpack_no_wait.sv
log: log_queue_writer.sv
log: emt_log_ram.sv
writer: emt_log_writer.sv
depth_4: emt_log_writer.sv log_writer_depth_4.sv
end_gap_1: emt_log_writer.sv
