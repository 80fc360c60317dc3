// =============================================================================
// log_queue_writer.sv : log writer fail queue never overflows
// =============================================================================

// The log writer at its built queue depth, fed under the spacing rule that
// log_queue_producer proves on the core chain. The other inputs are free and
// change on core clock edges only, as the registers that drive them do.
// Record and summary data, scan_mode and the bank read port are left
// undriven, as they reach no queue or bank state.
module log_queue_writer #(
  parameter int END_GAP = 15
) (
  input  logic rst_n_in,
  input  logic scan_en_in,
  input  logic fail_valid_in,
  input  logic end_valid_in,
  input  logic drain_done_in
);

  // ===========================================================================
  // Core clock and registered inputs
  // ===========================================================================

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  logic rst_n;
  logic scan_en;
  logic fail_valid;
  logic end_valid;
  logic drain_done;

  always_ff @(posedge clk) begin
    rst_n      <= rst_n_in;
    scan_en    <= scan_en_in;
    fail_valid <= fail_valid_in;
    end_valid  <= end_valid_in;
    drain_done <= drain_done_in;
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

  // Resets are free and gate_force follows the logic reset, as in the
  // design. The free scan_en can only force the clock gate on as well.
  // drain_done is free, so banks are drained at any time and any
  // rate, which the drain's own rules only narrow.
  logic gate_force;

  assign gate_force = ~rst_n;

  // ===========================================================================
  // Log writer
  // ===========================================================================

  emt_log_writer log_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_force        (gate_force),
    .test_enable       (scan_en),
    .scan_mode         (),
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
    .drain_ready       (),
    .drain_count       (),
    .drain_read        (),
    .drain_address     (),
    .drain_done        (drain_done),
    .drain_data        ()
  );

  // ===========================================================================
  // Spacing rule and check
  // ===========================================================================

  log_queue_arrivals #(
    .ASSUME  (1'b1),
    .END_GAP (END_GAP)
  ) arrivals (
    .clk        (clk),
    .rst_n      (rst_n),
    .fail_valid (fail_valid),
    .end_valid  (end_valid)
  );

  always @(posedge clk) begin
    if (rst_n) begin
      queue_never_full      : assert (!log_writer.overflow);
      summary_never_dropped : assert (!log_writer.replace_staged);
    end
  end

endmodule
