// =============================================================================
// emt_unpack.sv : FIFO read, packet decode, halves and records
// =============================================================================

module emt_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stop,
  input  logic         record_reset,

  // sample FIFO, read enable in C0 and data in C1
  input  logic         fifo_ready,
  output logic         fifo_read,
  input  logic [183:0] fifo_data,

  input  logic         pipe_busy,

  // half bus
  output logic         half_valid,
  output logic         half_first,
  output logic         half_last,
  output logic         half_abort,
  output logic [23:0]  half_index,
  output logic [79:0]  half_samples,
  output logic         beat_dropped,

  // configuration write bus
  output logic         config_write,
  output logic [1:0]   config_register,
  output logic [39:0]  config_data,

  // mask row write
  output logic         mask_wr_en,
  output logic [7:0]   mask_wr_addr,
  output logic [127:0] mask_wr_data
);

  localparam logic [1:0] SAMPLE = 2'b01;
  localparam logic [1:0] CONFIG = 2'b10;

  logic        beat_valid;
  logic        beat_second;
  logic        in_record;
  logic        end_wait;
  logic [23:0] next_index;

  logic [1:0]  beat_type;
  logic        beat_last;
  logic [15:0] beat_address;
  logic        is_sample;
  logic        is_config;
  logic        is_mask;
  logic        is_register;
  logic        start_blocked;
  logic        wait_clear;

  logic        emit_first_half;
  logic        emit_second_half;
  logic        emit_abort;
  logic        advance;
  logic        retire;
  logic        load_mask;
  logic        load_register;
  logic        apply_config;
  logic        drop;
  logic        record_end;
  logic        record_start;
  logic [23:0] half_number;

  // ---------------------------------------------------------------------------
  // Decode of the beat in C1
  // ---------------------------------------------------------------------------

  assign beat_type    = fifo_data[183:182];
  assign beat_last    = fifo_data[181];
  assign beat_address = fifo_data[175:160];

  assign is_sample   = beat_type == SAMPLE;
  assign is_config   = beat_type == CONFIG;
  assign is_mask     = beat_address[15:8] == 8'h01;
  assign is_register = beat_address[15:2] == 14'd0;

  // The first beat after a record end, of either type, waits until the core
  // chain and the half bus register are empty. New settings then never meet
  // the old record's tail, and the summary is written before the next
  // record's first fail record can arrive.
  assign wait_clear    = ~pipe_busy & ~half_valid & ~half_last;
  assign start_blocked = ~in_record & end_wait & ~wait_clear;

  // ---------------------------------------------------------------------------
  // C1 actions
  // ---------------------------------------------------------------------------

  always_comb begin
    emit_first_half  = 1'b0;
    emit_second_half = 1'b0;
    emit_abort       = 1'b0;
    advance          = 1'b0;
    retire           = 1'b0;
    load_mask        = 1'b0;
    load_register    = 1'b0;
    apply_config     = 1'b0;
    drop             = 1'b0;

    // A record-side reset lets a sample beat whose first half is out emit
    // its second half, and ends the record in a later cycle. A beat never
    // reaches the half bus split.
    if (record_reset && !(beat_valid && is_sample && beat_second)) begin
      emit_abort = in_record;
    end else if (beat_valid) begin
      if (is_sample) begin
        if (beat_second) begin
          emit_second_half = 1'b1;
          retire           = 1'b1;
        end else if (!start_blocked) begin
          emit_first_half = 1'b1;
          advance         = 1'b1;
        end
      end else if (is_config) begin
        if (in_record) begin
          emit_abort = 1'b1;
        end else if (beat_second) begin
          retire = 1'b1;
        end else if (!end_wait || wait_clear) begin
          apply_config = 1'b1;
          if (is_mask) begin
            load_mask = 1'b1;
            advance   = 1'b1;
          end else begin
            load_register = is_register;
            retire        = 1'b1;
          end
        end
      end else begin
        drop   = 1'b1;
        retire = 1'b1;
      end
    end
  end

  assign record_end   = emit_abort | (emit_second_half & beat_last);
  assign record_start = emit_first_half & ~in_record;
  assign half_number  = record_start ? 24'd0 : next_index;

  // ---------------------------------------------------------------------------
  // C0 read
  // ---------------------------------------------------------------------------

  // Issued in the last cycle of the beat in C1, so that sample beats follow
  // each other with no bubble. The macro holds its read data while ren_in
  // is low, which keeps the beat in C1 for its second cycle.
  assign fifo_read = fifo_ready & ~stop & ~record_reset & (~beat_valid | retire);

  // ---------------------------------------------------------------------------
  // Beat and record state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_second <= 1'b0;
      in_record   <= 1'b0;
      end_wait    <= 1'b0;
      next_index  <= '0;
    end else begin
      if (record_reset) begin
        beat_valid <= 1'b0;
      end else if (fifo_read) begin
        beat_valid <= 1'b1;
      end else if (retire) begin
        beat_valid <= 1'b0;
      end

      if (record_reset || retire) begin
        beat_second <= 1'b0;
      end else if (advance) begin
        beat_second <= 1'b1;
      end

      if (record_end) begin
        in_record <= 1'b0;
      end else if (emit_first_half) begin
        in_record <= 1'b1;
      end

      if (record_end) begin
        end_wait <= 1'b1;
      end else if (apply_config || emit_first_half) begin
        end_wait <= 1'b0;
      end

      if (emit_first_half || emit_second_half) begin
        next_index <= record_start ? 24'd1 : next_index + 24'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Half bus register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid   <= 1'b0;
      half_first   <= 1'b0;
      half_last    <= 1'b0;
      half_abort   <= 1'b0;
      half_index   <= '0;
      half_samples <= '0;
      beat_dropped <= 1'b0;
    end else begin
      half_valid   <= emit_first_half | emit_second_half;
      half_first   <= record_start;
      half_last    <= record_end;
      half_abort   <= emit_abort;
      beat_dropped <= drop;
      if (emit_first_half || emit_second_half) begin
        half_index   <= half_number;
        half_samples <= beat_second ? fifo_data[159:80] : fifo_data[79:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration write bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_write    <= 1'b0;
      config_register <= '0;
      config_data     <= '0;
    end else begin
      config_write <= load_register;
      if (load_register) begin
        config_register <= beat_address[1:0];
        config_data     <= fifo_data[39:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mask row write
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_wr_en <= 1'b0;
    end else begin
      mask_wr_en <= load_mask;
    end
  end

  // The row registers skip their reset on a write edge, so that a core
  // reset cannot change the data under the macros while they write it.
  always_ff @(posedge clk) begin
    if (!rst_n && !mask_wr_en) begin
      mask_wr_addr <= '0;
      mask_wr_data <= '0;
    end else if (load_mask) begin
      mask_wr_addr <= beat_address[7:0];
      mask_wr_data <= fifo_data[127:0];
    end
  end

  // Proof for the hold multicycle on the mask macros' wd_in pins. The row
  // registers change only on a load or a reset, and neither may fall on an
  // edge where mask_wr_en is high.
  always @(posedge clk) begin
    mask_data_held : assert (!(mask_wr_en && load_mask));
  end

endmodule
