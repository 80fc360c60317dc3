// =============================================================================
// reset_ports.sv : no port transfer while its FIFO is in reset
// =============================================================================

// The reset controller with the record and host ports, on the clocks of
// reset_clocks. The first core reset after power-up holds core_rst_n low for
// 21 core edges, and all three resets are free after it, except that each
// release of core_rst_n lasts at least RELEASE_EDGES core edges (no rule
// when 0). The handshakes, the sample FIFO fill level and the host FIFO
// write pointer are free. A transfer is a rising edge of the port's own
// clock that samples valid and ready both high, and from the 21st core edge
// on it must find both sides of the port's FIFO out of reset.
module reset_ports #(
  parameter int STEPS         = 8,
  parameter int RELEASE_EDGES = 2
) (
  input  logic       core_rst_n,
  input  logic       rec_rst_n,
  input  logic       host_rst_n,
  input  logic       rec_slow,
  input  logic       rec_in_valid,
  input  logic [5:0] fifo_used,
  input  logic [3:0] write_gray,
  input  logic       host_out_ready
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
  // Ports
  // ===========================================================================

  logic         rec_in_ready;
  logic         fifo_write;
  logic [183:0] fifo_write_data;

  emt_record_port record_port (
    .clk          (rec_clk),
    .rst_n        (rec_side_rst_n),
    .port_open    (rec_port_open),
    .in_data      (184'd0),
    .in_valid     (rec_in_valid),
    .in_ready     (rec_in_ready),
    .fifo_used    (fifo_used),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data)
  );

  logic [3:0]  read_gray;
  logic [63:0] host_out_data;
  logic        host_out_valid;

  emt_host_port host_port (
    .clk        (host_clk),
    .rst_n      (host_side_rst_n),
    .port_open  (host_port_open),
    .fifo_words (512'd0),
    .write_gray (write_gray),
    .read_gray  (read_gray),
    .out_data   (host_out_data),
    .out_valid  (host_out_valid),
    .out_ready  (host_out_ready)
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
  // Release length
  // ===========================================================================

  // After core_rst_n rises, the next RELEASE_EDGES core edges must sample
  // it high. It may fall in the step after the last of them.
  logic       core_rst_q = 1'b0;
  logic [1:0] high_edges = 2'd0;

  always @(posedge global_clock) begin
    core_rst_q <= core_rst_n;
    if (core_rst_n && !core_rst_q) begin
      high_edges <= {1'b0, core_edge};
    end else if (core_rst_n && core_edge && high_edges != 2'd3) begin
      high_edges <= high_edges + 2'd1;
    end
  end

  always_comb begin
    if (core_rst_q && high_edges < RELEASE_EDGES) begin
      release_held : assume (core_rst_n);
    end
  end

  // ===========================================================================
  // Transfers
  // ===========================================================================

  always_comb begin
    if (first_edges == 5'd21 && rec_edge && rec_in_valid && rec_in_ready) begin
      record_beat_taken : assert (rec_side_rst_n && sample_read_rst_n);
    end
    if (first_edges == 5'd21 && host_edge && host_out_valid && host_out_ready) begin
      host_word_taken : assert (host_side_rst_n && log_fifo_rst_n);
    end
  end

endmodule
