// =============================================================================
// log_queue_producer.sv : unpacker to hit counter against the spacing rule
// =============================================================================

// The core chain from the unpacker's C1 register to the hit counter's C16
// outputs, connected as in kendang_emt. The chain is kept whole, because the
// unpacker waits for all of it (pipe_busy) before a record starts. Its
// surroundings are free inputs that change on core clock edges only, as the
// registers that drive them do. Settings and sample data are left undriven,
// as they reach no valid, end or busy bit.
module log_queue_producer (
  input  logic         rst_n_in,
  input  logic         flag_rst_n_in,
  input  logic         stop_in,
  input  logic         record_reset_in,
  input  logic         scan_en_in,
  input  logic         fifo_ready_in,
  input  logic [183:0] fifo_beat_in,
  input  logic [15:0]  lane_regions_in,
  input  logic [23:0]  fold_index_in,
  input  logic [15:0]  settle_in
);

  // ===========================================================================
  // Core clock and registered inputs
  // ===========================================================================

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  logic         rst_n;
  logic         flag_rst_n;
  logic         stop;
  logic         record_reset;
  logic         scan_en;
  logic         fifo_ready;
  logic [15:0]  lane_regions;
  logic [23:0]  fold_index_free;
  logic [15:0]  settle;

  always_ff @(posedge clk) begin
    rst_n           <= rst_n_in;
    flag_rst_n      <= flag_rst_n_in;
    stop            <= stop_in;
    record_reset    <= record_reset_in;
    scan_en         <= scan_en_in;
    fifo_ready      <= fifo_ready_in;
    lane_regions    <= lane_regions_in;
    fold_index_free <= fold_index_in;
    settle          <= settle_in;
  end

  // Proof starts in the core logic reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @(posedge clk) begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Resets and stop are free, which covers any pulse lengths and so the
  // specified sequence. gate_force follows the logic reset, as in the design,
  // and the free scan_en can only force the clock gates on as well.
  logic gate_force;

  assign gate_force = ~rst_n;

  // ===========================================================================
  // Sample FIFO read port
  // ===========================================================================

  // The read data loads an arbitrary beat on each read and holds otherwise,
  // as the macros do. With fifo_ready free this covers every FIFO content
  // and fill level.
  logic         fifo_read;
  logic [183:0] fifo_data;

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      fifo_data <= fifo_beat_in;
    end
  end

  // ===========================================================================
  // Unpacker
  // ===========================================================================

  logic        pipe_busy;
  logic        half_valid;
  logic        half_first;
  logic        half_last;
  logic        half_abort;
  logic [23:0] half_index;
  logic [79:0] half_samples;
  logic        beat_dropped;

  emt_unpack unpack (
    .clk             (clk),
    .rst_n           (rst_n),
    .stop            (stop),
    .record_reset    (record_reset),
    .fifo_ready      (fifo_ready),
    .fifo_read       (fifo_read),
    .fifo_data       (fifo_data),
    .pipe_busy       (pipe_busy),
    .half_valid      (half_valid),
    .half_first      (half_first),
    .half_last       (half_last),
    .half_abort      (half_abort),
    .half_index      (half_index),
    .half_samples    (half_samples),
    .beat_dropped    (beat_dropped),
    .config_write    (),
    .config_register (),
    .config_data     (),
    .mask_wr_en      (),
    .mask_wr_addr    (),
    .mask_wr_data    ()
  );

  // ===========================================================================
  // C2 to C10
  // ===========================================================================

  logic        ffe_valid;
  logic        ffe_first;
  logic        ffe_last;
  logic        ffe_abort;
  logic [23:0] ffe_index;
  logic [95:0] ffe_samples;
  logic        ffe_busy;

  logic        cdr_valid;
  logic        cdr_first;
  logic        cdr_last;
  logic        cdr_abort;
  logic [23:0] cdr_index;
  logic [5:0]  cdr_phase;
  logic [95:0] cdr_samples;
  logic [9:0]  cdr_level_a;
  logic [9:0]  cdr_level_b;
  logic        cdr_slip;
  logic        cdr_busy;

  logic        decision_valid;
  logic        decision_first;
  logic [2:0]  decision_index;
  logic [2:0]  decision_bits;
  logic        dfe_valid;
  logic        dfe_first;
  logic        dfe_last;
  logic        dfe_abort;
  logic [23:0] dfe_index;
  logic [5:0]  dfe_phase;
  logic [95:0] dfe_samples;
  logic        dfe_busy;

  logic        fold_valid;
  logic        fold_first;
  logic        fold_last;
  logic        fold_abort;
  logic [5:0]  fold_phase;
  logic        fold_slip;
  logic        fold_busy;

  emt_ffe ffe (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .half_valid   (half_valid),
    .half_first   (half_first),
    .half_last    (half_last),
    .half_abort   (half_abort),
    .half_index   (half_index),
    .half_samples (half_samples),
    .cfg_ffe_taps (),
    .ffe_valid    (ffe_valid),
    .ffe_first    (ffe_first),
    .ffe_last     (ffe_last),
    .ffe_abort    (ffe_abort),
    .ffe_index    (ffe_index),
    .ffe_samples  (ffe_samples),
    .ffe_busy     (ffe_busy)
  );

  emt_cdr cdr (
    .clk             (clk),
    .rst_n           (rst_n),
    .gate_force      (gate_force),
    .scan_en         (scan_en),
    .ffe_valid       (ffe_valid),
    .ffe_first       (ffe_first),
    .ffe_last        (ffe_last),
    .ffe_abort       (ffe_abort),
    .ffe_index       (ffe_index),
    .ffe_samples     (ffe_samples),
    .decision_valid  (decision_valid),
    .decision_first  (decision_first),
    .decision_index  (decision_index),
    .decision_bits   (decision_bits),
    .cfg_kp          (),
    .cfg_ki          (),
    .cfg_start_phase (),
    .cdr_valid       (cdr_valid),
    .cdr_first       (cdr_first),
    .cdr_last        (cdr_last),
    .cdr_abort       (cdr_abort),
    .cdr_index       (cdr_index),
    .cdr_phase       (cdr_phase),
    .cdr_samples     (cdr_samples),
    .cdr_level_a     (cdr_level_a),
    .cdr_level_b     (cdr_level_b),
    .cdr_slip        (cdr_slip),
    .cdr_busy        (cdr_busy)
  );

  emt_dfe dfe (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_force     (gate_force),
    .scan_en        (scan_en),
    .cdr_busy       (cdr_busy),
    .cdr_valid      (cdr_valid),
    .cdr_first      (cdr_first),
    .cdr_last       (cdr_last),
    .cdr_abort      (cdr_abort),
    .cdr_index      (cdr_index),
    .cdr_phase      (cdr_phase),
    .cdr_samples    (cdr_samples),
    .cdr_level_a    (cdr_level_a),
    .cdr_level_b    (cdr_level_b),
    .cfg_dfe_taps   (),
    .decision_valid (decision_valid),
    .decision_first (decision_first),
    .decision_index (decision_index),
    .decision_bits  (decision_bits),
    .dfe_valid      (dfe_valid),
    .dfe_first      (dfe_first),
    .dfe_last       (dfe_last),
    .dfe_abort      (dfe_abort),
    .dfe_index      (dfe_index),
    .dfe_phase      (dfe_phase),
    .dfe_samples    (dfe_samples),
    .dfe_busy       (dfe_busy)
  );

  emt_fold fold (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .dfe_valid    (dfe_valid),
    .dfe_first    (dfe_first),
    .dfe_last     (dfe_last),
    .dfe_abort    (dfe_abort),
    .dfe_index    (dfe_index),
    .dfe_phase    (dfe_phase),
    .dfe_samples  (dfe_samples),
    .cdr_slip     (cdr_slip),
    .cfg_row_gain (),
    .fold_valid   (fold_valid),
    .fold_first   (fold_first),
    .fold_last    (fold_last),
    .fold_abort   (fold_abort),
    .fold_index   (),
    .fold_phase   (fold_phase),
    .fold_slip    (fold_slip),
    .fold_levels  (),
    .fold_columns (),
    .fold_busy    (fold_busy)
  );

  // ===========================================================================
  // Hit counter
  // ===========================================================================

  // The region codes, fold index and settle time are free. They only decide
  // which valid halves are judged and fail, so any half of a record can fail.
  logic fail_valid;
  logic end_valid;
  logic hit_busy;

  emt_hit_counter hit_counter (
    .clk               (clk),
    .rst_n             (rst_n),
    .flag_rst_n        (flag_rst_n),
    .gate_force        (gate_force),
    .scan_en           (scan_en),
    .fold_valid        (fold_valid),
    .fold_first        (fold_first),
    .fold_last         (fold_last),
    .fold_abort        (fold_abort),
    .fold_index        (fold_index_free),
    .fold_phase        (fold_phase),
    .fold_slip         (fold_slip),
    .lane_regions      (lane_regions),
    .cfg_settle_ui     (settle),
    .beat_dropped      (beat_dropped),
    .fail_valid        (fail_valid),
    .fail_record       (),
    .end_valid         (end_valid),
    .end_aborted       (),
    .end_record        (),
    .end_hits1         (),
    .end_hits2         (),
    .end_hits3         (),
    .end_judged        (),
    .end_slips         (),
    .end_beats_dropped (),
    .fail_flag         (),
    .hit_busy          (hit_busy)
  );

  assign pipe_busy = ffe_busy | cdr_busy | dfe_busy | fold_busy | hit_busy;

  // ===========================================================================
  // Spacing rule
  // ===========================================================================

  log_queue_arrivals #(
    .ASSUME (1'b0)
  ) arrivals (
    .clk        (clk),
    .rst_n      (rst_n),
    .fail_valid (fail_valid),
    .end_valid  (end_valid)
  );

endmodule
