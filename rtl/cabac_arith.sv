// ============================================================================
// cabac_arith.sv  CABAC binary arithmetic coder with renormalization
// ============================================================================

module cabac_arith (
  input  logic        clk,
  input  logic        rst,

  input  logic        bin_take,
  output logic        bin_room,

  input  logic        coder_valid,
  input  logic [1:0]  coder_type,
  input  logic        coder_val,
  input  logic        coder_first,
  input  logic        coder_lps,
  input  logic [31:0] coder_lps_row,

  output logic        ab_valid,
  output logic [31:0] ab_bits,
  output logic [5:0]  ab_len,
  output logic        ab_end,
  input  logic        ab_ready,

  output logic        busy,
  output logic        err
);

  localparam logic [1:0] REGULAR   = 2'd0;
  localparam logic [1:0] BYPASS    = 2'd1;
  localparam logic [1:0] TERMINATE = 2'd2;

  localparam logic [1:0] MODE_SHIFT  = 2'd0;
  localparam logic [1:0] MODE_BYPASS = 2'd1;
  localparam logic [1:0] MODE_FLUSH  = 2'd2;

  localparam int RUN_BITS    = 16;
  localparam int QUEUE_DEPTH = 8;
  localparam int CHUNK       = 22;

  // --------------------------------------------------------------------------
  // Range update
  // --------------------------------------------------------------------------

  logic [8:0]  code_range;
  logic        slice_open;
  logic [8:0]  range_in;
  logic [7:0]  lps_range;
  logic [8:0]  mps_range;
  logic [8:0]  terminate_range;
  logic [2:0]  lps_zeros;
  logic        terminate_flush;
  logic [8:0]  range_next;
  logic [1:0]  mode_next;
  logic [8:0]  addend_next;
  logic [3:0]  shift_next;

  logic        low_valid;
  logic [1:0]  low_mode;
  logic        low_first;
  logic [8:0]  low_addend;
  logic [3:0]  low_shift;

  assign range_in   = coder_first ? 9'd510 : code_range;
  assign lps_range  = coder_lps_row[8*range_in[7:6] +: 8];
  assign mps_range  = range_in - {1'b0, lps_range};
  assign terminate_range = range_in - 9'd2;

  // Leading zeros of the 8-bit LPS range
  always_comb begin
    casez (lps_range)
      8'b1???????: lps_zeros = 3'd0;
      8'b01??????: lps_zeros = 3'd1;
      8'b001?????: lps_zeros = 3'd2;
      8'b0001????: lps_zeros = 3'd3;
      8'b00001???: lps_zeros = 3'd4;
      8'b000001??: lps_zeros = 3'd5;
      8'b0000001?: lps_zeros = 3'd6;
      default:     lps_zeros = 3'd7;
    endcase
  end

  assign terminate_flush = coder_type == TERMINATE && coder_val;

  // New range, low addend and shift by bin type
  always_comb begin
    range_next  = range_in;
    mode_next   = MODE_SHIFT;
    addend_next = 9'd0;
    shift_next  = 4'd0;
    case (coder_type)
      REGULAR: begin
        if (coder_lps) begin
          range_next  = {lps_range, 1'b0} << lps_zeros;
          addend_next = mps_range;
          shift_next  = {1'b0, lps_zeros} + 4'd1;
        end
        else begin
          range_next = mps_range[8] ? mps_range : {mps_range[7:0], 1'b0};
          shift_next = {3'd0, ~mps_range[8]};
        end
      end
      BYPASS: begin
        mode_next   = MODE_BYPASS;
        addend_next = coder_val ? range_in : 9'd0;
      end
      default: begin
        if (terminate_flush) begin
          mode_next   = MODE_FLUSH;
          addend_next = terminate_range;
        end
        else begin
          range_next = terminate_range[8] ? terminate_range : {terminate_range[7:0], 1'b0};
          shift_next = {3'd0, ~terminate_range[8]};
        end
      end
    endcase
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid  <= 1'b0;
      slice_open <= 1'b0;
    end
    else begin
      low_valid <= coder_valid;
      if (coder_valid) begin
        slice_open <= !terminate_flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coder_valid) begin
      code_range <= range_next;
    end
    low_mode   <= mode_next;
    low_first  <= coder_first;
    low_addend <= addend_next;
    low_shift  <= shift_next;
  end

  // --------------------------------------------------------------------------
  // Low update
  // --------------------------------------------------------------------------
  // codILow is kept as a 9-bit window. A carry out of the window goes to the
  // digits already shifted out, which the next stage holds unresolved.

  logic [8:0]  code_low;
  logic [8:0]  low_in;
  logic [10:0] low_sum;
  logic [8:0]  low_next;
  logic        carry;
  logic [8:0]  digits;
  logic [3:0]  digit_count;

  logic        digits_valid;
  logic        digits_first;
  logic        digits_flush;
  logic        digits_carry;
  logic [8:0]  digits_value;
  logic [3:0]  digits_count;

  assign low_in  = low_first ? 9'd0 : code_low;
  assign low_sum = (low_mode == MODE_BYPASS) ? {1'b0, low_in, 1'b0} + {2'b00, low_addend}
                                             : {2'b00, low_in} + {2'b00, low_addend};

  // Digits leave the window left-aligned, first digit in bit 8
  always_comb begin
    case (low_mode)
      MODE_BYPASS: begin
        carry       = low_sum[10];
        digits      = {low_sum[9], 8'd0};
        digit_count = 4'd1;
      end
      MODE_FLUSH: begin
        carry       = low_sum[9];
        digits      = {low_sum[8:1], 1'b1};
        digit_count = 4'd9;
      end
      default: begin
        carry       = low_sum[9];
        digits      = low_sum[8:0];
        digit_count = low_shift;
      end
    endcase
  end

  assign low_next = (low_mode == MODE_BYPASS) ? low_sum[8:0] : low_sum[8:0] << low_shift;

  // Stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      digits_valid <= 1'b0;
    end
    else begin
      digits_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (low_valid) begin
      code_low <= low_next;
    end
    digits_first <= low_first;
    digits_flush <= low_mode == MODE_FLUSH;
    digits_carry <= carry;
    digits_value <= digits;
    digits_count <= digit_count;
  end

  // --------------------------------------------------------------------------
  // Carry resolution
  // --------------------------------------------------------------------------
  // The unresolved end of the output is a lead digit followed by a run of
  // ones. A carry turns it into a one followed by zeros, which is the
  // bitsOutstanding rule of clause 9.3.4.2 seen from the other side. The lead
  // of the first run is the bit that firstBitFlag drops.

  logic                pending_lead;
  logic [RUN_BITS-1:0] pending_ones;
  logic                pending_hidden;

  logic                lead_in;
  logic [RUN_BITS-1:0] ones_in;
  logic                hidden_in;
  logic [8:0]          digit_mask;
  logic [8:0]          zero_digits;
  logic                has_zero;
  logic [3:0]          tail_length;
  logic [RUN_BITS:0]   ones_grown;
  logic                ones_zero;
  logic                ones_one;
  logic                run_overflow;
  logic                segment_write;
  logic                segment_empty;
  logic [RUN_BITS-1:0] segment_run;
  logic                segment_run_zero;
  logic [3:0]          segment_tail_length;

  // Unresolved run, cleared by the first bin of a slice
  assign lead_in   = digits_first ? 1'b0 : pending_lead;
  assign ones_in   = digits_first ? '0 : pending_ones;
  assign hidden_in = digits_first | pending_hidden;

  // Last zero digit
  assign digit_mask  = ~(9'h1ff >> digits_count);
  assign zero_digits = ~digits_value & digit_mask;
  assign has_zero    = |zero_digits;

  // Digits ahead of the last zero digit are final
  always_comb begin
    casez (zero_digits)
      9'b????????1: tail_length = 4'd8;
      9'b???????10: tail_length = 4'd7;
      9'b??????100: tail_length = 4'd6;
      9'b?????1000: tail_length = 4'd5;
      9'b????10000: tail_length = 4'd4;
      9'b???100000: tail_length = 4'd3;
      9'b??1000000: tail_length = 4'd2;
      9'b?10000000: tail_length = 4'd1;
      default:      tail_length = 4'd0;
    endcase
  end

  // Run growth
  assign ones_grown   = {1'b0, ones_in} + {{(RUN_BITS-3){1'b0}}, digits_count};
  assign ones_zero    = ones_in == '0;
  assign ones_one     = ones_in == RUN_BITS'(1);
  assign run_overflow = !digits_flush & !has_zero & !digits_carry & ones_grown[RUN_BITS];

  // A segment is the resolved lead, its run and the final digits after it
  // Skip a segment that holds nothing but the hidden first bit
  assign segment_run         = (digits_flush | has_zero) ? ones_in : ones_in - 1'b1;
  assign segment_run_zero    = (digits_flush | has_zero) ? ones_zero : ones_one;
  assign segment_tail_length = digits_flush ? 4'd9 : has_zero ? tail_length : 4'd0;
  assign segment_empty       = hidden_in & segment_run_zero & (segment_tail_length == 4'd0);
  assign segment_write       = digits_valid & (digits_flush | has_zero | (digits_carry & !ones_zero)) & !segment_empty;

  // New unresolved run
  always_ff @(posedge clk) begin
    if (digits_valid) begin
      if (has_zero) begin
        pending_lead   <= 1'b0;
        pending_ones   <= {{(RUN_BITS-4){1'b0}}, digits_count - tail_length - 4'd1};
        pending_hidden <= 1'b0;
      end
      else if (digits_carry) begin
        pending_lead   <= ones_zero;
        pending_ones   <= {{(RUN_BITS-4){1'b0}}, digits_count};
        pending_hidden <= hidden_in & ones_zero;
      end
      else begin
        pending_lead   <= lead_in;
        pending_ones   <= ones_grown[RUN_BITS-1:0];
        pending_hidden <= hidden_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Segment queue
  // --------------------------------------------------------------------------
  // Bins are admitted only while every bin in flight and every queued
  // segment has a place, so the coder never stalls after the input.

  localparam int ENTRY_BITS = 1 + 1 + 1 + RUN_BITS + 4 + 9 + 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [ENTRY_BITS-1:0]   queue_entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [POINTER_BITS:0]   queue_count;
  logic [POINTER_BITS:0]   reserved;
  logic [POINTER_BITS:0]   reserved_next;
  logic                    queue_pop;
  logic                    release_idle;
  logic [ENTRY_BITS-1:0]   head;
  logic                    head_lead_on;
  logic                    head_lead;
  logic                    head_run_bit;
  logic [RUN_BITS-1:0]     head_run;
  logic [3:0]              head_tail;
  logic [8:0]              head_digits;
  logic                    head_last;

  // The slot at the write pointer is free whenever a bin is in the carry
  // stage, since that bin holds a place. It is written before the segment is
  // known, to keep the late write decision off the enables of 33 flops.
  always_ff @(posedge clk) begin
    if (digits_valid) begin
      queue_entry[queue_write] <= {!hidden_in, lead_in | digits_carry, !digits_carry, segment_run,
                                   segment_tail_length, digits_value, digits_flush};
    end
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end
    else begin
      if (segment_write) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + {{POINTER_BITS{1'b0}}, segment_write} - {{POINTER_BITS{1'b0}}, queue_pop};
    end
  end

  assign head = queue_entry[queue_read];
  assign {head_lead_on, head_lead, head_run_bit, head_run, head_tail, head_digits, head_last} = head;

  // Input credit
  assign release_idle  = digits_valid & !segment_write;
  assign reserved_next = reserved + {{POINTER_BITS{1'b0}}, bin_take}
                                  - {{POINTER_BITS{1'b0}}, release_idle}
                                  - {{POINTER_BITS{1'b0}}, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      bin_room <= 1'b0;
    end
    else begin
      reserved <= reserved_next;
      bin_room <= reserved_next < (POINTER_BITS+1)'(QUEUE_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Bit output
  // --------------------------------------------------------------------------
  // A segment too long for one beat sends its run first, CHUNK bits a beat.
  // Such a segment holds at least CHUNK + 1 run bits (32 less the lead and
  // nine tail bits), so a chunk needs no length compare.

  logic                segment_valid;
  logic                segment_lead_on;
  logic                segment_lead;
  logic                segment_run_bit;
  logic [RUN_BITS-1:0] segment_left;
  logic [3:0]          segment_tail;
  logic [8:0]          segment_digits;
  logic                segment_last;
  logic                segment_fits;

  logic                output_free;
  logic                fire;
  logic                segment_done;
  logic                head_fits;
  logic [RUN_BITS-1:0] left_after_chunk;
  logic                fits_after_chunk;
  logic [5:0]          beat_run;
  logic [3:0]          beat_tail;
  logic [31:0]         run_ones;
  logic [31:0]         lead_one;
  logic [31:0]         prefix;
  logic [8:0]          tail_right;
  logic [31:0]         beat_bits;
  logic [5:0]          beat_length;

  // Segment register
  assign output_free  = !ab_valid | ab_ready;
  assign fire         = segment_valid & output_free;
  assign segment_done = fire & segment_fits;
  assign queue_pop    = (queue_count != '0) & (!segment_valid | segment_done);

  assign head_fits = (head_run[RUN_BITS-1:6] == '0)
                   & ({1'b0, head_run[5:0]} + {3'd0, head_tail} + {6'd0, head_lead_on} <= 7'd32);

  assign left_after_chunk = segment_left - RUN_BITS'(CHUNK);
  assign fits_after_chunk = (left_after_chunk[RUN_BITS-1:6] == '0)
                          & ({1'b0, left_after_chunk[5:0]} + {3'd0, segment_tail} <= 7'd32);

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_valid <= 1'b0;
    end
    else if (queue_pop) begin
      segment_valid <= 1'b1;
    end
    else if (segment_done) begin
      segment_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      segment_lead_on <= head_lead_on;
      segment_lead    <= head_lead;
      segment_run_bit <= head_run_bit;
      segment_left    <= head_run;
      segment_tail    <= head_tail;
      segment_digits  <= head_digits;
      segment_last    <= head_last;
      segment_fits    <= head_fits;
    end
    else if (fire) begin
      segment_lead_on <= 1'b0;
      segment_left    <= left_after_chunk;
      segment_fits    <= fits_after_chunk;
    end
  end

  // Beat assembly
  assign beat_run  = segment_fits ? segment_left[5:0] : 6'(CHUNK);
  assign beat_tail = segment_fits ? segment_tail : 4'd0;

  assign run_ones = segment_run_bit ? ~(32'hffff_ffff << beat_run) : 32'd0;
  assign lead_one = {31'd0, segment_lead_on & segment_lead} << beat_run;
  assign prefix   = run_ones | lead_one;

  assign tail_right  = segment_digits >> (4'd9 - beat_tail);
  assign beat_bits   = (prefix << beat_tail) | {23'd0, tail_right};
  assign beat_length = beat_run + {2'd0, beat_tail} + {5'd0, segment_lead_on};

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ab_valid <= 1'b0;
    end
    else if (output_free) begin
      ab_valid <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      ab_bits <= beat_bits;
      ab_len  <= beat_length;
      ab_end  <= segment_fits & segment_last;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      err <= 1'b0;
    end
    else begin
      err <= (coder_valid & !coder_first & !slice_open) | (digits_valid & run_overflow);
    end
  end

  assign busy = low_valid | digits_valid | (queue_count != '0) | segment_valid | ab_valid;

endmodule
