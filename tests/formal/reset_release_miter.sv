// =============================================================================
// reset_release_miter.sv : release 1.2 reset controller against release 1.1
// =============================================================================

// Both controllers share the three clocks and all three resets, and power
// up in states of their own. Each clock is a register on the formal clock
// that takes a free value in every step, so any ratio, phase and jitter is
// covered and no time base is needed. The first low pulse of core_rst_n,
// from power-up, is held for 21 core edges, every later one for PULSE core
// edges and every release for GAP. rec_rst_n and host_rst_n are free. Every
// output must match once the first pulse has been released and the
// cross-domain copies have been flushed in order: two rec and two host
// edges, then two core edges, then two edges of each clock.
module reset_release_miter #(
  parameter int PULSE = 20,
  parameter int GAP   = 3
) (
  input  logic core_rst_n,
  input  logic rec_rst_n,
  input  logic host_rst_n,
  input  logic core_next,
  input  logic rec_next,
  input  logic host_next
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  (* gclk *) logic global_clock;

  logic core_clk;
  logic rec_clk;
  logic host_clk;

  always @(posedge global_clock) begin
    core_clk <= core_next;
    rec_clk  <= rec_next;
    host_clk <= host_next;
  end

  // Rising edge between this step and the next
  logic core_edge;
  logic rec_edge;
  logic host_edge;

  assign core_edge = !core_clk && core_next;
  assign rec_edge  = !rec_clk && rec_next;
  assign host_edge = !host_clk && host_next;

  // ===========================================================================
  // Pulse length
  // ===========================================================================

  // The first pulse, from power-up, is the full reset of 21 edges
  logic       core_rst_q = 1'b0;
  logic       released   = 1'b0;
  logic [4:0] low_edges  = 5'd0;
  logic [4:0] low_least;
  logic [1:0] high_edges = 2'd0;

  assign low_least = released ? 5'(PULSE) : 5'd21;

  always @(posedge global_clock) begin
    core_rst_q <= core_rst_n;
    if (core_rst_n) begin
      released  <= 1'b1;
      low_edges <= 5'd0;
      if (core_edge && high_edges != 2'd3) begin
        high_edges <= high_edges + 2'd1;
      end
    end else begin
      high_edges <= 2'd0;
      if (core_edge && low_edges < low_least) begin
        low_edges <= low_edges + 5'd1;
      end
    end
  end

  always_comb begin
    if (!core_rst_q && low_edges < low_least) begin
      pulse_held : assume (!core_rst_n);
    end
    if (core_rst_q && high_edges < GAP) begin
      release_held : assume (core_rst_n);
    end
  end

  // ===========================================================================
  // Controllers
  // ===========================================================================

  logic [12:0] new_outputs;
  logic [12:0] old_outputs;

  emt_reset_ctrl release_1_2 (
    .core_clk          (core_clk),
    .rec_clk           (rec_clk),
    .host_clk          (host_clk),
    .core_rst_n        (core_rst_n),
    .rec_rst_n         (rec_rst_n),
    .host_rst_n        (host_rst_n),
    .rec_port_open     (new_outputs[0]),
    .rec_side_rst_n    (new_outputs[1]),
    .core_logic_rst_n  (new_outputs[2]),
    .flag_rst_n        (new_outputs[3]),
    .core_stop         (new_outputs[4]),
    .sample_read_rst_n (new_outputs[5]),
    .record_reset      (new_outputs[6]),
    .log_fifo_rst_n    (new_outputs[7]),
    .log_fifo_open     (new_outputs[8]),
    .core_gate_force   (new_outputs[9]),
    .drain_gate_force  (new_outputs[10]),
    .host_port_open    (new_outputs[11]),
    .host_side_rst_n   (new_outputs[12])
  );

  emt_reset_ctrl_release_1_1 release_1_1 (
    .core_clk          (core_clk),
    .rec_clk           (rec_clk),
    .host_clk          (host_clk),
    .core_rst_n        (core_rst_n),
    .rec_rst_n         (rec_rst_n),
    .host_rst_n        (host_rst_n),
    .rec_port_open     (old_outputs[0]),
    .rec_side_rst_n    (old_outputs[1]),
    .core_logic_rst_n  (old_outputs[2]),
    .flag_rst_n        (old_outputs[3]),
    .core_stop         (old_outputs[4]),
    .sample_read_rst_n (old_outputs[5]),
    .record_reset      (old_outputs[6]),
    .log_fifo_rst_n    (old_outputs[7]),
    .log_fifo_open     (old_outputs[8]),
    .core_gate_force   (old_outputs[9]),
    .drain_gate_force  (old_outputs[10]),
    .host_port_open    (old_outputs[11]),
    .host_side_rst_n   (old_outputs[12])
  );

  // ===========================================================================
  // End of the first reset
  // ===========================================================================

  logic [1:0] flush      = 2'd0;
  logic [1:0] core_count = 2'd0;
  logic [1:0] rec_count  = 2'd0;
  logic [1:0] host_count = 2'd0;
  logic       flush_step;
  logic       checking;

  always_comb begin
    case (flush)
      2'd0:    flush_step = rec_count == 2'd2 && host_count == 2'd2;
      2'd1:    flush_step = core_count == 2'd2;
      2'd2:    flush_step = core_count == 2'd2 && rec_count == 2'd2 && host_count == 2'd2;
      default: flush_step = 1'b0;
    endcase
  end

  always @(posedge global_clock) begin
    if (flush_step) begin
      flush      <= flush + 2'd1;
      core_count <= 2'd0;
      rec_count  <= 2'd0;
      host_count <= 2'd0;
    end else begin
      if (core_edge && core_count != 2'd2) begin
        core_count <= core_count + 2'd1;
      end
      if (rec_edge && rec_count != 2'd2) begin
        rec_count <= rec_count + 2'd1;
      end
      if (host_edge && host_count != 2'd2) begin
        host_count <= host_count + 2'd1;
      end
    end
  end

  assign checking = released && flush == 2'd3;

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    if (checking) begin
      rec_port_open_equal     : assert (new_outputs[0] == old_outputs[0]);
      rec_side_rst_n_equal    : assert (new_outputs[1] == old_outputs[1]);
      core_logic_rst_n_equal  : assert (new_outputs[2] == old_outputs[2]);
      flag_rst_n_equal        : assert (new_outputs[3] == old_outputs[3]);
      core_stop_equal         : assert (new_outputs[4] == old_outputs[4]);
      sample_read_rst_n_equal : assert (new_outputs[5] == old_outputs[5]);
      record_reset_equal      : assert (new_outputs[6] == old_outputs[6]);
      log_fifo_rst_n_equal    : assert (new_outputs[7] == old_outputs[7]);
      log_fifo_open_equal     : assert (new_outputs[8] == old_outputs[8]);
      core_gate_force_equal   : assert (new_outputs[9] == old_outputs[9]);
      drain_gate_force_equal  : assert (new_outputs[10] == old_outputs[10]);
      host_port_open_equal    : assert (new_outputs[11] == old_outputs[11]);
      host_side_rst_n_equal   : assert (new_outputs[12] == old_outputs[12]);
    end
  end

endmodule
