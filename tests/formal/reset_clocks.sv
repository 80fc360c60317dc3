// =============================================================================
// reset_clocks.sv : three functional clocks on one formal time base
// =============================================================================

// One step of the formal clock is 1/STEPS ns. core_clk rises every STEPS
// steps (1.000 ns) and host_clk every 4 * STEPS steps (4.000 ns). Each
// rec_clk period is 1.876 * STEPS steps rounded down or up, chosen afresh in
// every cycle, which brackets its 1.876 ns and allows that much jitter (1.875
// ns to 2.000 ns at 8 steps). The start phases are free, so every order of
// edges that the periods allow is covered, edges in the same step included.
// Each edge output is high in the step before the rising edge, when the flops
// sample their inputs.
module reset_clocks #(
  parameter int STEPS = 8
) (
  input  logic rec_slow,
  output logic core_clk,
  output logic rec_clk,
  output logic host_clk,
  output logic core_edge,
  output logic rec_edge,
  output logic host_edge
);

  localparam int CORE_PERIOD = STEPS;
  localparam int HOST_PERIOD = 4 * STEPS;
  localparam int REC_FAST    = 1876 * STEPS / 1000;
  localparam int REC_SLOW    = REC_FAST + 1;

  (* gclk *) logic global_clock;

  logic [$clog2(CORE_PERIOD)-1:0] core_step;
  logic [$clog2(REC_SLOW)-1:0]    rec_step;
  logic [$clog2(HOST_PERIOD)-1:0] host_step;

  // Phases start anywhere in their period
  always_comb begin
    assume (core_step < CORE_PERIOD);
    assume (rec_step < REC_SLOW);
    assume (host_step < HOST_PERIOD);
  end

  always @(posedge global_clock) begin
    core_step <= core_step == CORE_PERIOD - 1 ? '0 : core_step + 1'b1;
    host_step <= host_step == HOST_PERIOD - 1 ? '0 : host_step + 1'b1;
    if (rec_step == REC_SLOW - 1 || (rec_step == REC_FAST - 1 && !rec_slow)) begin
      rec_step <= '0;
    end else begin
      rec_step <= rec_step + 1'b1;
    end
  end

  // Each clock rises halfway through its count
  assign core_clk = core_step >= CORE_PERIOD / 2;
  assign rec_clk  = rec_step >= REC_FAST / 2;
  assign host_clk = host_step >= HOST_PERIOD / 2;

  assign core_edge = core_step == CORE_PERIOD / 2 - 1;
  assign rec_edge  = rec_step == REC_FAST / 2 - 1;
  assign host_edge = host_step == HOST_PERIOD / 2 - 1;

endmodule
