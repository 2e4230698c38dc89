// ============================================================================
// vlc_engine.sv  Codeword pair engine of one record lane
// ============================================================================

module vlc_engine
  import vlc_table_data::*;
(
  input  logic                                            clk,
  input  logic                                            rst,

  input  logic                                            load,
  input  logic                                            record_valid,
  input  logic [40:0]                                     record,
  input  logic                                            issue,
  input  logic                                            advance,

  output logic [4:0]                                      h264_table,
  output logic [6:0]                                      h264_symbol,
  input  logic [H264_LOCAL_LENGTH_BITS+H264_LOCAL_CODE_BITS-1:0] h264_code,
  input  logic [H264_LENGTH_BITS+H264_CODE_BITS-1:0]      h264_shared_code,

  output logic [2:0]                                      vc1_table_1,
  output logic                                            vc1_last_1,
  output logic [5:0]                                      vc1_run_1,
  output logic [11:0]                                     vc1_level_1,
  input  logic [VC1_LEVEL_BITS-1:0]                       vc1_max_level_1,
  input  logic [6:0]                                      vc1_max_run_1,

  output logic [2:0]                                      vc1_table_2,
  output logic                                            vc1_last_2,
  output logic [5:0]                                      vc1_run_2,
  input  logic [VC1_LEVEL_BITS-1:0]                       vc1_max_level_2,
  input  logic [VC1_ESCAPE_LENGTH_BITS+VC1_ESCAPE_BITS-1:0] vc1_escape_2,

  output logic [2:0]                                      vc1_table_3,
  output logic                                            vc1_last_3,
  output logic [5:0]                                      vc1_run_3,
  output logic [VC1_LEVEL_BITS-1:0]                       vc1_level_3,
  input  logic [VC1_LENGTH_BITS+VC1_CODE_BITS-1:0]        vc1_code_3,

  output logic                                            pair_valid,
  output logic [44:0]                                     pair_data,
  output logic [5:0]                                      pair_length,
  output logic                                            pair_error,
  output logic                                            busy
);

  localparam logic [2:0] VK_NONE     = 3'd0;
  localparam logic [2:0] VK_UE       = 3'd1;
  localparam logic [2:0] VK_SE       = 3'd2;
  localparam logic [2:0] VK_TE       = 3'd3;
  localparam logic [2:0] VK_TABLE    = 3'd4;
  localparam logic [2:0] VK_LEVEL    = 3'd5;
  localparam logic [2:0] VK_RUNLEVEL = 3'd6;

  localparam int VLC_BITS       = 33;
  localparam int FLC_BITS       = 12;
  localparam int PAIR_BITS      = 45;
  localparam int ESCAPE_MODE3   = 21;

  // ==========================================================================
  // Stage 1: record register
  // ==========================================================================

  logic        s1_valid;
  logic [40:0] s1_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (load) begin
      s1_valid <= record_valid;
    end else if (issue) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      s1_record <= record;
    end
  end

  logic [2:0]  vk;
  logic [4:0]  varg;
  logic [16:0] vval;
  logic [3:0]  flen;
  logic [11:0] fval;

  assign vk   = s1_record[40:38];
  assign varg = s1_record[37:33];
  assign vval = s1_record[32:16];
  assign flen = s1_record[15:12];
  assign fval = s1_record[11:0];

  assign h264_table  = varg;
  assign h264_symbol = vval[6:0];

  // ==========================================================================
  // Stage 1 to 2: Exp-Golomb, tables, level code, VC-1 bounds
  // ==========================================================================

  // FLC part, left-aligned
  logic [FLC_BITS-1:0] flc_left;
  logic                flc_invalid;

  assign flc_left    = FLC_BITS'({fval, 12'b0} >> flen);
  assign flc_invalid = flen > 4'd12;

  // Exp-Golomb codeNum + 1 and its length
  logic        value_negative;
  logic [15:0] magnitude;
  logic [16:0] golomb;
  logic [4:0]  golomb_msb;

  assign value_negative = vval[15];
  assign magnitude      = value_negative ? 16'(-vval[15:0]) : vval[15:0];
  assign golomb         = (vk == VK_SE) ? {magnitude, value_negative || vval[15:0] == 16'd0}
                                        : {1'b0, vval[15:0]} + 17'd1;

  always_comb begin
    golomb_msb = 5'd0;
    for (int index = 1; index < 17; index++) begin
      if (golomb[index]) begin
        golomb_msb = 5'(index);
      end
    end
  end

  // Table code
  logic [H264_LOCAL_LENGTH_BITS-1:0] table_length;
  logic [H264_LOCAL_CODE_BITS-1:0]   table_code;

  assign table_length = h264_code[H264_LOCAL_LENGTH_BITS+H264_LOCAL_CODE_BITS-1:H264_LOCAL_CODE_BITS];
  assign table_code   = h264_code[H264_LOCAL_CODE_BITS-1:0];

  // CAVLC levelCode, kept as {levelCode >> 1, sign}
  logic [16:0] level_half;
  logic        level_invalid;

  assign level_half    = {1'b0, magnitude} - 17'd1 - 17'(varg[3]);
  assign level_invalid = level_half[16] || varg[2:0] == 3'd7;

  // VC-1 run, level and escape bounds
  logic [11:0]               vc1_level;
  logic                      vc1_negative;
  logic [11:0]               vc1_magnitude;
  logic                      vc1_direct;
  logic [VC1_LEVEL_BITS-1:0] vc1_level_excess;
  logic                      vc1_level_escape;
  logic [6:0]                vc1_run_excess;
  logic                      vc1_run_escape;
  logic                      vc1_invalid;

  assign vc1_level     = {varg[4:3], vval[9:0]};
  assign vc1_negative  = vc1_level[11];
  assign vc1_magnitude = vc1_negative ? 12'(-vc1_level) : vc1_level;

  assign vc1_table_1 = varg[2:0];
  assign vc1_last_1  = vval[16];
  assign vc1_run_1   = vval[15:10];
  assign vc1_level_1 = vc1_magnitude;

  assign vc1_direct       = vc1_magnitude <= 12'(vc1_max_level_1);
  assign vc1_level_excess = VC1_LEVEL_BITS'(vc1_magnitude - 12'(vc1_max_level_1));
  assign vc1_level_escape = vc1_max_level_1 != '0 && !vc1_direct
                            && vc1_magnitude <= 12'({vc1_max_level_1, 1'b0});
  assign vc1_run_excess   = {1'b0, vval[15:10]} - {1'b0, vc1_max_run_1[5:0]} - 7'd1;
  assign vc1_run_escape   = vc1_max_run_1[6] && !vc1_run_excess[6];
  assign vc1_invalid      = !VC1_TABLES_PRESENT[varg[2:0]] || vc1_level == 12'd0
                            || vc1_magnitude[11];

  // Stage 2 values
  logic [VLC_BITS-1:0] value_1;
  logic [5:0]          length_1;
  logic                drop_1;

  always_comb begin
    value_1  = '0;
    length_1 = 6'd0;
    drop_1   = flc_invalid;
    case (vk)
      VK_UE, VK_SE: begin
        value_1  = VLC_BITS'(golomb);
        length_1 = {golomb_msb, 1'b1};
      end
      VK_TE: begin
        if (varg == 5'd1) begin
          value_1  = VLC_BITS'(!vval[0]);
          length_1 = 6'd1;
        end else begin
          value_1  = VLC_BITS'(golomb);
          length_1 = {golomb_msb, 1'b1};
        end
      end
      VK_TABLE: begin
        value_1  = VLC_BITS'(table_code);
        length_1 = 6'(table_length);
      end
      VK_LEVEL: begin
        value_1 = VLC_BITS'({level_half[15:0], value_negative});
        drop_1  = flc_invalid || level_invalid;
      end
      VK_RUNLEVEL: begin
        drop_1 = flc_invalid || vc1_invalid;
      end
      VK_NONE: begin
      end
      default: begin
        drop_1 = 1'b1;
      end
    endcase
  end

  // ==========================================================================
  // Stage 2 register
  // ==========================================================================

  logic                      s2_valid;
  logic [2:0]                s2_kind;
  logic                      s2_drop;
  logic [VLC_BITS-1:0]       s2_value;
  logic [5:0]                s2_length;
  logic [2:0]                s2_argument;
  logic [FLC_BITS-1:0]       s2_flc_left;
  logic [3:0]                s2_flc_length;
  logic                      s2_vc1_last;
  logic [5:0]                s2_vc1_run;
  logic                      s2_vc1_sign;
  logic [10:0]               s2_vc1_level;
  logic                      s2_vc1_direct;
  logic                      s2_vc1_level_escape;
  logic [VC1_LEVEL_BITS-1:0] s2_vc1_level_excess;
  logic                      s2_vc1_run_escape;
  logic [5:0]                s2_vc1_run_excess;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid && issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_kind             <= vk;
      s2_drop             <= drop_1;
      s2_value            <= value_1;
      s2_length           <= length_1;
      s2_argument         <= varg[2:0];
      s2_flc_left         <= flc_left;
      s2_flc_length       <= flen;
      s2_vc1_last         <= vval[16];
      s2_vc1_run          <= vval[15:10];
      s2_vc1_sign         <= vc1_negative;
      s2_vc1_level        <= vc1_magnitude[10:0];
      s2_vc1_direct       <= vc1_direct;
      s2_vc1_level_escape <= vc1_level_escape;
      s2_vc1_level_excess <= vc1_level_excess;
      s2_vc1_run_escape   <= vc1_run_escape;
      s2_vc1_run_excess   <= vc1_run_excess[5:0];
    end
  end

  // ==========================================================================
  // Stage 2 to 3: level prefix and suffix, VC-1 escape mode
  // ==========================================================================

  // Level prefix and suffix (ITU-T H.264 clause 9.2.2.1, encoder side)
  logic [2:0]          suffix_length;
  logic [16:0]         level_code;
  logic [16:0]         level_prefix;
  logic [16:0]         level_regular;
  logic [16:0]         level_escape_base;
  logic [16:0]         level_escape_suffix;
  logic                level_short;
  logic                level_medium;
  logic                level_wide;
  logic                level_escape;
  logic                level_clipped;
  logic [11:0]         level_suffix_escape;
  logic [VLC_BITS-1:0] level_value;
  logic [5:0]          level_length;

  assign suffix_length       = s2_argument;
  assign level_code          = s2_value[16:0];
  assign level_prefix        = level_code >> suffix_length;
  assign level_regular       = (17'd1 << suffix_length) | (level_code & ~(17'h1FFFF << suffix_length));
  assign level_escape_base   = (suffix_length == 3'd0) ? 17'd30 : 17'd15 << suffix_length;
  assign level_escape_suffix = level_code - level_escape_base;

  assign level_short   = suffix_length == 3'd0 && level_code < 17'd14;
  assign level_medium  = suffix_length == 3'd0 && !level_short && level_code < 17'd30;
  assign level_wide    = suffix_length != 3'd0 && level_prefix < 17'd15;
  assign level_escape  = !level_short && !level_medium && !level_wide;
  assign level_clipped = level_escape && level_escape_suffix[16:12] != 5'd0;

  // A level beyond level_prefix 15 keeps its sign: the escape base is even,
  // so the largest suffix of the same parity (4094 or 4095) is coded.
  assign level_suffix_escape = level_clipped ? {11'h7FF, level_code[0]} : level_escape_suffix[11:0];

  always_comb begin
    if (level_short) begin
      level_value  = VLC_BITS'(1);
      level_length = 6'(level_code) + 6'd1;
    end else if (level_medium) begin
      // Leading one and a 4-bit suffix of levelCode - 14
      level_value  = VLC_BITS'(level_code + 17'd2);
      level_length = 6'd19;
    end else if (level_wide) begin
      level_value  = VLC_BITS'(level_regular);
      level_length = 6'(level_prefix) + 6'd1 + 6'(suffix_length);
    end else begin
      level_value  = VLC_BITS'({1'b1, level_suffix_escape});
      level_length = 6'd28;
    end
  end

  // VC-1 escape mode and table key
  logic [VC1_ESCAPE_BITS-1:0]        escape_code;
  logic [VC1_ESCAPE_LENGTH_BITS-1:0] escape_length;
  logic                              vc1_run_escape_fits;
  logic [VLC_BITS-1:0]               vc1_value;
  logic [5:0]                        vc1_length;
  logic                              vc1_append;
  logic [5:0]                        vc1_key_run;
  logic [VC1_LEVEL_BITS-1:0]         vc1_key_level;

  assign vc1_table_2 = s2_argument;
  assign vc1_last_2  = s2_vc1_last;
  assign vc1_run_2   = s2_vc1_run_excess;

  assign escape_code         = vc1_escape_2[VC1_ESCAPE_BITS-1:0];
  assign escape_length       = vc1_escape_2[VC1_ESCAPE_LENGTH_BITS+VC1_ESCAPE_BITS-1:VC1_ESCAPE_BITS];
  assign vc1_run_escape_fits = s2_vc1_run_escape && s2_vc1_level <= 11'(vc1_max_level_2);

  // Mode 3 uses fixed 6-bit run and 11-bit level fields in place of the
  // per-picture ESCRUNSZ and ESCLVLSZ of SMPTE 421M.
  always_comb begin
    vc1_key_run   = s2_vc1_run;
    vc1_key_level = s2_vc1_level[VC1_LEVEL_BITS-1:0];
    vc1_append    = 1'b1;
    if (s2_vc1_direct) begin
      vc1_value  = '0;
      vc1_length = 6'd0;
    end else if (s2_vc1_level_escape) begin
      vc1_value     = VLC_BITS'({escape_code, 1'b1});
      vc1_length    = 6'(escape_length) + 6'd1;
      vc1_key_level = s2_vc1_level_excess;
    end else if (vc1_run_escape_fits) begin
      vc1_value   = VLC_BITS'({escape_code, 2'b01});
      vc1_length  = 6'(escape_length) + 6'd2;
      vc1_key_run = s2_vc1_run_excess;
    end else begin
      vc1_value  = VLC_BITS'({escape_code, 2'b00, s2_vc1_last, s2_vc1_run, s2_vc1_sign, s2_vc1_level});
      vc1_length = 6'(escape_length) + 6'(ESCAPE_MODE3);
      vc1_append = 1'b0;
    end
  end

  // Table code, local or shared. A symbol without a code drops the record.
  logic [VLC_BITS-1:0] table_value;
  logic [5:0]          table_bits;

  assign table_value = s2_value | VLC_BITS'(h264_shared_code[H264_CODE_BITS-1:0]);
  assign table_bits  = s2_length | 6'(h264_shared_code[H264_LENGTH_BITS+H264_CODE_BITS-1:H264_CODE_BITS]);

  // Stage 3 values
  logic [VLC_BITS-1:0] value_2;
  logic [5:0]          length_2;
  logic                append_2;
  logic                clipped_2;
  logic                drop_2;

  always_comb begin
    value_2   = s2_value;
    length_2  = s2_length;
    append_2  = 1'b0;
    clipped_2 = 1'b0;
    drop_2    = s2_drop;
    if (s2_kind == VK_TABLE) begin
      value_2  = table_value;
      length_2 = table_bits;
      drop_2   = s2_drop || table_bits == 6'd0;
    end else if (s2_kind == VK_LEVEL) begin
      value_2   = level_value;
      length_2  = level_length;
      clipped_2 = level_clipped && !s2_drop;
    end else if (s2_kind == VK_RUNLEVEL) begin
      value_2  = vc1_value;
      length_2 = vc1_length;
      append_2 = vc1_append;
    end
  end

  // ==========================================================================
  // Stage 3 register
  // ==========================================================================

  logic                      s3_valid;
  logic                      s3_drop;
  logic                      s3_error;
  logic [VLC_BITS-1:0]       s3_value;
  logic [5:0]                s3_length;
  logic                      s3_append;
  logic                      s3_sign;
  logic [2:0]                s3_table;
  logic                      s3_last;
  logic [5:0]                s3_key_run;
  logic [VC1_LEVEL_BITS-1:0] s3_key_level;
  logic [FLC_BITS-1:0]       s3_flc_left;
  logic [3:0]                s3_flc_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_drop       <= drop_2;
      s3_error      <= drop_2 || clipped_2;
      s3_value      <= value_2;
      s3_length     <= length_2;
      s3_append     <= append_2;
      s3_sign       <= s2_vc1_sign;
      s3_table      <= s2_argument;
      s3_last       <= s2_vc1_last;
      s3_key_run    <= vc1_key_run;
      s3_key_level  <= vc1_key_level;
      s3_flc_left   <= s2_flc_left;
      s3_flc_length <= s2_flc_length;
    end
  end

  // ==========================================================================
  // Stage 3 to 4: VC-1 table code and sign
  // ==========================================================================

  logic [VC1_LENGTH_BITS-1:0] code_length;
  logic [VC1_CODE_BITS-1:0]   code_bits;
  logic [VLC_BITS-1:0]        value_3;
  logic [5:0]                 length_3;

  assign vc1_table_3 = s3_table;
  assign vc1_last_3  = s3_last;
  assign vc1_run_3   = s3_key_run;
  assign vc1_level_3 = s3_key_level;

  assign code_length = vc1_code_3[VC1_LENGTH_BITS+VC1_CODE_BITS-1:VC1_CODE_BITS];
  assign code_bits   = vc1_code_3[VC1_CODE_BITS-1:0];

  always_comb begin
    value_3  = s3_value;
    length_3 = s3_length;
    if (s3_append) begin
      value_3  = (s3_value << (code_length + 1)) | VLC_BITS'({code_bits, s3_sign});
      length_3 = s3_length + 6'(code_length) + 6'd1;
    end
    if (s3_drop) begin
      length_3 = 6'd0;
    end
  end

  // ==========================================================================
  // Stage 4 register
  // ==========================================================================

  logic                s4_valid;
  logic                s4_error;
  logic [VLC_BITS-1:0] s4_value;
  logic [5:0]          s4_length;
  logic [FLC_BITS-1:0] s4_flc_left;
  logic [3:0]          s4_flc_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_error      <= s3_error;
      s4_value      <= value_3;
      s4_length     <= length_3;
      s4_flc_left   <= s3_drop ? '0 : s3_flc_left;
      s4_flc_length <= s3_drop ? 4'd0 : s3_flc_length;
    end
  end

  // ==========================================================================
  // Stage 4 to 5: left-aligned codeword pair
  // ==========================================================================

  logic [5:0]           vlc_length;
  logic [3:0]           flc_length;
  logic [FLC_BITS-1:0]  flc_field;
  logic [63:19]         vlc_aligned;
  logic [PAIR_BITS-1:0] pair_next;

  assign vlc_length = s4_valid ? s4_length : 6'd0;
  assign flc_length = s4_valid ? s4_flc_length : 4'd0;
  assign flc_field  = s4_valid ? s4_flc_left : '0;

  // Shifting by the inverted length moves the code's first bit to bit 63
  // without an adder in front of the shifter.
  assign vlc_aligned = PAIR_BITS'((64'({s4_value, 1'b0}) << ~vlc_length) >> (64 - PAIR_BITS));
  assign pair_next   = vlc_aligned | ({flc_field, 33'b0} >> vlc_length);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pair_data   <= pair_next;
      pair_length <= vlc_length + 6'(flc_length);
      pair_error  <= s4_valid && s4_error;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || pair_valid;

endmodule
