// ============================================================================
// blk_scan.sv  Block scanner forming levels, runs and maps
// ============================================================================

module blk_scan (
  input  logic         clk,
  input  logic         rst,

  input  logic         summary_valid,
  output logic         summary_ready,
  input  logic [7:0]   summary_start,
  input  logic [2:0]   summary_cat,
  input  logic [6:0]   summary_ncoef,
  input  logic         summary_cabac,
  input  logic [6:0]   summary_total,
  input  logic [1:0]   summary_ones,
  input  logic [2:0]   summary_signs,
  input  logic [5:0]   summary_last,
  input  logic [15:0]  summary_map,

  output logic         read_req,
  output logic [7:0]   read_addr,
  input  logic [63:0]  read_data,

  output logic         release_valid,
  output logic [7:0]   release_end,

  output logic         block_valid,
  input  logic         block_ready,
  output logic [6:0]   block_total,
  output logic [1:0]   block_ones,
  output logic [2:0]   block_signs,
  output logic [5:0]   block_last,
  output logic [15:0]  block_map,

  output logic         map_valid,
  input  logic         map_ready,
  output logic [63:0]  map_data,

  output logic         group_vlc_valid,
  input  logic         group_vlc_ready,
  output logic         group_cabac_valid,
  input  logic         group_cabac_ready,
  output logic [3:0]   group_sign,
  output logic [63:0]  group_abs,
  output logic [23:0]  group_run,
  output logic [2:0]   group_count,
  output logic         group_end,
  output logic [2:0]   group_cat,

  output logic         busy
);

  localparam int         QUEUE_DEPTH  = 3;
  localparam int         ENTRY_BITS   = 100;
  localparam logic [2:0] CAT_LUMA_8X8 = 3'd5;
  localparam logic [2:0] CAT_VC1      = 3'd6;

  // Next block
  logic         next_valid;
  logic [7:0]   next_start;
  logic [6:0]   next_ncoef;
  logic [2:0]   next_cat;
  logic         next_cabac;
  logic         next_coded;
  logic [15:0]  next_map;
  logic [15:0]  next_emit;

  // Block being read
  logic         scan_valid;
  logic [7:0]   scan_start;
  logic [7:0]   scan_end;
  logic [2:0]   scan_cat;
  logic         scan_cabac;
  logic         scan_forward;
  logic         scan_wide;
  logic         scan_first;
  logic         scan_map_read;
  logic         scan_map_inline;
  logic [15:0]  scan_map;
  logic [15:0]  scan_emit;
  logic [15:0]  scan_words;
  logic [4:0]   scan_map_word;

  // Read tags
  logic         tag_valid_1;
  logic         tag_map_1;
  logic [3:0]   tag_word_1;
  logic [3:0]   tag_mask_1;
  logic         tag_first_1;
  logic         tag_end_1;
  logic         tag_forward_1;
  logic         tag_cabac_1;
  logic [2:0]   tag_cat_1;
  logic         tag_valid_2;
  logic         tag_map_2;
  logic [3:0]   tag_word_2;
  logic [3:0]   tag_mask_2;
  logic         tag_first_2;
  logic         tag_end_2;
  logic         tag_forward_2;
  logic         tag_cabac_2;
  logic [2:0]   tag_cat_2;
  logic         tag_valid_3;
  logic         tag_map_3;
  logic [3:0]   tag_word_3;
  logic [3:0]   tag_mask_3;
  logic         tag_first_3;
  logic         tag_end_3;
  logic         tag_forward_3;
  logic         tag_cabac_3;
  logic [2:0]   tag_cat_3;

  // Captured word
  logic         word_valid;
  logic [63:0]  word_data;
  logic [3:0]   word_index;
  logic [3:0]   word_mask;
  logic         word_first;
  logic         word_end;
  logic         word_forward;
  logic         word_cabac;
  logic [2:0]   word_cat;
  logic [6:0]   previous_position;

  // Output queues
  logic [ENTRY_BITS-1:0] queue [QUEUE_DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [1:0]   queue_count;
  logic [1:0]   queue_pending;
  logic         map_pending;

  logic         intake;
  logic         advance;
  logic         scan_done;
  logic         map_slot;
  logic         queue_slot;
  logic         map_issue;
  logic         word_issue;
  logic         map_push;
  logic         queue_push;
  logic         queue_pop;
  logic [3:0]   high_word;
  logic [3:0]   low_word;
  logic [3:0]   issue_word;
  logic [15:0]  remaining_words;
  logic [15:0]  intake_emit;
  logic [1:0]   ones_above [5][16];
  logic [4:0]   coded_words;
  logic         next_vc1;
  logic         next_wide;
  logic [15:0]  next_words;
  logic         next_map_read;

  logic [15:0]  coefficient [4];
  logic [3:0]   nonzero;
  logic [3:0]   sign;
  logic [15:0]  magnitude [4];
  logic [5:0]   run [4];
  logic [6:0]   position_before [4];
  logic [3:0]   ordered_nonzero;
  logic [3:0]   ordered_sign;
  logic [15:0]  ordered_magnitude [4];
  logic [5:0]   ordered_run [4];
  logic [3:0]   packed_sign;
  logic [63:0]  packed_magnitude;
  logic [23:0]  packed_run;
  logic [2:0]   packed_count;
  logic [2:0]  packed_before [4];
  logic [ENTRY_BITS-1:0] queue_entry;
  logic         head_cabac;

  function automatic logic [1:0] saturated_sum(input logic [1:0] first, input logic [1:0] second);
    logic [2:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // ==========================================================================
  // Intake
  // ==========================================================================

  // Trailing ones never need the array, so CAVLC emits only the positions
  // below the top TrailingOnes nonzero coefficients. The count of set bits
  // above each position saturates at 3 and is summed in a log-depth tree.
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      ones_above[0][position] = (position < 15) ? {1'b0, summary_map[(position + 1) % 16]} : 2'd0;
    end
    for (int level = 1; level < 5; level++) begin
      for (int position = 0; position < 16; position++) begin
        if (position + (1 << (level - 1)) < 16) begin
          ones_above[level][position] = saturated_sum(ones_above[level-1][position],
                                                      ones_above[level-1][(position + (1 << (level - 1))) % 16]);
        end
        else begin
          ones_above[level][position] = ones_above[level-1][position];
        end
      end
    end
    for (int position = 0; position < 16; position++) begin
      intake_emit[position] = summary_map[position] & (ones_above[4][position] >= summary_ones);
    end
  end

  assign intake        = summary_valid & (~block_valid | block_ready) & (~next_valid | advance);
  assign summary_ready = intake;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      next_valid  <= 1'b0;
    end
    else begin
      if (intake) begin
        block_valid <= 1'b1;
      end
      else if (block_ready) begin
        block_valid <= 1'b0;
      end
      if (intake) begin
        next_valid <= 1'b1;
      end
      else if (advance) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake) begin
      block_total <= summary_total;
      block_ones  <= summary_ones;
      block_signs <= summary_signs;
      block_last  <= summary_last;
      block_map   <= summary_map;
      next_start  <= summary_start;
      next_ncoef  <= summary_ncoef;
      next_cat    <= summary_cat;
      next_cabac  <= summary_cabac;
      next_coded  <= summary_total != 7'd0;
      next_map    <= summary_map;
      next_emit   <= (~summary_cabac & (summary_cat != CAT_VC1)) ? intake_emit : summary_map;
    end
  end

  // ==========================================================================
  // Block setup
  // ==========================================================================

  assign coded_words   = (next_ncoef > 7'd64) ? 5'd16 : next_ncoef[6:2] + {4'd0, next_ncoef[1:0] != 2'd0};
  assign next_vc1      = ~next_cabac & (next_cat == CAT_VC1);
  assign next_wide     = next_ncoef > 7'd16;
  assign next_map_read = next_cabac & next_coded & (next_cat == CAT_LUMA_8X8);

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      if (next_wide) begin
        next_words[word] = next_map[word];
      end
      else if (word < 4) begin
        next_words[word] = next_emit[4*(word%4) +: 4] != 4'd0;
      end
      else begin
        next_words[word] = 1'b0;
      end
    end
  end

  assign advance = next_valid & (~scan_valid | scan_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end
    else if (advance) begin
      scan_valid <= 1'b1;
    end
    else if (scan_done) begin
      scan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      scan_start      <= next_start;
      scan_end        <= next_start + {3'd0, coded_words} + {7'd0, next_map_read};
      scan_map_word   <= coded_words;
      scan_cat        <= next_cat;
      scan_cabac      <= next_cabac;
      scan_forward    <= next_vc1;
      scan_wide       <= next_wide;
      scan_first      <= 1'b1;
      scan_map_read   <= next_map_read;
      scan_map_inline <= next_cabac & next_coded & (next_cat != CAT_LUMA_8X8);
      scan_map        <= next_map;
      scan_emit       <= next_emit;
      scan_words      <= next_coded ? next_words : 16'd0;
    end
    else begin
      if (map_issue) begin
        scan_map_read   <= 1'b0;
        scan_map_inline <= 1'b0;
      end
      if (word_issue) begin
        scan_words <= remaining_words;
        scan_first <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  always_comb begin
    high_word = 4'd0;
    low_word  = 4'd0;
    for (int word = 0; word < 16; word++) begin
      if (scan_words[word]) begin
        high_word = 4'(word);
      end
    end
    for (int word = 15; word >= 0; word--) begin
      if (scan_words[word]) begin
        low_word = 4'(word);
      end
    end
  end

  assign issue_word      = scan_forward ? low_word : high_word;
  assign remaining_words = scan_words & ~(16'd1 << issue_word);

  // A map takes the single map credit, and each word read a group credit
  assign map_slot   = ~map_pending & ~map_valid;
  assign queue_slot = {1'b0, queue_count} + {1'b0, queue_pending} < 3'(QUEUE_DEPTH);
  assign map_issue  = scan_valid & (scan_map_read | scan_map_inline) & map_slot;
  assign word_issue = scan_valid & ~scan_map_read & ~scan_map_inline & (scan_words != 16'd0) & queue_slot;
  assign scan_done  = scan_valid & ~scan_map_read & ~scan_map_inline
                    & ((scan_words == 16'd0) | (word_issue & (remaining_words == 16'd0)));

  // The request is a register, so the buffer's write decisions never wait
  // on this unit's issue logic. The data returns three cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_req      <= 1'b0;
      release_valid <= 1'b0;
      tag_valid_1   <= 1'b0;
      tag_valid_2   <= 1'b0;
      tag_valid_3   <= 1'b0;
    end
    else begin
      read_req      <= (map_issue & scan_map_read) | word_issue;
      release_valid <= scan_done;
      tag_valid_1   <= (map_issue & scan_map_read) | word_issue;
      tag_valid_2   <= tag_valid_1;
      tag_valid_3   <= tag_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_addr     <= scan_start + (word_issue ? {4'd0, issue_word} : {3'd0, scan_map_word});
    release_end   <= scan_end;
    tag_map_1     <= ~word_issue;
    tag_word_1    <= issue_word;
    tag_mask_1    <= scan_wide ? 4'hf : scan_emit[4*issue_word[1:0] +: 4];
    tag_first_1   <= scan_first;
    tag_end_1     <= remaining_words == 16'd0;
    tag_forward_1 <= scan_forward;
    tag_cabac_1   <= scan_cabac;
    tag_cat_1     <= scan_cat;
    tag_map_2     <= tag_map_1;
    tag_word_2    <= tag_word_1;
    tag_mask_2    <= tag_mask_1;
    tag_first_2   <= tag_first_1;
    tag_end_2     <= tag_end_1;
    tag_forward_2 <= tag_forward_1;
    tag_cabac_2   <= tag_cabac_1;
    tag_cat_2     <= tag_cat_1;
    tag_map_3     <= tag_map_2;
    tag_word_3    <= tag_word_2;
    tag_mask_3    <= tag_mask_2;
    tag_first_3   <= tag_first_2;
    tag_end_3     <= tag_end_2;
    tag_forward_3 <= tag_forward_2;
    tag_cabac_3   <= tag_cabac_2;
    tag_cat_3     <= tag_cat_2;
  end

  // ==========================================================================
  // Significance maps
  // ==========================================================================

  assign map_push = tag_valid_3 & tag_map_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid   <= 1'b0;
      map_pending <= 1'b0;
    end
    else begin
      if (map_issue & scan_map_inline) begin
        map_valid <= 1'b1;
      end
      else if (map_push) begin
        map_valid <= 1'b1;
      end
      else if (map_ready) begin
        map_valid <= 1'b0;
      end
      if (map_issue & scan_map_read) begin
        map_pending <= 1'b1;
      end
      else if (map_push) begin
        map_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_issue & scan_map_inline) begin
      map_data <= {48'd0, scan_map};
    end
    else if (map_push) begin
      map_data <= read_data;
    end
  end

  // ==========================================================================
  // Word capture
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= tag_valid_3 & ~tag_map_3;
    end
  end

  always_ff @(posedge clk) begin
    word_data    <= read_data;
    word_index   <= tag_word_3;
    word_mask    <= tag_mask_3;
    word_first   <= tag_first_3;
    word_end     <= tag_end_3;
    word_forward <= tag_forward_3;
    word_cabac   <= tag_cabac_3;
    word_cat     <= tag_cat_3;
  end

  // ==========================================================================
  // Levels and runs
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      coefficient[lane] = word_data[16*lane +: 16];
      nonzero[lane]     = word_mask[lane] & (coefficient[lane] != 16'd0);
      sign[lane]        = coefficient[lane][15];
      magnitude[lane]   = sign[lane] ? -coefficient[lane] : coefficient[lane];
    end

    // Runs count zeros since the previous nonzero coefficient in scan order
    position_before[0] = word_first ? 7'h7f : previous_position;
    for (int lane = 1; lane < 4; lane++) begin
      position_before[lane] = nonzero[lane-1] ? {1'b0, word_index, 2'(lane - 1)} : position_before[lane-1];
    end
    for (int lane = 0; lane < 4; lane++) begin
      run[lane] = 6'({1'b0, word_index, 2'(lane)} - position_before[lane] - 7'd1);
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (word_forward) begin
        ordered_nonzero[lane]   = nonzero[lane];
        ordered_sign[lane]      = sign[lane];
        ordered_magnitude[lane] = magnitude[lane];
        ordered_run[lane]       = run[lane];
      end
      else begin
        ordered_nonzero[lane]   = nonzero[3-lane];
        ordered_sign[lane]      = sign[3-lane];
        ordered_magnitude[lane] = magnitude[3-lane];
        ordered_run[lane]       = run[3-lane];
      end
    end

    // Each slot picks its lane by comparison, so that no write uses a
    // variable index
    packed_sign      = 4'd0;
    packed_magnitude = 64'd0;
    packed_run       = 24'd0;
    packed_count     = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      packed_before[lane] = packed_count;
      packed_count        = packed_count + {2'd0, ordered_nonzero[lane]};
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ordered_nonzero[lane] && packed_before[lane] == 3'(slot)) begin
          packed_sign[slot]               = ordered_sign[lane];
          packed_magnitude[16*slot +: 16] = ordered_magnitude[lane];
          packed_run[6*slot +: 6]         = ordered_run[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & word_forward & (nonzero != 4'd0)) begin
      previous_position <= {1'b0, word_index,
                            nonzero[3] ? 2'd3 : nonzero[2] ? 2'd2 : nonzero[1] ? 2'd1 : 2'd0};
    end
  end

  // ==========================================================================
  // Group queue
  // ==========================================================================

  assign queue_push  = word_valid;
  assign queue_entry = {word_cabac, word_cat, word_end, packed_count, packed_run, packed_magnitude, packed_sign};
  assign head_cabac  = queue[queue_head][ENTRY_BITS-1];

  assign {group_cat, group_end, group_count, group_run, group_abs, group_sign} = queue[queue_head][ENTRY_BITS-2:0];

  assign group_vlc_valid   = (queue_count != 2'd0) & ~head_cabac;
  assign group_cabac_valid = (queue_count != 2'd0) & head_cabac;
  assign queue_pop         = (group_vlc_valid & group_vlc_ready) | (group_cabac_valid & group_cabac_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head    <= 2'd0;
      queue_tail    <= 2'd0;
      queue_count   <= 2'd0;
      queue_pending <= 2'd0;
    end
    else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count   <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      queue_pending <= queue_pending + {1'b0, word_issue} - {1'b0, queue_push};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= queue_entry;
    end
  end

  assign busy = block_valid | next_valid | scan_valid | map_valid | map_pending
              | (queue_count != 2'd0) | (queue_pending != 2'd0);

endmodule
