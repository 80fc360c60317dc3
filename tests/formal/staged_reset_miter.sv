// =============================================================================
// staged_reset_miter.sv : log writer against its mutant, under core resets
// =============================================================================

// Checks are assumed in the first step, when both designs hold one state,
// and asserted from then on
`define SAME(label, check) \
  label : assert (first_step || (check)); \
  if (first_step) assume (check);

// The log writer as written and emt_log_writer_mutant, whose staged summary
// valid bit has lost its reset, side by side behind one hit counter. All
// inputs are shared and free, change on core clock edges only, and keep
// the logic reset for at least two edges once it asserts. The reset
// controller holds it for N - 13 edges after a core reset of N cycles, so
// seven or more at the interface's minimum of 20.
module staged_reset_miter #(
  parameter bit RESET_RULE = 1'b1
) (
  input  logic         rst_n_in,
  input  logic         force_in,
  input  logic         scan_en_in,
  input  logic         scan_mode_in,
  input  logic         flag_rst_n_in,
  input  logic         fold_valid_in,
  input  logic         fold_first_in,
  input  logic         fold_last_in,
  input  logic         fold_abort_in,
  input  logic [23:0]  fold_index_in,
  input  logic [5:0]   fold_phase_in,
  input  logic         fold_slip_in,
  input  logic [15:0]  regions_in,
  input  logic [15:0]  settle_in,
  input  logic         beat_dropped_in,
  input  logic         drain_read_in,
  input  logic [7:0]   drain_address_in,
  input  logic         drain_done_in,
  input  logic [63:0]  bank0_word,
  input  logic [63:0]  bank1_word
);

  // ===========================================================================
  // Core clock and registered inputs
  // ===========================================================================

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  logic first_step = 1'b1;

  always @(posedge global_clock) begin
    first_step <= 1'b0;
  end

  logic         rst_n;
  logic         force_on;
  logic         scan_en;
  logic         scan_mode;
  logic         flag_rst_n;
  logic         fold_valid;
  logic         fold_first;
  logic         fold_last;
  logic         fold_abort;
  logic [23:0]  fold_index;
  logic [5:0]   fold_phase;
  logic         fold_slip;
  logic [15:0]  regions;
  logic [15:0]  settle;
  logic         beat_dropped;
  logic         drain_read;
  logic [7:0]   drain_address;
  logic         drain_done;

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_in;
    force_on      <= force_in;
    scan_en       <= scan_en_in;
    scan_mode     <= scan_mode_in;
    flag_rst_n    <= flag_rst_n_in;
    fold_valid    <= fold_valid_in;
    fold_first    <= fold_first_in;
    fold_last     <= fold_last_in;
    fold_abort    <= fold_abort_in;
    fold_index    <= fold_index_in;
    fold_phase    <= fold_phase_in;
    fold_slip     <= fold_slip_in;
    regions       <= regions_in;
    settle        <= settle_in;
    beat_dropped  <= beat_dropped_in;
    drain_read    <= drain_read_in;
    drain_address <= drain_address_in;
    drain_done    <= drain_done_in;
  end

  // The design forces every core clock gate on while the logic reset is held
  logic gate_force;

  assign gate_force = !rst_n | force_on;

  // ===========================================================================
  // Reset length
  // ===========================================================================

  // consecutive reset edges, saturating at two
  logic [1:0] reset_edges;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges < 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (RESET_RULE && reset_edges == 2'd1) begin
      reset_held : assume (!rst_n);
    end
  end

  // ===========================================================================
  // Shared hit counter
  // ===========================================================================

  logic        fail_valid;
  logic [63:0] fail_record;
  logic        end_valid;
  logic        end_aborted;
  logic [15:0] end_record;
  logic [29:0] end_hits1;
  logic [29:0] end_hits2;
  logic [29:0] end_hits3;
  logic [15:0] end_judged;
  logic [13:0] end_slips;
  logic [15:0] end_beats_dropped;
  logic        fail_flag;
  logic        hit_busy;

  emt_hit_counter hits (
    .clk               (clk),
    .rst_n             (rst_n),
    .flag_rst_n        (flag_rst_n),
    .gate_force        (gate_force),
    .scan_en           (scan_en),
    .fold_valid        (fold_valid),
    .fold_first        (fold_first),
    .fold_last         (fold_last),
    .fold_abort        (fold_abort),
    .fold_index        (fold_index),
    .fold_phase        (fold_phase),
    .fold_slip         (fold_slip),
    .lane_regions      (regions),
    .cfg_settle_ui     (settle),
    .beat_dropped      (beat_dropped),
    .fail_valid        (fail_valid),
    .fail_record       (fail_record),
    .end_valid         (end_valid),
    .end_aborted       (end_aborted),
    .end_record        (end_record),
    .end_hits1         (end_hits1),
    .end_hits2         (end_hits2),
    .end_hits3         (end_hits3),
    .end_judged        (end_judged),
    .end_slips         (end_slips),
    .end_beats_dropped (end_beats_dropped),
    .fail_flag         (fail_flag),
    .hit_busy          (hit_busy)
  );

  // ===========================================================================
  // Log writers
  // ===========================================================================

  logic        gold_drain_ready;
  logic [8:0]  gold_drain_count;
  logic [63:0] gold_drain_data;
  logic        mutant_drain_ready;
  logic [8:0]  mutant_drain_count;
  logic [63:0] mutant_drain_data;

  emt_log_writer gold_log (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_force        (gate_force),
    .test_enable       (scan_en),
    .scan_mode         (scan_mode),
    .fail_valid        (fail_valid),
    .fail_record       (fail_record),
    .end_valid         (end_valid),
    .end_aborted       (end_aborted),
    .end_record        (end_record),
    .end_hits1         (end_hits1),
    .end_hits2         (end_hits2),
    .end_hits3         (end_hits3),
    .end_judged        (end_judged),
    .end_slips         (end_slips),
    .end_beats_dropped (end_beats_dropped),
    .drain_ready       (gold_drain_ready),
    .drain_count       (gold_drain_count),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .drain_done        (drain_done),
    .drain_data        (gold_drain_data)
  );

  emt_log_writer_mutant mutant_log (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_force        (gate_force),
    .test_enable       (scan_en),
    .scan_mode         (scan_mode),
    .fail_valid        (fail_valid),
    .fail_record       (fail_record),
    .end_valid         (end_valid),
    .end_aborted       (end_aborted),
    .end_record        (end_record),
    .end_hits1         (end_hits1),
    .end_hits2         (end_hits2),
    .end_hits3         (end_hits3),
    .end_judged        (end_judged),
    .end_slips         (end_slips),
    .end_beats_dropped (end_beats_dropped),
    .drain_ready       (mutant_drain_ready),
    .drain_count       (mutant_drain_count),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .drain_done        (drain_done),
    .drain_data        (mutant_drain_data)
  );

  // Both copies of a bank see the same pins, so they return the same word
  assign gold_log.banks[0].ram.macro.read_word   = bank0_word;
  assign mutant_log.banks[0].ram.macro.read_word = bank0_word;
  assign gold_log.banks[1].ram.macro.read_word   = bank1_word;
  assign mutant_log.banks[1].ram.macro.read_word = bank1_word;

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    `SAME(drain_ready_equal, gold_drain_ready == mutant_drain_ready)
    `SAME(drain_count_equal, gold_drain_count == mutant_drain_count)
    `SAME(drain_data_equal, gold_drain_data == mutant_drain_data)
  end

  // ===========================================================================
  // Invariants
  // ===========================================================================

  // After a reset edge the written design has no staged summary and no
  // summary waiting, and the hit counter presents no record end
  always_comb begin
    `SAME(reset_state, reset_edges == 2'd0 || (!gold_log.staged_valid && gold_log.staged_position == '0 && !gold_log.held_valid && !hits.end_valid_q))
  end

  // Log writers agree in every register but the staged valid bit, which
  // the mutant may still hold after the first edge of a reset
  always_comb begin
    `SAME(log_gate, gold_log.gate.gate.enable_latch == mutant_log.gate.gate.enable_latch)
    `SAME(log_queue_0, gold_log.queue_word[0] == mutant_log.queue_word[0])
    `SAME(log_queue_1, gold_log.queue_word[1] == mutant_log.queue_word[1])
    `SAME(log_queue_2, gold_log.queue_word[2] == mutant_log.queue_word[2])
    `SAME(log_queue_3, gold_log.queue_word[3] == mutant_log.queue_word[3])
    `SAME(log_queue_4, gold_log.queue_word[4] == mutant_log.queue_word[4])
    `SAME(log_queue_5, gold_log.queue_word[5] == mutant_log.queue_word[5])
    `SAME(log_queue_6, gold_log.queue_word[6] == mutant_log.queue_word[6])
    `SAME(log_queue_7, gold_log.queue_word[7] == mutant_log.queue_word[7])
    `SAME(log_queue_head, gold_log.queue_head == mutant_log.queue_head)
    `SAME(log_queue_tail, gold_log.queue_tail == mutant_log.queue_tail)
    `SAME(log_queue_count, gold_log.queue_count == mutant_log.queue_count)
    `SAME(log_open_valid, gold_log.open_valid == mutant_log.open_valid)
    `SAME(log_open_bank, gold_log.open_bank == mutant_log.open_bank)
    `SAME(log_closed, gold_log.closed == mutant_log.closed)
    `SAME(log_bank_count, gold_log.bank_count == mutant_log.bank_count)
    `SAME(log_pending_close, gold_log.pending_close == mutant_log.pending_close)
    `SAME(log_drain_bank, gold_log.drain_bank == mutant_log.drain_bank)
    `SAME(log_fails_dropped, gold_log.fails_dropped == mutant_log.fails_dropped)
    `SAME(log_replaced, gold_log.replaced == mutant_log.replaced)
    `SAME(log_staged_valid, reset_edges == 2'd1 || gold_log.staged_valid == mutant_log.staged_valid)
    `SAME(log_staged_pos, gold_log.staged_position == mutant_log.staged_position)
    `SAME(log_staged_fields, gold_log.staged_fields == mutant_log.staged_fields)
    `SAME(log_held_valid, gold_log.held_valid == mutant_log.held_valid)
    `SAME(log_held_word, gold_log.held_word == mutant_log.held_word)
    `SAME(log_held_fields, gold_log.held_fields == mutant_log.held_fields)
    `SAME(log_held_replaced, gold_log.held_replaced == mutant_log.held_replaced)
    `SAME(log_held_dropped, gold_log.held_fails_dropped == mutant_log.held_fails_dropped)
    `SAME(log_write_valid, gold_log.write_valid == mutant_log.write_valid)
    `SAME(log_write_bank, gold_log.write_bank == mutant_log.write_bank)
    `SAME(log_write_address, gold_log.write_address == mutant_log.write_address)
    `SAME(log_write_data, gold_log.write_data == mutant_log.write_data)
    `SAME(log_rd_0, gold_log.bank_rdata[0] == mutant_log.bank_rdata[0])
    `SAME(log_rd_1, gold_log.bank_rdata[1] == mutant_log.bank_rdata[1])
  end

endmodule
