// =============================================================================
// reset_sequence.sv : every core reset runs the whole sequence
// =============================================================================

// The reset controller on the three clocks of reset_clocks. core_rst_n is
// held low for the first 21 core edges after power-up, and all three resets
// are free after that. A sequence starts when core_rst_n asserts or
// flag_rst_n falls, and ends on the first core edge that samples flag_rst_n
// high. By then the core logic must have been sampled in reset on at least
// four core edges, and each side of both FIFOs on at least one edge of its
// own clock. Apart from sequences, every assertion of the core logic reset
// after the first reset must last four core edges. With MERGE set, an
// assertion during a running sequence joins it, as the specification's
// sequence does. With MERGE clear, the count restarts at every assertion.
module reset_sequence #(
  parameter bit MERGE = 1'b1,
  parameter int STEPS = 8
) (
  input  logic core_rst_n,
  input  logic rec_rst_n,
  input  logic host_rst_n,
  input  logic rec_slow
);

  // ===========================================================================
  // Clocks and controller
  // ===========================================================================

  (* gclk *) logic global_clock;

  logic core_clk;
  logic rec_clk;
  logic host_clk;
  logic core_edge;
  logic rec_edge;
  logic host_edge;

  reset_clocks #(.STEPS(STEPS)) clocks (
    .rec_slow  (rec_slow),
    .core_clk  (core_clk),
    .rec_clk   (rec_clk),
    .host_clk  (host_clk),
    .core_edge (core_edge),
    .rec_edge  (rec_edge),
    .host_edge (host_edge)
  );

  logic rec_port_open;
  logic rec_side_rst_n;
  logic core_logic_rst_n;
  logic flag_rst_n;
  logic core_stop;
  logic sample_read_rst_n;
  logic record_reset;
  logic log_fifo_rst_n;
  logic log_fifo_open;
  logic core_gate_force;
  logic drain_gate_force;
  logic host_port_open;
  logic host_side_rst_n;

  emt_reset_ctrl reset_ctrl (
    .core_clk          (core_clk),
    .rec_clk           (rec_clk),
    .host_clk          (host_clk),
    .core_rst_n        (core_rst_n),
    .rec_rst_n         (rec_rst_n),
    .host_rst_n        (host_rst_n),
    .rec_port_open     (rec_port_open),
    .rec_side_rst_n    (rec_side_rst_n),
    .core_logic_rst_n  (core_logic_rst_n),
    .flag_rst_n        (flag_rst_n),
    .core_stop         (core_stop),
    .sample_read_rst_n (sample_read_rst_n),
    .record_reset      (record_reset),
    .log_fifo_rst_n    (log_fifo_rst_n),
    .log_fifo_open     (log_fifo_open),
    .core_gate_force   (core_gate_force),
    .drain_gate_force  (drain_gate_force),
    .host_port_open    (host_port_open),
    .host_side_rst_n   (host_side_rst_n)
  );

  // ===========================================================================
  // First reset after power-up
  // ===========================================================================

  logic [4:0] first_edges = 5'd0;

  always @(posedge global_clock) begin
    if (core_edge && first_edges < 5'd21) begin
      first_edges <= first_edges + 5'd1;
    end
  end

  always_comb begin
    if (first_edges < 5'd21) begin
      first_reset_held : assume (!core_rst_n);
    end
  end

  // ===========================================================================
  // Sequence monitor
  // ===========================================================================

  // Edges in this step that sample each reset low
  logic logic_low;
  logic read_low;
  logic log_low;
  logic rec_low;
  logic host_low;

  assign logic_low = core_edge && !core_logic_rst_n;
  assign read_low  = core_edge && !sample_read_rst_n;
  assign log_low   = core_edge && !log_fifo_rst_n;
  assign rec_low   = rec_edge && !rec_side_rst_n;
  assign host_low  = host_edge && !host_side_rst_n;

  // Sequences that start during the power-up reset are not checked
  logic       core_rst_q = 1'b0;
  logic       running    = 1'b1;
  logic       tracked    = 1'b0;
  logic [2:0] logic_edges;
  logic       read_seen;
  logic       log_seen;
  logic       rec_seen;
  logic       host_seen;
  logic       restart;
  logic       ending;

  // An assertion sampled in the committed cycle starts the next sequence
  // when flag_rst_n falls, after the ending edge
  assign restart = MERGE ? (!running && (!core_rst_n || !flag_rst_n)) : (core_rst_q && !core_rst_n);
  assign ending  = running && core_edge && flag_rst_n;

  always @(posedge global_clock) begin
    core_rst_q <= core_rst_n;
    if (restart) begin
      running     <= 1'b1;
      tracked     <= first_edges == 5'd21;
      logic_edges <= {2'd0, logic_low};
      read_seen   <= read_low;
      log_seen    <= log_low;
      rec_seen    <= rec_low;
      host_seen   <= host_low;
    end else begin
      if (ending) begin
        running <= 1'b0;
      end
      if (logic_low && logic_edges != 3'd7) begin
        logic_edges <= logic_edges + 3'd1;
      end
      read_seen <= read_seen | read_low;
      log_seen  <= log_seen | log_low;
      rec_seen  <= rec_seen | rec_low;
      host_seen <= host_seen | host_low;
    end
  end

  // ===========================================================================
  // Length of the core logic reset
  // ===========================================================================

  logic [2:0] hold_edges = 3'd0;
  logic       logic_was_low = 1'b0;

  always @(posedge global_clock) begin
    if (core_edge) begin
      logic_was_low <= !core_logic_rst_n;
      if (!core_logic_rst_n && !logic_was_low) begin
        hold_edges <= 3'd1;
      end else if (!core_logic_rst_n && hold_edges != 3'd7) begin
        hold_edges <= hold_edges + 3'd1;
      end
    end
  end

  always_comb begin
    if (first_edges == 5'd21 && core_edge && core_logic_rst_n && logic_was_low) begin
      logic_reset_held : assert (hold_edges >= 3'd4);
    end
  end

  // ===========================================================================
  // Checks at the end of a sequence
  // ===========================================================================

  // The ending edge is counted too
  always_comb begin
    if (tracked && ending) begin
      logic_four_edges : assert (logic_edges >= 3'd4 || (logic_edges == 3'd3 && logic_low));
      sample_read_side : assert (read_seen || read_low);
      sample_rec_side  : assert (rec_seen || rec_low);
      log_core_side    : assert (log_seen || log_low);
      log_host_side    : assert (host_seen || host_low);
    end
  end

endmodule
