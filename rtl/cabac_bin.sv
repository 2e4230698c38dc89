// ============================================================================
// cabac_bin.sv  CABAC binarization and context index selection
// ============================================================================

module cabac_bin (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [2:0]   job_kind,
  input  logic [95:0]  job_data,
  input  logic [2:0]   job_cat,
  input  logic [9:0]   job_cbf_ctx,
  input  logic         job_coded,
  input  logic [5:0]   job_last,

  input  logic         map_valid,
  output logic         map_ready,
  input  logic [63:0]  map_data,

  input  logic         group_valid,
  output logic         group_ready,
  input  logic [3:0]   group_sign,
  input  logic [63:0]  group_abs,
  input  logic [2:0]   group_count,
  input  logic         group_end,
  input  logic [2:0]   group_cat,

  output logic         bin_valid,
  output logic [1:0]   bin_type,
  output logic         bin_val,
  output logic [9:0]   bin_ctx,
  input  logic         bin_ready,

  output logic         drained,
  output logic         busy
);

  // Job kinds
  localparam logic [2:0] JOB_BINS   = 3'd0;
  localparam logic [2:0] JOB_BYPASS = 3'd1;
  localparam logic [2:0] JOB_TERM   = 3'd2;
  localparam logic [2:0] JOB_MVD    = 3'd3;
  localparam logic [2:0] JOB_BLOCK  = 3'd4;

  // Bin types
  localparam logic [1:0] BIN_REGULAR   = 2'd0;
  localparam logic [1:0] BIN_BYPASS    = 2'd1;
  localparam logic [1:0] BIN_TERMINATE = 2'd2;

  // Active phases
  localparam logic [2:0] PH_IDLE  = 3'd0;
  localparam logic [2:0] PH_BINS  = 3'd1;
  localparam logic [2:0] PH_BYP   = 3'd2;
  localparam logic [2:0] PH_TERM  = 3'd3;
  localparam logic [2:0] PH_UNARY = 3'd4;
  localparam logic [2:0] PH_CBF   = 3'd5;
  localparam logic [2:0] PH_SIG   = 3'd6;

  // Sources of the next phase
  localparam logic [1:0] SRC_ELEM = 2'd0;
  localparam logic [1:0] SRC_MAP  = 2'd1;
  localparam logic [1:0] SRC_COEF = 2'd2;
  localparam logic [1:0] SRC_BYP  = 2'd3;

  localparam logic [2:0] CAT_CHROMA_DC = 3'd3;
  localparam logic [2:0] CAT_LUMA_8X8  = 3'd5;

  localparam int JOB_BITS = 99;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Job queue
  logic [JOB_BITS-1:0] job_queue [2];
  logic         job_head;
  logic [1:0]   job_count;
  logic         job_push;
  logic         job_pop;
  logic [JOB_BITS-1:0] job_entry;
  logic [2:0]   head_kind;
  logic [7:0]   head_high;
  logic [87:0]  head_low;

  // Coefficient preparation
  logic [1:0]   item_index;
  logic         item_take;
  logic         item_first;
  logic [2:0]   count_eq1;
  logic [2:0]   count_gt1;
  logic         coef_valid;
  logic [3:0]   coef_unary;
  logic [3:0]   coef_ones;
  logic [9:0]   coef_ctx;
  logic [9:0]   coef_ctx_next;
  logic         coef_suffix;
  logic [15:0]  coef_suffix_value;
  logic         coef_sign;
  logic         coef_end;
  logic         coef_take;

  // Active element
  logic [2:0]   phase;
  logic [1:0]   wait_source;
  logic [87:0]  bins_shift;
  logic [3:0]   bins_left;
  logic [31:0]  bypass_shift;
  logic [5:0]   bypass_left;
  logic         term_val;
  logic [3:0]   unary_left;
  logic [3:0]   unary_ones;
  logic [9:0]   unary_ctx;
  logic [9:0]   unary_ctx_next;
  logic [1:0]   unary_steps;
  logic         suffix_on;
  logic         suffix_order3;
  logic [15:0]  suffix_value;
  logic         sign_on;
  logic         sign_val;
  logic [31:0]  suffix_string;
  logic [5:0]   suffix_length;
  logic         in_coef;
  logic         last_coef;

  // Residual block
  logic [2:0]   block_cat;
  logic [9:0]   block_cbf_ctx;
  logic         block_coded;
  logic [5:0]   block_last;
  logic [5:0]   block_end;
  logic [9:0]   sig_base;
  logic [9:0]   last_base;
  logic [63:0]  map_shift;
  logic [5:0]   position_next;
  logic         last_flag;
  logic         at_last;
  logic         at_end;
  logic [9:0]   sig_ctx;
  logic [9:0]   last_ctx;

  // Output buffer
  logic         spare_valid;
  logic [1:0]   spare_type;
  logic         spare_val;
  logic [9:0]   spare_ctx;

  // Cycle decode
  logic         emit;
  logic         finish;
  logic         free;
  logic [1:0]   source;
  logic         load_elem;
  logic         load_map;
  logic         load_coef;
  logic         load_bypass;
  logic [1:0]   new_type;
  logic         new_val;
  logic [9:0]   new_ctx;
  logic [9:0]   sig_ctx_next;
  logic [9:0]   last_ctx_next;

  // Element preparation
  logic [15:0]  mvd_value;
  logic [15:0]  mvd_minus1;
  logic         mvd_zero;
  logic         mvd_small;
  logic [5:0]   bypass_count;
  logic [9:0]   elem_sig_base;
  logic [9:0]   elem_last_base;
  logic [5:0]   elem_block_end;

  // Coefficient item
  logic         item_sign;
  logic [15:0]  item_abs;
  logic [15:0]  item_minus14;
  logic         item_small;
  logic [9:0]   abs_base;
  logic [2:0]   eq1_before;
  logic [2:0]   gt1_before;
  logic [2:0]   inc_first;
  logic [3:0]   inc_rest;

  // ==========================================================================
  // Context offsets of a block category
  // ==========================================================================

  function automatic logic [9:0] sig_offset(input logic [2:0] cat);
    case (cat)
      3'd0:    return 10'd105;
      3'd1:    return 10'd120;
      3'd2:    return 10'd134;
      3'd3:    return 10'd149;
      3'd4:    return 10'd152;
      default: return 10'd402;
    endcase
  endfunction

  function automatic logic [9:0] last_offset(input logic [2:0] cat);
    case (cat)
      3'd0:    return 10'd166;
      3'd1:    return 10'd181;
      3'd2:    return 10'd195;
      3'd3:    return 10'd210;
      3'd4:    return 10'd213;
      default: return 10'd417;
    endcase
  endfunction

  function automatic logic [9:0] abs_offset(input logic [2:0] cat);
    case (cat)
      3'd0:    return 10'd227;
      3'd1:    return 10'd237;
      3'd2:    return 10'd247;
      3'd3:    return 10'd257;
      3'd4:    return 10'd266;
      default: return 10'd426;
    endcase
  endfunction

  // ctxIdxInc of significant_coeff_flag, ITU-T H.264 Table 9-43, frame coded
  function automatic logic [3:0] sig_8x8(input logic [5:0] position);
    case (position)
      6'd0:
        return 4'd0;
      6'd1:
        return 4'd1;
      6'd2:
        return 4'd2;
      6'd3, 6'd9, 6'd10, 6'd20, 6'd21:
        return 4'd3;
      6'd4, 6'd7, 6'd8, 6'd11, 6'd12, 6'd13, 6'd16, 6'd17, 6'd18, 6'd19:
        return 4'd4;
      6'd5, 6'd6, 6'd14, 6'd15:
        return 4'd5;
      6'd22, 6'd33, 6'd38, 6'd46, 6'd51:
        return 4'd6;
      6'd23, 6'd24, 6'd25, 6'd31, 6'd32, 6'd39:
        return 4'd7;
      6'd26, 6'd30, 6'd40, 6'd45:
        return 4'd8;
      6'd27, 6'd29, 6'd41, 6'd44, 6'd52, 6'd55:
        return 4'd9;
      6'd28, 6'd43, 6'd54, 6'd61:
        return 4'd10;
      6'd34, 6'd37, 6'd47, 6'd50, 6'd56, 6'd59:
        return 4'd11;
      6'd35, 6'd48, 6'd57, 6'd62:
        return 4'd12;
      6'd36, 6'd49, 6'd58:
        return 4'd13;
      6'd42, 6'd53, 6'd60:
        return 4'd14;
      default:
        return 4'd0;
    endcase
  endfunction

  // ctxIdxInc of last_significant_coeff_flag, ITU-T H.264 Table 9-43
  function automatic logic [3:0] last_8x8(input logic [5:0] position);
    case (position)
      6'd0:
        return 4'd0;
      6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11,
      6'd12, 6'd13, 6'd14, 6'd15:
        return 4'd1;
      6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25,
      6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31:
        return 4'd2;
      6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39:
        return 4'd3;
      6'd40, 6'd41, 6'd42, 6'd43, 6'd44, 6'd45, 6'd46, 6'd47:
        return 4'd4;
      6'd48, 6'd49, 6'd50, 6'd51:
        return 4'd5;
      6'd52, 6'd53, 6'd54, 6'd55:
        return 4'd6;
      6'd56, 6'd57, 6'd58, 6'd59:
        return 4'd7;
      6'd60, 6'd61, 6'd62:
        return 4'd8;
      default:
        return 4'd0;
    endcase
  endfunction

  // Position of the last coefficient of the list minus one
  function automatic logic [5:0] list_end(input logic [2:0] cat);
    case (cat)
      3'd1, 3'd4: return 6'd13;
      3'd3:       return 6'd2;
      3'd5:       return 6'd62;
      default:    return 6'd14;
    endcase
  endfunction

  // Exp-Golomb suffix of order 0 or 3 and the sign, left aligned. It holds
  // the unary part, a zero, the value bits below the leading one and the sign.
  function automatic logic [37:0] exp_golomb(input logic [15:0] value, input logic order3, input logic sign);
    logic [3:0]  msb;
    logic [3:0]  unary;
    logic [5:0]  shift;
    logic [31:0] ones;
    logic [31:0] bits;
    logic [16:0] tail;
    msb = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        msb = 4'(bit_index);
      end
    end
    unary = msb - (order3 ? 4'd3 : 4'd0);
    tail  = {value, sign} & ~(17'd2 << msb);
    shift = 6'd30 - {2'd0, unary} - {2'd0, msb};
    ones  = ~(32'hffffffff >> unary);
    bits  = 32'(tail) << shift;
    return {ones | bits, 6'({unary, 1'b0}) + (order3 ? 6'd5 : 6'd2)};
  endfunction

  // ==========================================================================
  // Job queue
  // ==========================================================================

  // Block fields travel in the low bits of the entry
  assign job_entry = (job_kind == JOB_BLOCK)
                   ? {job_kind, 8'd0, 68'd0, job_cat, job_cbf_ctx, job_coded, job_last}
                   : {job_kind, job_data};
  assign job_push  = job_valid & job_ready;
  assign {head_kind, head_high, head_low} = job_queue[job_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_head  <= 1'b0;
      job_count <= 2'd0;
      job_ready <= 1'b0;
    end
    else begin
      if (job_pop) begin
        job_head <= ~job_head;
      end
      job_count <= job_count + {1'b0, job_push} - {1'b0, job_pop};
      job_ready <= (job_count + {1'b0, job_push} - {1'b0, job_pop}) < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_queue[job_head ^ (job_count != 2'd0)] <= job_entry;
    end
  end

  // ==========================================================================
  // Coefficient preparation
  // ==========================================================================

  assign item_sign    = group_sign[item_index];
  assign item_abs     = group_abs[16*item_index +: 16];
  assign item_minus14 = item_abs - 16'd14;
  assign item_small   = item_abs < 16'd15;
  assign abs_base     = abs_offset(group_cat);

  // numDecodAbsLevelEq1 and Gt1 before this coefficient, both saturating at 4
  assign eq1_before = item_first ? 3'd0 : count_eq1;
  assign gt1_before = item_first ? 3'd0 : count_gt1;
  assign inc_first  = (gt1_before != 3'd0) ? 3'd0 : (eq1_before == 3'd4) ? 3'd4 : eq1_before + 3'd1;
  assign inc_rest   = 4'd5 + (((group_cat == CAT_CHROMA_DC) & (gt1_before == 3'd4)) ? 4'd3 : {1'b0, gt1_before});

  assign item_take   = group_valid & (~coef_valid | coef_take);
  assign group_ready = item_take & ({1'b0, item_index} + 3'd1 == group_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      item_index <= 2'd0;
      item_first <= 1'b1;
      count_eq1  <= 3'd0;
      count_gt1  <= 3'd0;
      coef_valid <= 1'b0;
    end
    else begin
      if (item_take) begin
        item_index <= group_ready ? 2'd0 : item_index + 2'd1;
        item_first <= group_ready & group_end;
        count_eq1  <= eq1_before + {2'd0, (item_abs == 16'd1) & (eq1_before != 3'd4)};
        count_gt1  <= gt1_before + {2'd0, (item_abs != 16'd1) & (gt1_before != 3'd4)};
      end
      if (item_take) begin
        coef_valid <= 1'b1;
      end
      else if (coef_take) begin
        coef_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_take) begin
      coef_unary        <= item_small ? item_abs[3:0] : 4'd14;
      coef_ones         <= item_small ? item_abs[3:0] - 4'd1 : 4'd14;
      coef_ctx          <= abs_base + {7'd0, inc_first};
      coef_ctx_next     <= abs_base + {6'd0, inc_rest};
      coef_suffix       <= ~item_small;
      coef_suffix_value <= item_minus14;
      coef_sign         <= item_sign;
      coef_end          <= group_ready & group_end;
    end
  end

  // ==========================================================================
  // Element preparation
  // ==========================================================================

  // For a negative mvd, |v|-1 is the complement of v, and it also feeds EG3
  assign mvd_value  = head_low[15:0];
  assign mvd_zero   = mvd_value == 16'd0;
  assign mvd_minus1 = mvd_value[15] ? ~mvd_value : mvd_value - 16'd1;
  assign mvd_small  = mvd_zero | (mvd_minus1 < 16'd8);

  assign bypass_count   = head_high[5:0];
  assign elem_sig_base  = sig_offset(head_low[19:17]);
  assign elem_last_base = last_offset(head_low[19:17]);
  assign elem_block_end = list_end(head_low[19:17]);

  // ==========================================================================
  // Bin selection
  // ==========================================================================

  assign emit = (phase != PH_IDLE) & ~spare_valid;

  always_comb begin
    new_type = BIN_REGULAR;
    new_val  = 1'b0;
    new_ctx  = 10'd0;
    finish   = 1'b0;
    source   = SRC_ELEM;
    case (phase)
      PH_BINS: begin
        new_val = bins_shift[10];
        new_ctx = bins_shift[9:0];
        finish  = bins_left == 4'd1;
      end
      PH_BYP: begin
        new_type = BIN_BYPASS;
        new_val  = bypass_shift[31];
        finish   = bypass_left == 6'd1;
        source   = (in_coef & ~last_coef) ? SRC_COEF : SRC_ELEM;
      end
      PH_TERM: begin
        new_type = BIN_TERMINATE;
        new_val  = term_val;
        finish   = 1'b1;
      end
      PH_UNARY: begin
        new_val = unary_ones != 4'd0;
        new_ctx = unary_ctx;
        finish  = unary_left == 4'd1;
        source  = (suffix_on | sign_on) ? SRC_BYP : SRC_ELEM;
      end
      PH_CBF: begin
        new_val = block_coded;
        new_ctx = block_cbf_ctx;
        finish  = 1'b1;
        source  = block_coded ? SRC_MAP : SRC_ELEM;
      end
      PH_SIG: begin
        new_val = last_flag ? at_last : map_shift[0];
        new_ctx = last_flag ? last_ctx : sig_ctx;
        finish  = (last_flag & at_last) | (at_end & (last_flag | ~map_shift[0]));
        source  = SRC_COEF;
      end
      default: begin
        source = wait_source;
      end
    endcase
  end

  assign free        = (phase == PH_IDLE) | (emit & finish);
  assign load_bypass = free & (source == SRC_BYP);
  assign load_coef   = free & (source == SRC_COEF) & coef_valid;
  assign load_map    = free & (source == SRC_MAP) & map_valid;
  assign load_elem   = free & (source == SRC_ELEM) & (job_count != 2'd0);
  assign job_pop     = load_elem;
  assign coef_take   = load_coef;

  // An 8x8 block has no coded_block_flag and starts at its map
  assign map_ready = load_map | (load_elem & (head_kind == JOB_BLOCK) & (head_low[19:17] == CAT_LUMA_8X8)
                                & head_low[6] & map_valid);

  // Context indices of the next scan position
  always_comb begin
    logic [3:0] sig_inc;
    logic [3:0] last_inc;
    if (block_cat == CAT_LUMA_8X8) begin
      sig_inc  = sig_8x8(position_next);
      last_inc = last_8x8(position_next);
    end
    else if (block_cat == CAT_CHROMA_DC) begin
      sig_inc  = (position_next > 6'd2) ? 4'd2 : position_next[3:0];
      last_inc = sig_inc;
    end
    else begin
      sig_inc  = position_next[3:0];
      last_inc = position_next[3:0];
    end
    sig_ctx_next  = sig_base + {6'd0, sig_inc};
    last_ctx_next = last_base + {6'd0, last_inc};
  end

  // ==========================================================================
  // Active element
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= PH_IDLE;
      wait_source <= SRC_ELEM;
    end
    else if (free) begin
      if (load_bypass) begin
        phase <= PH_BYP;
      end
      else if (load_coef) begin
        phase <= PH_UNARY;
      end
      else if (load_map) begin
        phase <= PH_SIG;
      end
      else if (load_elem) begin
        case (head_kind)
          JOB_BINS:   phase <= PH_BINS;
          JOB_BYPASS: phase <= PH_BYP;
          JOB_TERM:   phase <= PH_TERM;
          JOB_MVD:    phase <= PH_UNARY;
          default: begin
            if (head_low[19:17] != CAT_LUMA_8X8) begin
              phase <= PH_CBF;
            end
            else if (head_low[6] & map_valid) begin
              phase <= PH_SIG;
            end
            else begin
              phase       <= PH_IDLE;
              wait_source <= head_low[6] ? SRC_MAP : SRC_ELEM;
            end
          end
        endcase
      end
      else begin
        phase       <= PH_IDLE;
        wait_source <= source;
      end
    end
  end

  always_ff @(posedge clk) begin
    // Advance of the active phase
    if (emit & ~finish) begin
      case (phase)
        PH_BINS: begin
          bins_shift <= bins_shift >> 11;
          bins_left  <= bins_left - 4'd1;
        end
        PH_BYP: begin
          bypass_shift <= {bypass_shift[30:0], 1'b0};
          bypass_left  <= bypass_left - 6'd1;
        end
        PH_UNARY: begin
          unary_left     <= unary_left - 4'd1;
          unary_ones     <= (unary_ones == 4'd0) ? 4'd0 : unary_ones - 4'd1;
          unary_ctx      <= unary_ctx_next;
          unary_ctx_next <= unary_ctx_next + {9'd0, unary_steps != 2'd0};
          unary_steps    <= (unary_steps == 2'd0) ? 2'd0 : unary_steps - 2'd1;
        end
        PH_SIG: begin
          if (last_flag | ~map_shift[0]) begin
            last_flag     <= 1'b0;
            map_shift     <= map_shift >> 1;
            position_next <= position_next + 6'd1;
            sig_ctx       <= sig_ctx_next;
            last_ctx      <= last_ctx_next;
            at_last       <= position_next == block_last;
            at_end        <= position_next == block_end;
          end
          else begin
            last_flag <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    // The suffix string is ready long before the unary part ends
    {suffix_string, suffix_length} <= exp_golomb(suffix_value, suffix_order3, sign_val);

    if (load_bypass) begin
      bypass_shift <= suffix_on ? suffix_string : {sign_val, 31'd0};
      bypass_left  <= suffix_on ? suffix_length : 6'd1;
    end

    if (load_coef) begin
      unary_left     <= coef_unary;
      unary_ones     <= coef_ones;
      unary_ctx      <= coef_ctx;
      unary_ctx_next <= coef_ctx_next;
      unary_steps    <= 2'd0;
      suffix_on      <= coef_suffix;
      suffix_order3  <= 1'b0;
      suffix_value   <= coef_suffix_value;
      sign_on        <= 1'b1;
      sign_val       <= coef_sign;
      in_coef        <= 1'b1;
      last_coef      <= coef_end;
    end

    if (load_map | (load_elem & (head_kind == JOB_BLOCK))) begin
      map_shift     <= map_data;
      position_next <= 6'd1;
      last_flag     <= 1'b0;
      at_last       <= load_map ? (block_last == 6'd0) : (head_low[5:0] == 6'd0);
      at_end        <= 1'b0;
      sig_ctx       <= load_map ? sig_base : elem_sig_base;
      last_ctx      <= load_map ? last_base : elem_last_base;
    end

    if (load_elem) begin
      in_coef <= 1'b0;
      case (head_kind)
        JOB_BINS: begin
          bins_shift <= head_low;
          bins_left  <= head_high[7:4];
        end
        JOB_BYPASS: begin
          bypass_shift <= head_low[31:0] << (6'd32 - bypass_count);
          bypass_left  <= bypass_count;
        end
        JOB_TERM: begin
          term_val <= head_low[0];
        end
        JOB_MVD: begin
          unary_left     <= mvd_zero ? 4'd1 : mvd_small ? mvd_minus1[3:0] + 4'd2 : 4'd9;
          unary_ones     <= mvd_zero ? 4'd0 : mvd_small ? mvd_minus1[3:0] + 4'd1 : 4'd9;
          unary_ctx      <= head_low[25:16] + {8'd0, head_low[27:26]};
          unary_ctx_next <= head_low[25:16] + 10'd3;
          unary_steps    <= 2'd3;
          suffix_on      <= ~mvd_small;
          suffix_order3  <= 1'b1;
          suffix_value   <= mvd_minus1;
          sign_on        <= ~mvd_zero;
          sign_val       <= mvd_value[15];
        end
        default: begin
          block_cat     <= head_low[19:17];
          block_cbf_ctx <= head_low[16:7];
          block_coded   <= head_low[6];
          block_last    <= head_low[5:0];
          block_end     <= elem_block_end;
          sig_base      <= elem_sig_base;
          last_base     <= elem_last_base;
        end
      endcase
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // The spare entry keeps the engine's stall a registered signal
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (~bin_valid | bin_ready) begin
      bin_valid   <= spare_valid | emit;
      spare_valid <= 1'b0;
    end
    else if (emit) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~bin_valid | bin_ready) begin
      if (spare_valid) begin
        bin_type <= spare_type;
        bin_val  <= spare_val;
        bin_ctx  <= spare_ctx;
      end
      else begin
        bin_type <= new_type;
        bin_val  <= new_val;
        bin_ctx  <= new_ctx;
      end
    end
    if (emit) begin
      spare_type <= new_type;
      spare_val  <= new_val;
      spare_ctx  <= new_ctx;
    end
  end

  // Prepared coefficients and maps may already belong to the next slice, so
  // the end of a slice waits only for the jobs and bins.
  assign drained = ~bin_valid & ~spare_valid & (phase == PH_IDLE) & (job_count == 2'd0);
  assign busy    = bin_valid | spare_valid | (phase != PH_IDLE) | (job_count != 2'd0) | coef_valid;

endmodule
