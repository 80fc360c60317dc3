// =============================================================================
// select_valid_miter.sv : mask lane against its mutant, to the log banks
// =============================================================================

// Checks are assumed in the first step, when both designs hold one state,
// and asserted from then on
`define SAME(label, check) \
  label : assert (first_step || (check)); \
  if (first_step) assume (check);

// One mask lane with its hit counter and log writer, once as written and once
// with emt_mask_lane_mutant, whose select valid bit is stuck at 1. A lane
// feeds only the hit counter, and the hit counter only the log writer, the
// fail flag and the pipeline busy term, so equal outputs here leave the rest
// of the design unchanged. The other lanes and all inputs are shared and
// free, and change on core clock edges only, as the registers that drive them.
module select_valid_miter (
  input  logic         rst_n_in,
  input  logic         force_in,
  input  logic         scan_en_in,
  input  logic         flag_rst_n_in,
  input  logic         fold_valid_in,
  input  logic         fold_first_in,
  input  logic         fold_last_in,
  input  logic         fold_abort_in,
  input  logic [23:0]  fold_index_in,
  input  logic [5:0]   fold_phase_in,
  input  logic         fold_slip_in,
  input  logic [12:0]  fold_level_in,
  input  logic [5:0]   fold_column_in,
  input  logic [13:0]  other_regions_in,
  input  logic         mask_wr_en_in,
  input  logic [7:0]   mask_wr_addr_in,
  input  logic [127:0] mask_wr_data_in,
  input  logic [15:0]  settle_in,
  input  logic         beat_dropped_in,
  input  logic         drain_read_in,
  input  logic [7:0]   drain_address_in,
  input  logic         drain_done_in,
  input  logic [127:0] gold_mask_word,
  input  logic [127:0] mutant_mask_word,
  input  logic [63:0]  gold_bank0_word,
  input  logic [63:0]  mutant_bank0_word,
  input  logic [63:0]  gold_bank1_word,
  input  logic [63:0]  mutant_bank1_word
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
  logic         flag_rst_n;
  logic         fold_valid;
  logic         fold_first;
  logic         fold_last;
  logic         fold_abort;
  logic [23:0]  fold_index;
  logic [5:0]   fold_phase;
  logic         fold_slip;
  logic [12:0]  fold_level;
  logic [5:0]   fold_column;
  logic [13:0]  other_regions;
  logic         mask_wr_en;
  logic [7:0]   mask_wr_addr;
  logic [127:0] mask_wr_data;
  logic [15:0]  settle;
  logic         beat_dropped;
  logic         drain_read;
  logic [7:0]   drain_address;
  logic         drain_done;

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_in;
    force_on      <= force_in;
    scan_en       <= scan_en_in;
    flag_rst_n    <= flag_rst_n_in;
    fold_valid    <= fold_valid_in;
    fold_first    <= fold_first_in;
    fold_last     <= fold_last_in;
    fold_abort    <= fold_abort_in;
    fold_index    <= fold_index_in;
    fold_phase    <= fold_phase_in;
    fold_slip     <= fold_slip_in;
    fold_level    <= fold_level_in;
    fold_column   <= fold_column_in;
    other_regions <= other_regions_in;
    mask_wr_en    <= mask_wr_en_in;
    mask_wr_addr  <= mask_wr_addr_in;
    mask_wr_data  <= mask_wr_data_in;
    settle        <= settle_in;
    beat_dropped  <= beat_dropped_in;
    drain_read    <= drain_read_in;
    drain_address <= drain_address_in;
    drain_done    <= drain_done_in;
  end

  // The design forces every core clock gate on while the logic reset is held
  logic gate_force;

  assign gate_force = !rst_n | force_on;

  // Functional mode only. Shift mode never enables a macro, and the scan
  // chains are checked on the netlist.
  logic scan_mode;

  assign scan_mode = 1'b0;

  // ===========================================================================
  // Design as written
  // ===========================================================================

  logic [1:0]  gold_region;
  logic        gold_fail_valid;
  logic [63:0] gold_fail_record;
  logic        gold_end_valid;
  logic        gold_end_aborted;
  logic [15:0] gold_end_record;
  logic [29:0] gold_end_hits1;
  logic [29:0] gold_end_hits2;
  logic [29:0] gold_end_hits3;
  logic [15:0] gold_end_judged;
  logic [13:0] gold_end_slips;
  logic [15:0] gold_end_beats_dropped;
  logic        gold_fail_flag;
  logic        gold_hit_busy;
  logic        gold_drain_ready;
  logic [8:0]  gold_drain_count;
  logic [63:0] gold_drain_data;

  emt_mask_lane gold_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .fold_valid   (fold_valid),
    .fold_level   (fold_level),
    .fold_column  (fold_column),
    .mask_wr_en   (mask_wr_en),
    .mask_wr_addr (mask_wr_addr),
    .mask_wr_data (mask_wr_data),
    .lane_region  (gold_region)
  );

  emt_hit_counter gold_hits (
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
    .lane_regions      ({other_regions[13:8], gold_region, other_regions[7:0]}),
    .cfg_settle_ui     (settle),
    .beat_dropped      (beat_dropped),
    .fail_valid        (gold_fail_valid),
    .fail_record       (gold_fail_record),
    .end_valid         (gold_end_valid),
    .end_aborted       (gold_end_aborted),
    .end_record        (gold_end_record),
    .end_hits1         (gold_end_hits1),
    .end_hits2         (gold_end_hits2),
    .end_hits3         (gold_end_hits3),
    .end_judged        (gold_end_judged),
    .end_slips         (gold_end_slips),
    .end_beats_dropped (gold_end_beats_dropped),
    .fail_flag         (gold_fail_flag),
    .hit_busy          (gold_hit_busy)
  );

  emt_log_writer gold_log (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_force        (gate_force),
    .test_enable       (scan_en),
    .scan_mode         (scan_mode),
    .fail_valid        (gold_fail_valid),
    .fail_record       (gold_fail_record),
    .end_valid         (gold_end_valid),
    .end_aborted       (gold_end_aborted),
    .end_record        (gold_end_record),
    .end_hits1         (gold_end_hits1),
    .end_hits2         (gold_end_hits2),
    .end_hits3         (gold_end_hits3),
    .end_judged        (gold_end_judged),
    .end_slips         (gold_end_slips),
    .end_beats_dropped (gold_end_beats_dropped),
    .drain_ready       (gold_drain_ready),
    .drain_count       (gold_drain_count),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .drain_done        (drain_done),
    .drain_data        (gold_drain_data)
  );

  // ===========================================================================
  // Design with the mutant lane
  // ===========================================================================

  logic [1:0]  mutant_region;
  logic        mutant_fail_valid;
  logic [63:0] mutant_fail_record;
  logic        mutant_end_valid;
  logic        mutant_end_aborted;
  logic [15:0] mutant_end_record;
  logic [29:0] mutant_end_hits1;
  logic [29:0] mutant_end_hits2;
  logic [29:0] mutant_end_hits3;
  logic [15:0] mutant_end_judged;
  logic [13:0] mutant_end_slips;
  logic [15:0] mutant_end_beats_dropped;
  logic        mutant_fail_flag;
  logic        mutant_hit_busy;
  logic        mutant_drain_ready;
  logic [8:0]  mutant_drain_count;
  logic [63:0] mutant_drain_data;

  emt_mask_lane_mutant mutant_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .fold_valid   (fold_valid),
    .fold_level   (fold_level),
    .fold_column  (fold_column),
    .mask_wr_en   (mask_wr_en),
    .mask_wr_addr (mask_wr_addr),
    .mask_wr_data (mask_wr_data),
    .lane_region  (mutant_region)
  );

  emt_hit_counter mutant_hits (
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
    .lane_regions      ({other_regions[13:8], mutant_region, other_regions[7:0]}),
    .cfg_settle_ui     (settle),
    .beat_dropped      (beat_dropped),
    .fail_valid        (mutant_fail_valid),
    .fail_record       (mutant_fail_record),
    .end_valid         (mutant_end_valid),
    .end_aborted       (mutant_end_aborted),
    .end_record        (mutant_end_record),
    .end_hits1         (mutant_end_hits1),
    .end_hits2         (mutant_end_hits2),
    .end_hits3         (mutant_end_hits3),
    .end_judged        (mutant_end_judged),
    .end_slips         (mutant_end_slips),
    .end_beats_dropped (mutant_end_beats_dropped),
    .fail_flag         (mutant_fail_flag),
    .hit_busy          (mutant_hit_busy)
  );

  emt_log_writer mutant_log (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_force        (gate_force),
    .test_enable       (scan_en),
    .scan_mode         (scan_mode),
    .fail_valid        (mutant_fail_valid),
    .fail_record       (mutant_fail_record),
    .end_valid         (mutant_end_valid),
    .end_aborted       (mutant_end_aborted),
    .end_record        (mutant_end_record),
    .end_hits1         (mutant_end_hits1),
    .end_hits2         (mutant_end_hits2),
    .end_hits3         (mutant_end_hits3),
    .end_judged        (mutant_end_judged),
    .end_slips         (mutant_end_slips),
    .end_beats_dropped (mutant_end_beats_dropped),
    .drain_ready       (mutant_drain_ready),
    .drain_count       (mutant_drain_count),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .drain_done        (drain_done),
    .drain_data        (mutant_drain_data)
  );

  // ===========================================================================
  // Macro read words
  // ===========================================================================

  // A mask copy of either design returns the same word after a read edge.
  // After an idle edge, which only the mutant lane gives, the words are free.
  logic mask_read_edge;

  always_ff @(posedge clk) begin
    mask_read_edge <= gold_lane.ram_ce;
  end

  assign gold_lane.u_mask_ram.u_macro.read_word   = gold_mask_word;
  assign mutant_lane.u_mask_ram.u_macro.read_word = mutant_mask_word;
  assign gold_log.banks[0].ram.macro.read_word    = gold_bank0_word;
  assign mutant_log.banks[0].ram.macro.read_word  = mutant_bank0_word;
  assign gold_log.banks[1].ram.macro.read_word    = gold_bank1_word;
  assign mutant_log.banks[1].ram.macro.read_word  = mutant_bank1_word;

  always_comb begin
    if (gold_lane.ram_ce) begin
      mask_word_shared : assume (gold_mask_word == mutant_mask_word);
    end
    bank0_word_shared : assume (gold_bank0_word == mutant_bank0_word);
    bank1_word_shared : assume (gold_bank1_word == mutant_bank1_word);
  end

  // ===========================================================================
  // Outputs and macro pins
  // ===========================================================================

  always_comb begin
    `SAME(fail_flag_equal, gold_fail_flag == mutant_fail_flag)
    `SAME(hit_busy_equal, gold_hit_busy == mutant_hit_busy)
    `SAME(drain_ready_equal, gold_drain_ready == mutant_drain_ready)
    `SAME(drain_count_equal, gold_drain_count == mutant_drain_count)
    `SAME(drain_data_equal, gold_drain_data == mutant_drain_data)

    `SAME(mask_ce_equal, gold_lane.ram_ce == mutant_lane.ram_ce)
    if (gold_lane.ram_ce) begin
      `SAME(mask_we_equal, gold_lane.ram_we == mutant_lane.ram_we)
      `SAME(mask_addr_equal, gold_lane.ram_addr == mutant_lane.ram_addr)
    end
    `SAME(mask_rd_equal, !mask_read_edge || gold_lane.ram_rdata == mutant_lane.ram_rdata)
  end

  // ===========================================================================
  // Invariants
  // ===========================================================================

  // Lane valid bits run beside the hit counter's valid pipe
  always_comb begin
    `SAME(lane_read_edge, !gold_lane.select_valid_q || mask_read_edge)
    `SAME(lane_read_valid, gold_lane.read_valid_q == mutant_lane.read_valid_q)
    `SAME(lane_read_pipe, gold_lane.read_valid_q == gold_hits.valid_q[0])
    `SAME(lane_select_pipe, gold_lane.select_valid_q == gold_hits.valid_q[1])
    if (gold_lane.read_valid_q) begin
      `SAME(lane_row, gold_lane.row_q == mutant_lane.row_q)
      `SAME(lane_column, gold_lane.read_column_q == mutant_lane.read_column_q)
    end
    if (gold_lane.select_valid_q) begin
      `SAME(lane_select_column, gold_lane.select_column_q == mutant_lane.select_column_q)
    end
    if (gold_hits.valid_q[2]) begin
      `SAME(lane_region_used, gold_lane.region_q == mutant_lane.region_q)
    end
  end

  // Hit counters agree but for the regions of halves that do not fail
  always_comb begin
    `SAME(hits_gate, gold_hits.u_clock_gate.gate.enable_latch == mutant_hits.u_clock_gate.gate.enable_latch)
    `SAME(hits_settled, gold_hits.settled_q == mutant_hits.settled_q)
    `SAME(hits_valid, gold_hits.valid_q == mutant_hits.valid_q)
    `SAME(hits_last, gold_hits.last_q == mutant_hits.last_q)
    `SAME(hits_abort, gold_hits.abort_q == mutant_hits.abort_q)
    `SAME(hits_judged, gold_hits.judged_q == mutant_hits.judged_q)
    `SAME(hits_slip, gold_hits.slip_q == mutant_hits.slip_q)
    `SAME(hits_index, gold_hits.index_q == mutant_hits.index_q)
    `SAME(hits_phase, gold_hits.phase_q == mutant_hits.phase_q)
    `SAME(hits_judged_valid, (gold_hits.judged_q & ~gold_hits.valid_q) == 3'b000)

    `SAME(c14_valid, gold_hits.valid_c14_q == mutant_hits.valid_c14_q)
    `SAME(c14_last, gold_hits.last_c14_q == mutant_hits.last_c14_q)
    `SAME(c14_abort, gold_hits.abort_c14_q == mutant_hits.abort_c14_q)
    `SAME(c14_judged, gold_hits.judged_c14_q == mutant_hits.judged_c14_q)
    `SAME(c14_fail, gold_hits.fail_c14_q == mutant_hits.fail_c14_q)
    `SAME(c14_slip, gold_hits.slip_c14_q == mutant_hits.slip_c14_q)
    `SAME(c14_count1, gold_hits.count1_c14_q == mutant_hits.count1_c14_q)
    `SAME(c14_count2, gold_hits.count2_c14_q == mutant_hits.count2_c14_q)
    `SAME(c14_count3, gold_hits.count3_c14_q == mutant_hits.count3_c14_q)
    `SAME(c14_index, gold_hits.index_c14_q == mutant_hits.index_c14_q)
    `SAME(c14_phase, gold_hits.phase_c14_q == mutant_hits.phase_c14_q)
    if (gold_hits.fail_c14_q) begin
      `SAME(c14_regions, gold_hits.regions_c14_q == mutant_hits.regions_c14_q)
    end

    `SAME(c15_record, gold_hits.record_q == mutant_hits.record_q)
    `SAME(c15_fail_valid, gold_hits.fail_valid_q == mutant_hits.fail_valid_q)
    if (gold_hits.fail_valid_q) begin
      `SAME(c15_fail_record, gold_hits.fail_record_q == mutant_hits.fail_record_q)
    end
    `SAME(c15_valid, gold_hits.valid_c15_q == mutant_hits.valid_c15_q)
    `SAME(c15_end, gold_hits.end_c15_q == mutant_hits.end_c15_q)
    `SAME(c15_aborted, gold_hits.aborted_c15_q == mutant_hits.aborted_c15_q)
    `SAME(c15_judged, gold_hits.judged_c15_q == mutant_hits.judged_c15_q)
    `SAME(c15_slip, gold_hits.slip_c15_q == mutant_hits.slip_c15_q)
    `SAME(c15_count1, gold_hits.count1_c15_q == mutant_hits.count1_c15_q)
    `SAME(c15_count2, gold_hits.count2_c15_q == mutant_hits.count2_c15_q)
    `SAME(c15_count3, gold_hits.count3_c15_q == mutant_hits.count3_c15_q)

    `SAME(c16_hits1, gold_hits.hits1_q == mutant_hits.hits1_q)
    `SAME(c16_hits2, gold_hits.hits2_q == mutant_hits.hits2_q)
    `SAME(c16_hits3, gold_hits.hits3_q == mutant_hits.hits3_q)
    `SAME(c16_judged, gold_hits.judged_count_q == mutant_hits.judged_count_q)
    `SAME(c16_slips, gold_hits.slips_q == mutant_hits.slips_q)
    `SAME(c16_beats_dropped, gold_hits.beats_dropped_q == mutant_hits.beats_dropped_q)
    `SAME(c16_end_valid, gold_hits.end_valid_q == mutant_hits.end_valid_q)
    `SAME(c16_end_aborted, gold_hits.end_aborted_q == mutant_hits.end_aborted_q)
    `SAME(c16_end_record, gold_hits.end_record_q == mutant_hits.end_record_q)
    `SAME(c16_fail_flag, gold_hits.fail_flag_q == mutant_hits.fail_flag_q)
  end

  // Log writers agree in every register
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
    `SAME(log_staged_valid, gold_log.staged_valid == mutant_log.staged_valid)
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
