// =============================================================================
// emt_log_writer.sv : fail records and summaries into two log banks
// =============================================================================

module emt_log_writer #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_force,
  input  logic        test_enable,
  input  logic        scan_mode,

  // fail records and record ends from the hit counter
  input  logic        fail_valid,
  input  logic [63:0] fail_record,
  input  logic        end_valid,
  input  logic        end_aborted,
  input  logic [15:0] end_record,
  input  logic [29:0] end_hits1,
  input  logic [29:0] end_hits2,
  input  logic [29:0] end_hits3,
  input  logic [15:0] end_judged,
  input  logic [13:0] end_slips,
  input  logic [15:0] end_beats_dropped,

  // drain
  output logic        drain_ready,
  output logic [8:0]  drain_count,
  input  logic        drain_read,
  input  logic [7:0]  drain_address,
  input  logic        drain_done,
  output logic [63:0] drain_data
);

  localparam int         POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int         FIELD_BITS   = 153;
  localparam logic [8:0] FULL         = 9'd252;
  localparam logic [1:0] SUMMARY      = 2'b10;

  logic log_clk;
  logic busy;

  // fail queue
  logic [63:0]             queue_word [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [POINTER_BITS:0]   queue_count;
  logic [POINTER_BITS:0]   queue_count_next;
  logic                    queue_push;
  logic                    queue_pop;

  // bank state
  logic            open_valid;
  logic            open_bank;
  logic [1:0]      closed;
  logic [1:0][8:0] bank_count;
  logic            pending_close;
  logic            drain_bank;

  logic            open_valid_next;
  logic            open_bank_next;
  logic [1:0]      closed_next;
  logic [1:0][8:0] bank_count_next;
  logic            pending_close_next;
  logic            drain_bank_next;

  // staged summary, waiting for the fail records ahead of it
  logic                  staged_valid;
  logic [POINTER_BITS:0] staged_position;
  logic [FIELD_BITS-1:0] staged_fields;
  logic [FIELD_BITS-1:0] end_fields;

  // summary register
  logic                  held_valid;
  logic [1:0]            held_word;
  logic [FIELD_BITS-1:0] held_fields;
  logic [15:0]           held_replaced;
  logic [29:0]           held_fails_dropped;
  logic                  held_aborted;
  logic [15:0]           held_record;
  logic [29:0]           held_hits1;
  logic [29:0]           held_hits2;
  logic [29:0]           held_hits3;
  logic [15:0]           held_judged;
  logic [13:0]           held_slips;
  logic [15:0]           held_beats_dropped;

  // own counts
  logic [29:0] fails_dropped;
  logic [29:0] fails_dropped_next;
  logic [29:0] fails_dropped_plus_one;
  logic [29:0] fails_dropped_plus_two;
  logic [15:0] replaced;
  logic [15:0] replaced_next;
  logic [15:0] replaced_plus_one;
  logic [15:0] replaced_plus_two;

  // per-cycle actions
  logic        staged_turn;
  logic        take_staged;
  logic        replace_staged;
  logic        replace_held;
  logic        write_summary;
  logic        summary_done;
  logic        process_fail;
  logic        write_fail;
  logic        drop_fail;
  logic        overflow;
  logic        write_now;
  logic [63:0] write_word;
  logic [63:0] summary_word;
  logic [8:0]  open_count;
  logic [8:0]  count_after;

  // bank write register, drives the macro pins
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  logic [1:0][63:0] bank_rdata;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign busy = fail_valid
              | end_valid
              | drain_done
              | (queue_count != '0)
              | staged_valid
              | (held_valid & open_valid)
              | write_valid;

  emt_clock_gate gate (
    .clk         (clk),
    .enable      (busy | gate_force),
    .test_enable (test_enable),
    .gated_clk   (log_clk)
  );

  // ---------------------------------------------------------------------------
  // Order of the write stream
  // ---------------------------------------------------------------------------

  // A record end is staged until the fail records ahead of it are written
  // or dropped. It then moves into the summary register, replacing a
  // summary that waits there for a bank, but never one being written. A
  // summary is written as four words in a row, and the fail records behind
  // it wait in the queue.
  assign staged_turn   = staged_valid & (staged_position == '0);
  assign take_staged   = staged_turn & ~(held_valid & open_valid);
  assign replace_held  = take_staged & held_valid;
  assign write_summary = held_valid & open_valid;
  assign summary_done  = write_summary & (held_word == 2'd3);

  assign process_fail = (queue_count != '0) & ~write_summary & ~staged_turn;
  assign write_fail   = process_fail & open_valid;
  assign drop_fail    = process_fail & ~open_valid;

  // A waiting summary written into a bank that opens inside a record holds
  // the queue for four cycles, while fail records may arrive every cycle
  // behind one already queued. The queue therefore holds up to five, and a
  // full queue still takes a record in a cycle that pops one. With that
  // depth and the unpacker's gap between records, neither loss below
  // occurs. Each loses a fail record or a summary and counts it.
  assign queue_pop      = process_fail;
  assign overflow       = fail_valid & (queue_count == QUEUE_DEPTH[POINTER_BITS:0]) & ~queue_pop;
  assign queue_push     = fail_valid & ~overflow;
  assign replace_staged = end_valid & staged_valid & ~take_staged;

  assign queue_count_next = queue_count + {{POINTER_BITS{1'b0}}, queue_push} - {{POINTER_BITS{1'b0}}, queue_pop};

  // ---------------------------------------------------------------------------
  // Own counts
  // ---------------------------------------------------------------------------

  // Sums are formed from the registers alone, so that only the selects
  // wait for this cycle's actions.
  assign fails_dropped_plus_one = fails_dropped + 30'd1;
  assign fails_dropped_plus_two = fails_dropped + 30'd2;
  assign replaced_plus_one      = replaced + 16'd1;
  assign replaced_plus_two      = replaced + 16'd2;

  always_comb begin
    case ({drop_fail, overflow})
      2'b00:   fails_dropped_next = fails_dropped;
      2'b11:   fails_dropped_next = fails_dropped_plus_two;
      default: fails_dropped_next = fails_dropped_plus_one;
    endcase
  end

  always_comb begin
    case ({replace_held, replace_staged})
      2'b00:   replaced_next = replaced;
      2'b11:   replaced_next = replaced_plus_two;
      default: replaced_next = replaced_plus_one;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Summary words
  // ---------------------------------------------------------------------------

  assign end_fields = {end_aborted, end_record, end_hits1, end_hits2, end_hits3, end_judged, end_slips, end_beats_dropped};

  assign {held_aborted, held_record, held_hits1, held_hits2, held_hits3, held_judged, held_slips, held_beats_dropped} = held_fields;

  always_comb begin
    case (held_word)
      2'd0:    summary_word = {SUMMARY, 2'd0, held_record, held_aborted, 11'd0, held_replaced, held_beats_dropped};
      2'd1:    summary_word = {SUMMARY, 2'd1, 30'd0, held_fails_dropped};
      2'd2:    summary_word = {SUMMARY, 2'd2, held_hits1, held_hits2};
      default: summary_word = {SUMMARY, 2'd3, held_hits3, held_slips, held_judged};
    endcase
  end

  assign write_now   = write_summary | write_fail;
  assign write_word  = write_summary ? summary_word : queue_word[queue_head];
  assign open_count  = bank_count[open_bank];
  assign count_after = open_count + 9'd1;

  // ---------------------------------------------------------------------------
  // Bank rules
  // ---------------------------------------------------------------------------

  always_comb begin
    logic close_open;
    logic other_empty;

    open_valid_next    = open_valid;
    open_bank_next     = open_bank;
    closed_next        = closed;
    bank_count_next    = bank_count;
    pending_close_next = pending_close;
    drain_bank_next    = drain_bank;
    close_open         = 1'b0;

    // a drained bank is empty
    if (drain_done) begin
      closed_next[drain_bank] = 1'b0;
      if (closed[~drain_bank]) begin
        drain_bank_next = ~drain_bank;
      end
    end

    other_empty = ~closed_next[~open_bank];

    // a full bank closes, a summary closes its bank or leaves a close pending
    if (write_now) begin
      bank_count_next[open_bank] = count_after;
      if (write_fail && count_after == FULL) begin
        close_open = 1'b1;
      end
      if (summary_done) begin
        if (count_after >= FULL || other_empty) begin
          close_open = 1'b1;
        end else begin
          pending_close_next = 1'b1;
        end
      end
    end

    // a pending close waits for the other bank to drain, and never splits a summary
    if (pending_close && open_valid && other_empty && !write_summary) begin
      close_open = 1'b1;
    end

    if (close_open) begin
      closed_next[open_bank] = 1'b1;
      open_valid_next        = 1'b0;
      pending_close_next     = 1'b0;
      if (!closed_next[~open_bank]) begin
        drain_bank_next = open_bank;
      end
    end

    // an empty bank opens when none is open
    if (!open_valid_next) begin
      if (!closed_next[0]) begin
        open_valid_next    = 1'b1;
        open_bank_next     = 1'b0;
        bank_count_next[0] = '0;
      end else if (!closed_next[1]) begin
        open_valid_next    = 1'b1;
        open_bank_next     = 1'b1;
        bank_count_next[1] = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank state and own counts
  // ---------------------------------------------------------------------------

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      open_valid    <= 1'b1;
      open_bank     <= 1'b0;
      closed        <= '0;
      bank_count    <= '0;
      pending_close <= 1'b0;
      drain_bank    <= 1'b0;
      fails_dropped <= '0;
      replaced      <= '0;
    end else begin
      open_valid    <= open_valid_next;
      open_bank     <= open_bank_next;
      closed        <= closed_next;
      bank_count    <= bank_count_next;
      pending_close <= pending_close_next;
      drain_bank    <= drain_bank_next;
      fails_dropped <= fails_dropped_next;
      replaced      <= replaced_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Fail queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_word[entry] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue_word[queue_tail] <= fail_record;
        queue_tail             <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Staged summary
  // ---------------------------------------------------------------------------

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      staged_valid    <= 1'b0;
      staged_position <= '0;
      staged_fields   <= '0;
    end else if (end_valid) begin
      staged_valid    <= 1'b1;
      staged_position <= queue_count_next;
      staged_fields   <= end_fields;
    end else if (take_staged) begin
      staged_valid <= 1'b0;
    end else if (staged_valid && queue_pop) begin
      staged_position <= staged_position - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Summary register
  // ---------------------------------------------------------------------------

  // The own counts are taken when the summary enters the register, after
  // every fail record ahead of it has been written or dropped.
  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      held_valid         <= 1'b0;
      held_word          <= '0;
      held_fields        <= '0;
      held_replaced      <= '0;
      held_fails_dropped <= '0;
    end else if (take_staged) begin
      held_valid         <= 1'b1;
      held_word          <= '0;
      held_fields        <= staged_fields;
      held_replaced      <= replaced_next;
      held_fails_dropped <= fails_dropped_next;
    end else if (write_summary) begin
      held_word <= held_word + 2'd1;
      if (summary_done) begin
        held_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_bank    <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid <= write_now;
      if (write_now) begin
        write_bank    <= open_bank;
        write_address <= open_count[7:0];
        write_data    <= write_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // The drain reads only a closed bank, and waits one cycle after a close
  // for the last word still in the write register.
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid & (write_bank == bank[0]);
    assign bank_read  = drain_read & (drain_bank == bank[0]);

    emt_log_ram ram (
      .clk   (clk),
      .ce    ((bank_write | bank_read) & ~scan_mode),
      .we    (bank_write & ~scan_mode),
      .addr  (bank_write ? write_address : drain_address),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Drain side
  // ---------------------------------------------------------------------------

  assign drain_ready = closed[drain_bank] & ~(write_valid & (write_bank == drain_bank));
  assign drain_count = bank_count[drain_bank];
  assign drain_data  = bank_rdata[drain_bank];

endmodule
