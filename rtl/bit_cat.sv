// ============================================================================
// bit_cat.sv  Concatenation of codeword pairs into 64-bit chunks
// ============================================================================

module bit_cat #(
  parameter int VLC_ENGINES = 3
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [VLC_ENGINES-1:0]        pair_valid,
  input  logic [VLC_ENGINES*45-1:0]     pair_data,
  input  logic [VLC_ENGINES*6-1:0]      pair_length,
  input  logic [VLC_ENGINES-1:0]        pair_error,
  input  logic [2:0]                    cmd,
  output logic                          advance,

  input  logic                          ab_valid,
  input  logic [31:0]                   ab_bits,
  input  logic [5:0]                    ab_len,
  input  logic                          ab_end,
  output logic                          ab_ready,

  output logic                          chunk_valid,
  output logic [63:0]                   chunk_data,
  output logic [6:0]                    chunk_length,
  output logic                          chunk_last,
  input  logic                          chunk_ready,

  input  logic                          ctl_clear,
  input  logic                          upstream_busy,
  output logic                          busy,
  output logic                          err
);

  localparam int PAIR_BITS     = 45;
  localparam int GROUP_BITS    = VLC_ENGINES * PAIR_BITS;
  localparam int HELD_BITS     = GROUP_BITS - 1;
  localparam int COMBINED_BITS = GROUP_BITS + 63;

  localparam logic [2:0] CMD_RECORDS    = 3'd0;
  localparam logic [2:0] CMD_ALIGN1     = 3'd1;
  localparam logic [2:0] CMD_CABAC      = 3'd2;
  localparam logic [2:0] CMD_END_STOP   = 3'd3;
  localparam logic [2:0] CMD_END_NOSTOP = 3'd4;

  // ==========================================================================
  // Three-way concatenation of the lanes' codeword pairs
  // ==========================================================================

  // Each engine has joined its VLC and FLC parts, so one level of shifters
  // places every lane behind the lanes before it.
  logic [PAIR_BITS-1:0]  lane_data   [VLC_ENGINES];
  logic [5:0]            lane_length [VLC_ENGINES];
  logic [7:0]            lane_offset [VLC_ENGINES];
  logic [GROUP_BITS-1:0] joined_data;
  logic [7:0]            joined_length;
  logic                  slot_valid;

  for (genvar lane = 0; lane < VLC_ENGINES; lane++) begin : g_lane
    assign lane_data[lane]   = pair_data[PAIR_BITS*lane +: PAIR_BITS];
    assign lane_length[lane] = pair_length[6*lane +: 6];
  end

  always_comb begin
    lane_offset[0] = 8'd0;
    for (int lane = 1; lane < VLC_ENGINES; lane++) begin
      lane_offset[lane] = lane_offset[lane-1] + 8'(lane_length[lane-1]);
    end
    joined_length = lane_offset[VLC_ENGINES-1] + 8'(lane_length[VLC_ENGINES-1]);
  end

  always_comb begin
    joined_data = {lane_data[0], {(GROUP_BITS-PAIR_BITS){1'b0}}};
    for (int lane = 1; lane < VLC_ENGINES; lane++) begin
      joined_data = joined_data | ({lane_data[lane], {(GROUP_BITS-PAIR_BITS){1'b0}}} >> lane_offset[lane]);
    end
  end

  assign slot_valid = |pair_valid || cmd != CMD_RECORDS;

  // ==========================================================================
  // Group register and skid: lanes, padding or arithmetic coder chunk
  // ==========================================================================

  // A second group register catches the slot that arrives while the first
  // one waits, so that advance depends on flops alone and not on the chunk
  // handshake behind it.
  logic                  group_valid;
  logic [GROUP_BITS-1:0] group_data;
  logic [7:0]            group_length;
  logic                  group_last;
  logic                  group_free;
  logic                  skid_valid;
  logic [GROUP_BITS-1:0] skid_data;
  logic [7:0]            skid_length;
  logic                  skid_last;
  logic                  accept;

  logic                  cabac_mode;
  logic [2:0]            byte_position;
  logic                  slice_has_bits;

  logic                  take_ab;
  logic                  take_slot;
  logic [2:0]            pad_length;
  logic [31:0]           ab_left;

  logic                  load_valid;
  logic [GROUP_BITS-1:0] load_data;
  logic [7:0]            load_length;
  logic                  load_last;
  logic                  enter_cabac;
  logic                  command_error;
  logic                  empty_slice;

  assign advance    = !skid_valid && !cabac_mode;
  assign ab_ready   = !skid_valid && cabac_mode;
  assign take_ab    = ab_ready && ab_valid;
  assign take_slot  = advance && slot_valid;
  assign group_free = !group_valid || accept;

  assign pad_length = 3'd0 - byte_position;
  assign ab_left    = 32'({ab_bits, 32'b0} >> ab_len);

  always_comb begin
    load_valid    = 1'b0;
    load_data     = '0;
    load_length   = 8'd0;
    load_last     = 1'b0;
    enter_cabac   = 1'b0;
    command_error = 1'b0;
    if (take_ab) begin
      load_valid  = 1'b1;
      load_data   = {ab_left, {(GROUP_BITS-32){1'b0}}};
      load_length = 8'(ab_len);
    end else if (take_slot) begin
      case (cmd)
        CMD_RECORDS: begin
          load_valid  = 1'b1;
          load_data   = joined_data;
          load_length = joined_length;
        end
        CMD_ALIGN1: begin
          load_valid  = 1'b1;
          load_data   = {~(8'hFF >> pad_length), {(GROUP_BITS-8){1'b0}}};
          load_length = 8'(pad_length);
        end
        CMD_CABAC: begin
          enter_cabac = 1'b1;
        end
        CMD_END_STOP: begin
          load_valid  = 1'b1;
          load_data   = {1'b1, {(GROUP_BITS-1){1'b0}}};
          load_length = (pad_length == 3'd0) ? 8'd8 : 8'(pad_length);
          load_last   = 1'b1;
        end
        CMD_END_NOSTOP: begin
          load_valid  = 1'b1;
          load_length = 8'(pad_length);
          load_last   = 1'b1;
        end
        default: begin
          command_error = 1'b1;
        end
      endcase
    end
  end

  assign empty_slice = load_last && load_length == 8'd0 && !slice_has_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid    <= 1'b0;
      skid_valid     <= 1'b0;
      cabac_mode     <= 1'b0;
      byte_position  <= 3'd0;
      slice_has_bits <= 1'b0;
    end else begin
      if (group_free) begin
        group_valid <= skid_valid || load_valid;
        skid_valid  <= 1'b0;
      end else if (load_valid) begin
        skid_valid  <= 1'b1;
      end
      if (enter_cabac) begin
        cabac_mode <= 1'b1;
      end else if (take_ab && ab_end) begin
        cabac_mode <= 1'b0;
      end
      if (load_valid) begin
        byte_position  <= byte_position + load_length[2:0];
        slice_has_bits <= !load_last && (slice_has_bits || load_length != 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_free) begin
      group_data   <= skid_valid ? skid_data : load_data;
      group_length <= skid_valid ? skid_length : load_length;
      group_last   <= skid_valid ? skid_last : load_last;
    end
    if (!skid_valid) begin
      skid_data   <= load_data;
      skid_length <= load_length;
      skid_last   <= load_last;
    end
  end

  // ==========================================================================
  // Held bits and the next group, at most 64 bits a chunk
  // ==========================================================================

  logic [HELD_BITS-1:0]     held;
  logic [7:0]               held_length;
  logic                     pending_last;
  logic                     chunk_free;
  logic                     drain;
  logic [7:0]               total;
  logic                     total_full;
  logic                     total_over;
  logic [COMBINED_BITS-1:0] source;
  logic [COMBINED_BITS-1:0] shifted;
  logic [COMBINED_BITS-1:0] combined;

  assign chunk_free = !chunk_valid || chunk_ready;
  assign drain      = held_length[7:6] != 2'd0 || pending_last;
  assign accept     = chunk_free && !drain && group_valid;
  assign total      = 8'(held_length[5:0]) + group_length;
  assign total_full = total >= 8'd64;
  assign total_over = total > 8'd64;

  // Group behind the held bits, by eight-bit steps and then by single bits
  logic [7:0]               coarse_select;
  logic [7:0]               fine_select;
  logic [COMBINED_BITS+6:0] coarse;

  assign source        = {group_data, 63'b0};
  assign coarse_select = 8'b1 << held_length[5:3];
  assign fine_select   = 8'b1 << held_length[2:0];

  always_comb begin
    for (int position = 0; position < COMBINED_BITS + 7; position++) begin
      coarse[position] = 1'b0;
      for (int step = 0; step < 8; step++) begin
        if (position + 8 * step < COMBINED_BITS) begin
          coarse[position] = coarse[position] | (coarse_select[step] & source[position + 8 * step]);
        end
      end
    end
    for (int position = 0; position < COMBINED_BITS; position++) begin
      shifted[position] = 1'b0;
      for (int step = 0; step < 8; step++) begin
        shifted[position] = shifted[position] | (fine_select[step] & coarse[position + step]);
      end
    end
  end

  assign combined = {held, 64'b0} | shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_length  <= 8'd0;
      pending_last <= 1'b0;
      chunk_valid  <= 1'b0;
    end else begin
      if (accept) begin
        held_length  <= total_full ? total - 8'd64 : 8'd0;
        pending_last <= group_last && total_over;
      end else if (chunk_free && drain) begin
        held_length  <= held_length[7:6] != 2'd0 ? held_length - 8'd64 : 8'd0;
        pending_last <= pending_last && held_length > 8'd64;
      end
      if (chunk_free) begin
        chunk_valid <= accept ? total != 8'd0 || group_last : drain;
      end
    end
  end

  // Bits behind the held length must be zero, because the next group is
  // merged into them with an OR, so the held bits take the reset too.
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else if (accept) begin
      held <= combined[HELD_BITS-1:0];
    end else if (chunk_free && drain) begin
      held <= {held[HELD_BITS-65:0], 64'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_free) begin
      if (accept) begin
        chunk_data   <= combined[COMBINED_BITS-1:COMBINED_BITS-64];
        chunk_length <= total_full ? 7'd64 : 7'(total);
        chunk_last   <= group_last && !total_over;
      end else begin
        chunk_data   <= held[HELD_BITS-1:HELD_BITS-64];
        chunk_length <= held_length[7:6] != 2'd0 ? 7'd64 : 7'(held_length);
        chunk_last   <= pending_last && held_length <= 8'd64;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic lane_error;

  assign lane_error = advance && |(pair_valid & pair_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      err <= 1'b0;
    end else begin
      err <= !ctl_clear && (err || lane_error || command_error || empty_slice);
    end
  end

  assign busy = upstream_busy || group_valid || skid_valid || cabac_mode || held_length != 8'd0
                || pending_last || chunk_valid;

endmodule
