// ============================================================================
// se_sched.sv  Syntax scheduler in bitstream order
// ============================================================================

module se_sched #(
  parameter int VLC_ENGINES = 3,
  parameter int UNITS       = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [127:0]             hdr_data,
  input  logic                     hdr_valid,
  output logic                     hdr_ready,

  input  logic                     block_valid,
  output logic                     block_ready,
  input  logic [6:0]               block_total,
  input  logic [1:0]               block_ones,
  input  logic [2:0]               block_signs,
  input  logic [5:0]               block_last,
  input  logic [15:0]              block_map,

  input  logic                     group_valid,
  output logic                     group_ready,
  input  logic [3:0]               group_sign,
  input  logic [63:0]              group_abs,
  input  logic [23:0]              group_run,
  input  logic [2:0]               group_count,
  input  logic                     group_end,

  output logic                     nbr_slice,
  output logic [8:0]               nbr_mb_cols,
  output logic [7:0]               nbr_first_col,
  output logic                     nbr_mb_end,
  output logic                     nbr_pcm,
  output logic                     nbr_skip,
  output logic                     nbr_write,
  output logic                     nbr_cabac,
  output logic [2:0]               nbr_cat,
  output logic [3:0]               nbr_blk,
  output logic                     nbr_comp,
  output logic [3:0]               nbr_count,
  input  logic [3:0]               nbr_left,
  input  logic [3:0]               nbr_up,
  input  logic                     nbr_left_avail,
  input  logic                     nbr_up_avail,
  input  logic                     nbr_ready,

  output logic                     rec_valid,
  output logic [VLC_ENGINES-1:0]   rec_lane_valid,
  output logic [VLC_ENGINES*41-1:0] rec_data,
  output logic [2:0]               rec_cmd,
  input  logic                     rec_ready,

  output logic                     job_valid,
  input  logic                     job_ready,
  output logic [2:0]               job_kind,
  output logic [95:0]              job_data,
  output logic [2:0]               job_cat,
  output logic [9:0]               job_cbf_ctx,
  output logic                     job_coded,
  output logic [5:0]               job_last,
  output logic                     arith_start,

  output logic                     ctx_req,
  output logic [5:0]               ctx_qp,
  output logic [1:0]               ctx_type,
  input  logic                     ctx_done,

  input  logic                     ctl_clear,
  input  logic                     kind_error,
  input  logic [UNITS-1:0]         unit_busy,
  input  logic                     bin_drained,
  input  logic                     bin_busy,
  output logic                     err,
  output logic                     busy
);

  // Beat kinds and standards
  localparam logic [3:0] KIND_SLICE  = 4'd1;
  localparam logic [3:0] KIND_ELEM   = 4'd2;
  localparam logic [3:0] KIND_CELEM  = 4'd3;
  localparam logic [3:0] KIND_CSTART = 4'd4;
  localparam logic [3:0] KIND_BLOCK  = 4'd5;
  localparam logic [3:0] KIND_MBEND  = 4'd6;
  localparam logic [3:0] KIND_END    = 4'd7;
  localparam logic [1:0] STD_CABAC   = 2'd1;
  localparam logic [2:0] CAT_CHROMA_DC = 3'd3;
  localparam logic [2:0] CAT_VC1       = 3'd6;

  // Record path commands
  localparam logic [2:0] CMD_ALIGN1     = 3'd1;
  localparam logic [2:0] CMD_CABAC      = 3'd2;
  localparam logic [2:0] CMD_END_STOP   = 3'd3;
  localparam logic [2:0] CMD_END_NOSTOP = 3'd4;

  // CABAC job kinds
  localparam logic [2:0] JOB_TERM  = 3'd2;
  localparam logic [2:0] JOB_BLOCK = 3'd4;

  // CELEM TERM beat with the bin 1
  localparam logic [127:0] TERM_ONE = {KIND_CELEM, 4'd2, 120'd1};

  // Actions of a decoded beat
  localparam logic [3:0] ACT_SLICE     = 4'd0;
  localparam logic [3:0] ACT_ELEM      = 4'd1;
  localparam logic [3:0] ACT_CELEM     = 4'd2;
  localparam logic [3:0] ACT_CSTART    = 4'd3;
  localparam logic [3:0] ACT_CAVLC     = 4'd4;
  localparam logic [3:0] ACT_VC1       = 4'd5;
  localparam logic [3:0] ACT_CABAC     = 4'd6;
  localparam logic [3:0] ACT_END       = 4'd7;
  localparam logic [3:0] ACT_END_CABAC = 4'd8;

  // Issue phases
  localparam logic [3:0] PH_IDLE   = 4'd0;
  localparam logic [3:0] PH_PUSH   = 4'd1;
  localparam logic [3:0] PH_LEVELS = 4'd2;
  localparam logic [3:0] PH_RUNS   = 4'd3;
  localparam logic [3:0] PH_VC1    = 4'd4;
  localparam logic [3:0] PH_JOB    = 4'd5;
  localparam logic [3:0] PH_CTX    = 4'd6;
  localparam logic [3:0] PH_INIT   = 4'd7;
  localparam logic [3:0] PH_DRAIN  = 4'd8;

  localparam int FIFO_DEPTH = 8;
  // Commands travel in the FIFO as records of the reserved kind 7, which
  // never reaches it otherwise
  localparam int ENTRY_BITS = 41;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Slice state at the head
  logic         in_slice;
  logic [1:0]   slice_std;
  logic         started;
  logic         terminated;

  // Slice QP and init type, passed to ctx_qp and ctx_type as the request rises
  logic [5:0]   slice_qp;
  logic [1:0]   slice_type;

  // Decoded beat
  logic         beat_valid;
  logic [3:0]   beat_action;
  logic [127:0] beat_data;
  logic         beat_term_needed;
  logic [6:0]   beat_total;
  logic [1:0]   beat_ones;
  logic [2:0]   beat_signs;
  logic [5:0]   beat_last;
  logic [15:0]  beat_map;
  logic [3:0]   beat_left;
  logic [3:0]   beat_up;
  logic         beat_left_avail;
  logic         beat_up_avail;

  // Issue stage
  logic [3:0]   phase;
  logic [3:0]   after_push;
  logic [3:0]   after_levels;
  logic [3:0]   after_job;
  logic [122:0] payload;
  logic [1:0]   payload_count;
  logic [2:0]   issue_kind;
  logic [2:0]   issue_cat;
  logic [9:0]   issue_cbf_ctx;
  logic         issue_coded;
  logic [5:0]   issue_last;
  logic [2:0]   issue_table;
  logic [6:0]   suffix;
  logic         first_level;
  logic [9:0]   tz_fields;
  logic [15:0]  run_map;
  logic [15:0]  run_emit;
  logic [4:0]   run_slot [16];
  logic [3:0]   run_zeros [16];
  logic         runs_first;
  logic         init_done;

  // Record FIFO
  logic [ENTRY_BITS-1:0] fifo [FIFO_DEPTH];
  logic [2:0]   fifo_head;
  logic [2:0]   fifo_tail;
  logic [3:0]   fifo_count;
  logic         fifo_room;

  // Head decode
  logic [3:0]   head_kind;
  logic         head_is_block;
  logic         head_ready_kind;
  logic         head_take;
  logic         head_only;
  logic         head_close;
  logic         close_take;
  logic         head_error;
  logic [3:0]   head_action;
  logic         beat_free;
  logic         beat_move;

  // Issue decode
  logic         issue_done;
  logic         issue_free;
  logic [3:0]   next_phase;
  logic [2:0]   push_count;
  logic [ENTRY_BITS-1:0] push_entry [4];
  logic         push;
  logic         level_step;
  logic         vc1_step;
  logic         runs_step;
  logic         runs_last;

  // Formed on the move to the issue stage
  logic [40:0]  elem_record [3];
  logic [2:0]   elem_keep;
  logic         elem_error;
  logic [122:0] elem_payload;
  logic [1:0]   elem_count;
  logic [1:0]  elem_place [3];
  logic [4:0]   n_c;
  logic [2:0]   token_table;
  logic [11:0]  token_signs;
  logic [40:0]  token_record;
  logic [4:0]   tz_table;
  logic [4:0]   tz_symbol;
  logic         cbf_left;
  logic         cbf_up;
  logic [9:0]   cbf_ctx;
  logic [4:0]   zeros_below [16];
  logic [4:0]   ones_above [16];
  logic [15:0]  emit;
  logic         has_levels;
  logic         has_tz;

  // Level chain
  logic [6:0]   suffix_state [5];
  logic [2:0]   suffix_code [4];
  logic [5:0]   exceeds [4];
  logic [15:0]  level [4];
  logic [40:0]  level_record [4];
  logic [40:0]  vc1_record [4];

  // Runs
  logic [40:0]  run_record [4];
  logic [3:0]   lane_valid;
  logic         rank_follows;

  // Record output
  logic         out_load;
  logic [2:0]   pop_count;
  logic [ENTRY_BITS-1:0] head_entry [VLC_ENGINES];
  logic [VLC_ENGINES-1:0] lane_take;
  logic [3:0]   lane_level_error;
  logic         level_error;
  logic         any_error;

  function automatic logic [40:0] table_record(input logic [4:0] table_id, input logic [6:0] symbol);
    return {3'd4, table_id, 10'd0, symbol, 16'd0};
  endfunction

  function automatic logic [40:0] command(input logic [2:0] code);
    return {3'd7, 2'd0, code, 33'd0};
  endfunction

  // Smallest magnitude whose levelCode needs level_prefix above 15, for each
  // suffixLength. The sign never changes it, and the -2 adjustment adds one.
  function automatic logic [15:0] level_limit(input logic [2:0] suffix_length);
    case (suffix_length)
      3'd0, 3'd1: return 16'd2064;
      3'd2:       return 16'd2079;
      3'd3:       return 16'd2109;
      3'd4:       return 16'd2169;
      3'd5:       return 16'd2289;
      default:    return 16'd2529;
    endcase
  endfunction

  // ==========================================================================
  // Head of the header FIFO
  // ==========================================================================

  assign head_kind     = hdr_data[127:124];
  assign head_is_block = head_kind == KIND_BLOCK;

  always_comb begin
    case (head_kind)
      KIND_BLOCK:                   head_ready_kind = block_valid & nbr_ready;
      KIND_SLICE, KIND_MBEND:       head_ready_kind = nbr_ready;
      default:                      head_ready_kind = 1'b1;
    endcase
  end

  always_comb begin
    head_only  = 1'b0;
    head_error = 1'b0;
    case (head_kind)
      KIND_SLICE: begin
        head_error = in_slice;
      end
      KIND_ELEM: begin
        head_only  = (slice_std == STD_CABAC) & started;
        head_error = head_only;
      end
      KIND_CELEM: begin
        head_only  = ~in_slice | (slice_std != STD_CABAC) | ~started | terminated;
        head_error = head_only;
      end
      KIND_CSTART: begin
        head_only  = ~in_slice | (slice_std != STD_CABAC) | started;
        head_error = head_only;
      end
      KIND_MBEND: begin
        head_only = 1'b1;
      end
      KIND_END: begin
        head_error = (slice_std == STD_CABAC) & started & ~terminated;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    case (head_kind)
      KIND_SLICE:  head_action = head_close ? ACT_CELEM : ACT_SLICE;
      KIND_ELEM:   head_action = ACT_ELEM;
      KIND_CELEM:  head_action = ACT_CELEM;
      KIND_CSTART: head_action = ACT_CSTART;
      KIND_BLOCK:  head_action = (slice_std == STD_CABAC) ? ACT_CABAC : (hdr_data[123:121] == CAT_VC1) ? ACT_VC1 : ACT_CAVLC;
      default:     head_action = ((slice_std == STD_CABAC) & started) ? ACT_END_CABAC : ACT_END;
    endcase
  end

  // A SLICE inside an open arithmetic-coded part stays at the head while the
  // terminate bin of 1 is issued in its place. The coder then flushes and the
  // concatenator leaves its CABAC mode, which nothing else would end.
  assign head_close  = (head_kind == KIND_SLICE) & in_slice & (slice_std == STD_CABAC) & started & ~terminated;

  // Beats that issue nothing, and dropped ones, leave at the head
  assign beat_free   = ~beat_valid | beat_move;
  assign head_take   = hdr_valid & head_ready_kind & (head_only | beat_free) & ~head_close;
  assign close_take  = hdr_valid & head_ready_kind & beat_free & head_close;
  assign hdr_ready   = head_ready_kind & (head_only | beat_free) & ~head_close;
  assign block_ready = head_take & head_is_block;

  // Neighbour row
  assign nbr_slice     = head_take & (head_kind == KIND_SLICE);
  assign nbr_mb_cols   = hdr_data[113:105];
  assign nbr_first_col = hdr_data[104:97];
  assign nbr_mb_end    = head_take & (head_kind == KIND_MBEND);
  assign nbr_pcm       = hdr_data[123];
  assign nbr_skip      = hdr_data[122];
  assign nbr_write     = block_ready;
  assign nbr_cabac     = slice_std == STD_CABAC;
  assign nbr_cat       = hdr_data[123:121];
  assign nbr_blk       = hdr_data[120:117];
  assign nbr_comp      = hdr_data[116];
  assign nbr_count     = (block_total > 7'd15) ? 4'd15 : block_total[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_slice   <= 1'b0;
      slice_std  <= 2'd0;
      started    <= 1'b0;
      terminated <= 1'b0;
      beat_valid <= 1'b0;
    end
    else begin
      if (head_take) begin
        case (head_kind)
          KIND_SLICE: begin
            in_slice   <= 1'b1;
            slice_std  <= hdr_data[123:122];
            started    <= 1'b0;
            terminated <= 1'b0;
          end
          KIND_CSTART: begin
            started <= started | ~head_only;
          end
          KIND_CELEM: begin
            terminated <= terminated | (~head_only & (hdr_data[123:120] == 4'd2) & hdr_data[0]);
          end
          KIND_END: begin
            in_slice <= 1'b0;
          end
          default: begin
          end
        endcase
      end
      if (close_take) begin
        terminated <= 1'b1;
      end
      if ((head_take & ~head_only) | close_take) begin
        beat_valid <= 1'b1;
      end
      else if (beat_move) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((head_take & ~head_only) | close_take) begin
      beat_action      <= head_action;
      beat_data        <= head_close ? TERM_ONE : hdr_data;
      beat_term_needed <= ~terminated;
      beat_total       <= block_total;
      beat_ones        <= block_ones;
      beat_signs       <= block_signs;
      beat_last        <= block_last;
      beat_map         <= block_map;
      beat_left        <= nbr_left;
      beat_up          <= nbr_up;
      beat_left_avail  <= nbr_left_avail;
      beat_up_avail    <= nbr_up_avail;
    end
  end

  // ==========================================================================
  // Decode to issue
  // ==========================================================================

  // ELEM records without bits are dropped, and reserved ones flag an error
  always_comb begin
    elem_error   = 1'b0;
    elem_payload = '0;
    elem_count   = 2'd0;
    for (int index = 0; index < 3; index++) begin
      elem_record[index] = beat_data[41*index +: 41];
      elem_keep[index]   = (elem_record[index][40:38] != 3'd7)
                         & ((elem_record[index][40:38] != 3'd0) | (elem_record[index][15:12] != 4'd0));
      elem_error         = elem_error | (elem_record[index][40:38] == 3'd7);
      elem_place[index]  = elem_count;
      elem_count         = elem_count + {1'b0, elem_keep[index]};
    end

    // Each slot picks its record by comparison, so that no write uses a
    // variable index
    for (int slot = 0; slot < 3; slot++) begin
      for (int index = 0; index < 3; index++) begin
        if (elem_keep[index] && elem_place[index] == 2'(slot)) begin
          elem_payload[ENTRY_BITS*slot +: ENTRY_BITS] = elem_record[index];
        end
      end
    end
  end

  // nC from the neighbouring blocks and coeff_token
  always_comb begin
    if (beat_left_avail & beat_up_avail) begin
      n_c = 5'(({1'b0, beat_left} + {1'b0, beat_up} + 5'd1) >> 1);
    end
    else if (beat_left_avail) begin
      n_c = {1'b0, beat_left};
    end
    else if (beat_up_avail) begin
      n_c = {1'b0, beat_up};
    end
    else begin
      n_c = 5'd0;
    end
    if (beat_data[123:121] == CAT_CHROMA_DC) begin
      token_table = 3'd4;
    end
    else if (n_c < 5'd2) begin
      token_table = 3'd0;
    end
    else if (n_c < 5'd4) begin
      token_table = 3'd1;
    end
    else if (n_c < 5'd8) begin
      token_table = 3'd2;
    end
    else begin
      token_table = 3'd3;
    end
  end

  // Signs of the trailing ones, highest frequency first
  always_comb begin
    case (beat_ones)
      2'd1:    token_signs = {11'd0, beat_signs[0]};
      2'd2:    token_signs = {10'd0, beat_signs[0], beat_signs[1]};
      2'd3:    token_signs = {9'd0, beat_signs[0], beat_signs[1], beat_signs[2]};
      default: token_signs = 12'd0;
    endcase
  end

  assign token_record = {3'd4, 2'd0, token_table, 10'd0, beat_total[4:0], beat_ones, 2'd0, beat_ones, token_signs};
  assign tz_table     = ((beat_data[123:121] == CAT_CHROMA_DC) ? 5'd20 : 5'd5) + beat_total[4:0];
  assign tz_symbol    = 5'({1'b0, beat_last} + 7'd1 - {1'b0, beat_total[5:0]});
  assign has_levels   = beat_total > {5'd0, beat_ones};
  assign has_tz       = (beat_total != 7'd0) & (beat_total < beat_data[110:104]);

  // coded_block_flag ctxIdxInc, an unavailable neighbour counting as intra
  assign cbf_left = beat_left_avail ? (beat_left != 4'd0) : beat_data[115];
  assign cbf_up   = beat_up_avail ? (beat_up != 4'd0) : beat_data[115];
  assign cbf_ctx  = 10'd85 + {5'd0, beat_data[123:121], 2'd0} + {8'd0, cbf_up, cbf_left};

  // Positions below and above each coefficient, summed in log-depth trees
  always_comb begin
    logic [4:0] below [5][16];
    logic [4:0] above [5][16];
    for (int position = 0; position < 16; position++) begin
      below[0][position] = (position > 0) ? {4'd0, ~beat_map[(position + 15) % 16]} : 5'd0;
      above[0][position] = (position < 15) ? {4'd0, beat_map[(position + 1) % 16]} : 5'd0;
    end
    for (int level_index = 1; level_index < 5; level_index++) begin
      for (int position = 0; position < 16; position++) begin
        if (position >= (1 << (level_index - 1))) begin
          below[level_index][position] = below[level_index-1][position]
                                       + below[level_index-1][(position + 16 - (1 << (level_index - 1))) % 16];
        end
        else begin
          below[level_index][position] = below[level_index-1][position];
        end
        if (position + (1 << (level_index - 1)) < 16) begin
          above[level_index][position] = above[level_index-1][position]
                                       + above[level_index-1][(position + (1 << (level_index - 1))) % 16];
        end
        else begin
          above[level_index][position] = above[level_index-1][position];
        end
      end
    end
    for (int position = 0; position < 16; position++) begin
      zeros_below[position] = below[4][position];
      ones_above[position]  = above[4][position];
      emit[position]        = beat_map[position] & (below[4][position] != 5'd0)
                            & (5'(position) != below[4][position]);
    end
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  assign issue_free = (phase == PH_IDLE) | issue_done;
  assign beat_move  = beat_valid & issue_free;

  // CAVLC level chain, with suffixLength one-hot to keep each step two gates deep
  always_comb begin
    suffix_state[0] = suffix;
    for (int lane = 0; lane < 4; lane++) begin
      level[lane]   = group_sign[lane] ? -group_abs[16*lane +: 16] : group_abs[16*lane +: 16];
      exceeds[lane] = {group_abs[16*lane +: 16] > 16'd96, group_abs[16*lane +: 16] > 16'd48,
                       group_abs[16*lane +: 16] > 16'd24, group_abs[16*lane +: 16] > 16'd12,
                       group_abs[16*lane +: 16] > 16'd6,  group_abs[16*lane +: 16] > 16'd3};
      suffix_code[lane] = 3'd0;
      for (int length = 1; length < 7; length++) begin
        if (suffix_state[lane][length]) begin
          suffix_code[lane] = 3'(length);
        end
      end
      if (3'(lane) < group_count) begin
        suffix_state[lane+1][0] = 1'b0;
        suffix_state[lane+1][1] = (suffix_state[lane][0] | suffix_state[lane][1]) & ~exceeds[lane][0];
        suffix_state[lane+1][2] = ((suffix_state[lane][0] | suffix_state[lane][1]) & exceeds[lane][0])
                                | (suffix_state[lane][2] & ~exceeds[lane][1]);
        suffix_state[lane+1][3] = (suffix_state[lane][2] & exceeds[lane][1]) | (suffix_state[lane][3] & ~exceeds[lane][2]);
        suffix_state[lane+1][4] = (suffix_state[lane][3] & exceeds[lane][2]) | (suffix_state[lane][4] & ~exceeds[lane][3]);
        suffix_state[lane+1][5] = (suffix_state[lane][4] & exceeds[lane][3]) | (suffix_state[lane][5] & ~exceeds[lane][4]);
        suffix_state[lane+1][6] = (suffix_state[lane][5] & exceeds[lane][4]) | suffix_state[lane][6];
      end
      else begin
        suffix_state[lane+1] = suffix_state[lane];
      end
      level_record[lane] = {3'd5, 1'b0, (lane == 0) & first_level, suffix_code[lane], 1'b0, level[lane], 16'd0};
      lane_level_error[lane] = 1'b0;
      for (int length = 0; length < 7; length++) begin
        if (suffix_state[lane][length]
            & ({1'b0, group_abs[16*lane +: 16]} >= {1'b0, level_limit(3'(length))} + {16'd0, (lane == 0) & first_level})) begin
          lane_level_error[lane] = 3'(lane) < group_count;
        end
      end
      vc1_record[lane]   = {3'd6, level[lane][11:10], issue_table,
                            group_end & (3'(lane + 1) == group_count), group_run[6*lane +: 6], level[lane][9:0], 16'd0};
    end
  end

  // run_before lanes. Each coefficient's slot counts down by four a cycle,
  // and lane k takes the slot k. Slot 0 of the first cycle is total_zeros.
  always_comb begin
    rank_follows = 1'b0;
    for (int position = 0; position < 16; position++) begin
      rank_follows = rank_follows | (run_emit[position] & (run_slot[position] == 5'd4));
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] zeros;
      logic [3:0] zeros_next;
      zeros            = 4'd0;
      zeros_next       = 4'd0;
      lane_valid[lane] = runs_first & (lane == 0);
      for (int position = 0; position < 16; position++) begin
        if (run_emit[position] & (run_slot[position] == 5'(lane))) begin
          lane_valid[lane] = 1'b1;
        end
        if (run_map[position] & (run_slot[position] == 5'(lane))) begin
          zeros = zeros | run_zeros[position];
        end
        if (run_map[position] & (run_slot[position] == 5'(lane + 1))) begin
          zeros_next = zeros_next | run_zeros[position];
        end
      end
      if (runs_first & (lane == 0)) begin
        run_record[lane] = table_record(tz_fields[9:5], {2'd0, tz_fields[4:0]});
      end
      else begin
        run_record[lane] = table_record(5'd23 + ((zeros > 4'd7) ? 5'd7 : {1'b0, zeros}), {3'd0, zeros - zeros_next});
      end
    end
  end

  assign level_step  = (phase == PH_LEVELS) & group_valid & fifo_room;
  assign vc1_step    = (phase == PH_VC1) & group_valid & fifo_room;
  assign runs_step   = (phase == PH_RUNS) & fifo_room;
  assign runs_last   = ~rank_follows;
  assign group_ready = level_step | vc1_step;

  always_comb begin
    push_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      push_entry[lane] = '0;
    end
    case (phase)
      PH_PUSH: begin
        push_count = {1'b0, payload_count};
        for (int lane = 0; lane < 3; lane++) begin
          push_entry[lane] = payload[ENTRY_BITS*lane +: ENTRY_BITS];
        end
      end
      PH_LEVELS: begin
        push_count = group_valid ? group_count : 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
          push_entry[lane] = level_record[lane];
        end
      end
      PH_VC1: begin
        push_count = group_valid ? group_count : 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
          push_entry[lane] = vc1_record[lane];
        end
      end
      PH_RUNS: begin
        for (int lane = 0; lane < 4; lane++) begin
          push_entry[lane] = run_record[lane];
          if (lane_valid[lane]) begin
            push_count = 3'(lane + 1);
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign push = fifo_room & ((phase == PH_PUSH) | level_step | vc1_step | (phase == PH_RUNS));

  always_comb begin
    case (phase)
      PH_IDLE:   issue_done = 1'b0;
      PH_PUSH:   issue_done = fifo_room & (after_push == PH_IDLE);
      PH_LEVELS: issue_done = level_step & group_end & (after_levels == PH_IDLE);
      PH_VC1:    issue_done = vc1_step & group_end;
      PH_RUNS:   issue_done = runs_step & runs_last;
      PH_JOB:    issue_done = job_ready & (after_job == PH_IDLE);
      PH_CTX:    issue_done = ~ctx_req & ~ctx_done;
      PH_INIT:   issue_done = init_done;
      PH_DRAIN:  issue_done = (fifo_count == 4'd0) & ~rec_valid & bin_drained;
      default:   issue_done = 1'b1;
    endcase
  end

  // Phase to enter for the decoded beat
  always_comb begin
    case (beat_action)
      ACT_SLICE:     next_phase = (beat_data[123:122] == STD_CABAC) ? PH_CTX : PH_IDLE;
      ACT_ELEM:      next_phase = (elem_count != 2'd0) ? PH_PUSH : PH_IDLE;
      ACT_CAVLC:     next_phase = PH_PUSH;
      ACT_VC1:       next_phase = (beat_total != 7'd0) ? PH_VC1 : PH_IDLE;
      ACT_END_CABAC: next_phase = beat_term_needed ? PH_JOB : PH_PUSH;
      ACT_CSTART:    next_phase = PH_PUSH;
      ACT_END:       next_phase = PH_PUSH;
      default:       next_phase = PH_JOB;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= PH_IDLE;
      init_done   <= 1'b0;
      ctx_req     <= 1'b0;
      arith_start <= 1'b0;
    end
    else begin
      arith_start <= (phase == PH_INIT) & init_done;

      if (ctx_req & ctx_done) begin
        ctx_req   <= 1'b0;
        init_done <= 1'b1;
      end
      else if ((phase == PH_CTX) & issue_done) begin
        ctx_req   <= 1'b1;
        init_done <= 1'b0;
      end

      if (beat_move) begin
        phase <= next_phase;
      end
      else if (issue_done) begin
        phase <= PH_IDLE;
      end
      else if ((phase == PH_PUSH) & fifo_room) begin
        phase <= after_push;
      end
      else if (level_step & group_end) begin
        phase <= after_levels;
      end
      else if ((phase == PH_JOB) & job_ready) begin
        phase <= after_job;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == PH_CTX) & issue_done) begin
      ctx_qp   <= slice_qp;
      ctx_type <= slice_type;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_move) begin
      after_push    <= PH_IDLE;
      after_levels  <= has_tz ? PH_RUNS : PH_IDLE;
      after_job     <= PH_IDLE;
      payload       <= '0;
      payload_count <= 2'd1;
      issue_kind    <= {1'b0, beat_data[121:120]};
      issue_cat     <= beat_data[123:121];
      issue_cbf_ctx <= cbf_ctx;
      issue_coded   <= beat_total != 7'd0;
      issue_last    <= beat_last;
      issue_table   <= beat_data[114:112];
      suffix        <= ((beat_total > 7'd10) & (beat_ones != 2'd3)) ? 7'b0000010 : 7'b0000001;
      first_level   <= beat_ones != 2'd3;
      tz_fields     <= {tz_table, tz_symbol};
      run_map       <= beat_map;
      run_emit      <= emit;
      runs_first    <= 1'b1;
      for (int position = 0; position < 16; position++) begin
        run_slot[position]  <= ones_above[position] + 5'd1;
        run_zeros[position] <= zeros_below[position][3:0];
      end

      case (beat_action)
        ACT_SLICE: begin
          slice_qp   <= beat_data[121:116];
          slice_type <= beat_data[115:114];
        end
        ACT_ELEM: begin
          payload       <= elem_payload;
          payload_count <= elem_count;
        end
        ACT_CELEM: begin
          payload[119:0] <= beat_data[119:0];
        end
        ACT_CSTART: begin
          payload       <= {41'd0, command(CMD_CABAC), command(CMD_ALIGN1)};
          payload_count <= 2'd2;
          after_push    <= PH_INIT;
        end
        ACT_CAVLC: begin
          payload[40:0] <= token_record;
          after_push    <= has_levels ? PH_LEVELS : has_tz ? PH_RUNS : PH_IDLE;
        end
        ACT_CABAC: begin
          issue_kind <= JOB_BLOCK;
        end
        ACT_END: begin
          payload[40:0] <= command(beat_data[123] ? CMD_END_STOP : CMD_END_NOSTOP);
        end
        ACT_END_CABAC: begin
          issue_kind    <= JOB_TERM;
          payload[40:0] <= beat_term_needed ? 41'd1 : command(CMD_END_NOSTOP);
          after_push    <= PH_DRAIN;
          after_job     <= PH_PUSH;
        end
        default: begin
        end
      endcase
    end
    else begin
      if ((phase == PH_JOB) & job_ready & (after_job == PH_PUSH)) begin
        payload[40:0] <= command(CMD_END_NOSTOP);
      end
      if (level_step) begin
        suffix      <= suffix_state[4];
        first_level <= 1'b0;
      end
      if (runs_step) begin
        runs_first <= 1'b0;
        for (int position = 0; position < 16; position++) begin
          run_slot[position] <= run_slot[position] - 5'd4;
        end
      end
    end
  end

  // ==========================================================================
  // CABAC jobs
  // ==========================================================================

  assign job_valid   = phase == PH_JOB;
  assign job_kind    = issue_kind;
  assign job_data    = {payload[119:112], payload[87:0]};
  assign job_cat     = issue_cat;
  assign job_cbf_ctx = issue_cbf_ctx;
  assign job_coded   = issue_coded;
  assign job_last    = issue_last;

  // ==========================================================================
  // Record FIFO
  // ==========================================================================

  assign fifo_room = fifo_count <= 4'd4;

  always_ff @(posedge clk) begin
    if (push) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (3'(lane) < push_count) begin
          fifo[fifo_tail + 3'(lane)] <= push_entry[lane];
        end
      end
    end
  end

  // A command goes out alone, records go out in lane order
  always_comb begin
    pop_count = 3'd0;
    for (int lane = 0; lane < VLC_ENGINES; lane++) begin
      head_entry[lane] = fifo[fifo_head + 3'(lane)];
      lane_take[lane]  = 1'b0;
    end
    if ((fifo_count != 4'd0) & (head_entry[0][40:38] == 3'd7)) begin
      pop_count = 3'd1;
    end
    else begin
      for (int lane = 0; lane < VLC_ENGINES; lane++) begin
        if ((4'(lane) < fifo_count) & (head_entry[lane][40:38] != 3'd7) & (pop_count == 3'(lane))) begin
          lane_take[lane] = 1'b1;
          pop_count       = 3'(lane + 1);
        end
      end
    end
  end

  assign out_load = ~rec_valid | rec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head      <= 3'd0;
      fifo_tail      <= 3'd0;
      fifo_count     <= 4'd0;
      rec_valid      <= 1'b0;
      rec_cmd        <= 3'd0;
      rec_lane_valid <= '0;
    end
    else begin
      if (push) begin
        fifo_tail <= fifo_tail + push_count;
      end
      if (out_load) begin
        fifo_head      <= fifo_head + pop_count;
        rec_valid      <= pop_count != 3'd0;
        rec_cmd        <= ((fifo_count != 4'd0) & (head_entry[0][40:38] == 3'd7)) ? head_entry[0][35:33] : 3'd0;
        rec_lane_valid <= lane_take;
      end
      fifo_count <= fifo_count + {1'b0, push ? push_count : 3'd0} - {1'b0, out_load ? pop_count : 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      for (int lane = 0; lane < VLC_ENGINES; lane++) begin
        rec_data[41*lane +: 41] <= head_entry[lane];
      end
    end
  end

  // ==========================================================================
  // Errors and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      level_error <= 1'b0;
    end
    else begin
      level_error <= level_step & (lane_level_error != 4'd0);
    end
  end

  assign any_error = (head_take & head_error) | (beat_move & (beat_action == ACT_ELEM) & elem_error)
                   | level_error | kind_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      err  <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      err  <= ~ctl_clear & (err | any_error);
      busy <= beat_valid | (phase != PH_IDLE) | (fifo_count != 4'd0) | rec_valid | ctx_req
            | bin_busy | (unit_busy != '0);
    end
  end

endmodule
