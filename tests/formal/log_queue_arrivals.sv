// =============================================================================
// log_queue_arrivals.sv : spacing rule for fail records and record ends
// =============================================================================

// Out of the core logic reset, a fail record never shares a cycle with a
// record end, and neither a fail record nor another record end arrives in
// the GAP cycles after a record end. END_GAP can shorten the second part
// for record ends alone. The
// producer proof asserts the rule and the log writer proof assumes it, from
// this one source. The log writer ignores both inputs while in reset, so
// those cycles are left out. A core reset does not end the quiet time, so
// the count has no reset of its own.
//
// GAP is 15 because a record end reaches the log writer one cycle after the
// record's last fail record, and the next record's first half follows the
// last half by 17 cycles. The producer proof fails at 16.
module log_queue_arrivals #(
  parameter bit ASSUME = 1'b0,
  parameter int GAP     = 15,
  parameter int END_GAP = GAP
) (
  input  logic clk,
  input  logic rst_n,
  input  logic fail_valid,
  input  logic end_valid
);

  logic [4:0] quiet     = '0;
  logic [4:0] end_quiet = '0;

  always_ff @(posedge clk) begin
    if (rst_n && end_valid) begin
      quiet <= 5'(GAP);
    end else if (quiet != '0) begin
      quiet <= quiet - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && end_valid) begin
      end_quiet <= 5'(END_GAP);
    end else if (end_quiet != '0) begin
      end_quiet <= end_quiet - 5'd1;
    end
  end

  if (ASSUME) begin : assumed
    always @(posedge clk) begin
      if (rst_n) begin
        assume (!(fail_valid && end_valid));
        assume (!(fail_valid && quiet != '0));
        assume (!(end_valid && end_quiet != '0));
      end
    end
  end else begin : asserted
    always @(posedge clk) begin
      if (rst_n) begin
        fail_apart_from_end : assert (!(fail_valid && end_valid));
        fail_after_gap      : assert (!(fail_valid && quiet != '0));
        end_after_gap       : assert (!(end_valid && end_quiet != '0));
      end
    end
  end

endmodule
