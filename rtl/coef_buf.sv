// ============================================================================
// coef_buf.sv  Coefficient buffer with per-block summaries
// ============================================================================

module coef_buf (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] in_data,
  input  logic         in_block,
  input  logic         in_last,
  input  logic         in_cabac,
  input  logic         in_valid,
  output logic         in_ready,

  output logic         summary_valid,
  input  logic         summary_ready,
  output logic [7:0]   summary_start,
  output logic [2:0]   summary_cat,
  output logic [6:0]   summary_ncoef,
  output logic         summary_cabac,
  output logic [6:0]   summary_total,
  output logic [1:0]   summary_ones,
  output logic [2:0]   summary_signs,
  output logic [5:0]   summary_last,
  output logic [15:0]  summary_map,

  input  logic         read_req,
  input  logic [7:0]   read_addr,
  output logic [63:0]  read_data,

  input  logic         release_valid,
  input  logic [7:0]   release_end,

  output logic         busy,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  localparam int          BEAT_BITS    = 147;
  localparam int          QUEUE_DEPTH  = 2;
  localparam int          ENTRY_BITS   = 53;
  localparam logic [2:0]  CAT_LUMA_8X8 = 3'd5;

  // Input beats
  logic [BEAT_BITS-1:0] beat_queue [3];
  logic [1:0]   beat_head;
  logic [1:0]   beat_second;
  logic [1:0]   beat_tail;
  logic [2:0]   beat_sum;
  logic [1:0]   beat_count;
  logic         head_valid;
  logic         head_block;
  logic         head_last;
  logic         head_cabac;
  logic [127:0] head_data;
  logic [7:0]   head_nonzero;
  logic [7:0]   head_one;
  logic [7:0]   in_nonzero;
  logic [7:0]   in_one;
  logic         next_block;
  logic         next_last;
  logic         next_cabac;
  logic [2:0]   next_cat;
  logic [6:0]   next_ncoef;

  // Only the header fields of the beat behind the head are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BEAT_BITS-1:0] next_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         setup_last;
  logic         setup_cabac;
  logic [2:0]   setup_cat;
  logic [6:0]   setup_ncoef;
  logic         chained;
  logic         head_high;

  // Block being written
  logic         block_open;
  logic         block_commit;
  logic         block_map_word;
  logic [7:0]   block_start;
  logic [4:0]   block_words;
  logic [5:0]   block_word;
  logic [2:0]   block_cat;
  logic [6:0]   block_ncoef;
  logic         block_cabac;
  logic [6:0]   block_total;
  logic [1:0]   block_ones;
  logic [2:0]   block_signs;
  logic [5:0]   block_last;
  logic [63:0]  block_map;

  // Space and descriptor queue
  logic [7:0]   alloc_ptr;
  logic [7:0]   tail_ptr;
  logic [7:0]   used_words;
  logic [7:0]   alloc_next;
  logic [7:0]   alloc_head;
  logic [7:0]   alloc_chain;
  logic [7:0]   tail_next;
  logic         space;
  logic [ENTRY_BITS-1:0] queue [QUEUE_DEPTH];
  logic         queue_head;
  logic         queue_tail;
  logic [1:0]   queue_count;
  logic         queue_room;

  // SRAM port registers
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [63:0]  sram_wdata;

  logic         take;
  logic         head_done;
  logic [1:0]   beat_count_next;
  logic [4:0]   new_words;
  logic         new_map_word;
  logic         block_setup;
  logic         low_need;
  logic         high_need;
  logic         current_high;
  logic         current_need;
  logic         beat_step;
  logic         beat_done;
  logic         last_done;
  logic         map_issue;
  logic         word_issue;
  logic         write_issue;
  logic         push;
  logic         pop;
  logic [5:0]   word_index;
  logic [63:0]  word_data;
  logic [3:0]   word_nonzero;
  logic [3:0]   word_one;
  logic [3:0]   word_sign;
  logic [6:0]   total_next;
  logic [1:0]   ones_next;
  logic [2:0]   signs_next;
  logic [5:0]   last_next;
  logic [63:0]  map_next;
  logic [15:0]  word_mask;
  logic [ENTRY_BITS-1:0] push_entry;

  // Words of a block, one per four coefficients and at most 16, plus the
  // significance map word of a CABAC 8x8 block
  function automatic logic [4:0] block_area(input logic [6:0] ncoef, input logic cabac, input logic [2:0] cat);
    logic [4:0] words;
    words = (ncoef > 7'd64) ? 5'd16 : ncoef[6:2] + {4'd0, ncoef[1:0] != 2'd0};
    return words + {4'd0, cabac & (cat == CAT_LUMA_8X8)};
  endfunction

  // ==========================================================================
  // Input beats
  // ==========================================================================

  // Three entries keep the input flowing when a block's last beat and the
  // next BLOCK beat leave in one cycle.
  assign beat_second = (beat_head == 2'd2) ? 2'd0 : beat_head + 2'd1;
  assign beat_sum    = {1'b0, beat_head} + {1'b0, beat_count};
  assign beat_tail   = (beat_sum >= 3'd3) ? 2'(beat_sum - 3'd3) : beat_sum[1:0];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      in_nonzero[lane] = in_data[16*lane +: 16] != 16'd0;
      in_one[lane]     = (in_data[16*lane +: 16] == 16'h0001) | (in_data[16*lane +: 16] == 16'hffff);
    end
  end

  assign take            = in_valid & in_ready;
  assign head_valid      = beat_count != 2'd0;
  assign head_done       = block_setup | beat_done;
  assign beat_count_next = beat_count + {1'b0, take} - {1'b0, head_done} - {1'b0, chained};

  assign {head_block, head_last, head_cabac, head_nonzero, head_one, head_data} = beat_queue[beat_head];
  assign next_entry = beat_queue[beat_second];
  assign next_block = next_entry[BEAT_BITS-1];
  assign next_last  = next_entry[BEAT_BITS-2];
  assign next_cabac = next_entry[BEAT_BITS-3];
  assign next_cat   = next_entry[123:121];
  assign next_ncoef = next_entry[110:104];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready   <= 1'b0;
      beat_head  <= 2'd0;
      beat_count <= 2'd0;
    end
    else begin
      in_ready   <= beat_count_next != 2'd3;
      beat_count <= beat_count_next;
      if (chained) begin
        beat_head <= (beat_second == 2'd2) ? 2'd0 : beat_second + 2'd1;
      end
      else if (head_done) begin
        beat_head <= beat_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_queue[beat_tail] <= {in_block, in_last, in_cabac, in_nonzero, in_one, in_data};
    end
  end

  // ==========================================================================
  // Block setup
  // ==========================================================================

  // The BLOCK beat behind a block's last coefficient beat is set up in the
  // same cycle, so the SRAM sees no idle cycle between blocks.
  assign setup_last  = chained ? next_last : head_last;
  assign setup_cabac = chained ? next_cabac : head_cabac;
  assign setup_cat   = chained ? next_cat : head_data[123:121];
  assign setup_ncoef = chained ? next_ncoef : head_data[110:104];

  assign new_words    = block_area(setup_ncoef, 1'b0, 3'd0);
  assign new_map_word = setup_cabac & (setup_cat == CAT_LUMA_8X8);
  // Both candidate sums are formed ahead of the late chaining decision
  assign alloc_head  = alloc_ptr + {3'd0, block_area(head_data[110:104], head_cabac, head_data[123:121])};
  assign alloc_chain = alloc_ptr + {3'd0, block_area(next_ncoef, next_cabac, next_cat)};
  assign alloc_next  = chained ? alloc_chain : block_setup ? alloc_head : alloc_ptr;
  assign tail_next   = release_valid ? release_end : tail_ptr;
  assign used_words  = alloc_ptr - tail_next;

  // A block needs at most 17 words, and one may be allocated in the cycle
  // the check is registered. The check leaves one word of the 256 free, so
  // equal pointers always mean empty.
  assign block_setup = (head_valid & head_block & ~block_open & space) | chained;
  assign chained     = push & last_done & (beat_count >= 2'd2) & next_block & space;

  // ==========================================================================
  // Coefficient words
  // ==========================================================================

  // Zero words are never written, and their descriptor bit tells the reader
  // to skip them.
  assign low_need     = ({1'b0, block_word} < {2'b0, block_words}) & (head_nonzero[3:0] != 4'd0);
  assign high_need    = ({1'b0, block_word} + 7'd1 < {2'b0, block_words}) & (head_nonzero[7:4] != 4'd0);
  assign current_high = head_high | ~low_need;
  assign current_need = current_high ? high_need : low_need;
  assign beat_step    = head_valid & ~head_block & block_open & ~block_commit;
  assign word_issue   = beat_step & current_need & ~read_req;
  assign beat_done    = beat_step & (~current_need | (~read_req & (current_high | ~high_need)));
  assign last_done    = beat_done & head_last;

  assign word_index   = block_word + {5'd0, current_high};
  assign word_data    = current_high ? head_data[127:64] : head_data[63:0];
  assign word_nonzero = current_high ? head_nonzero[7:4] : head_nonzero[3:0];
  assign word_one     = current_high ? head_one[7:4] : head_one[3:0];
  assign word_sign    = {word_data[63], word_data[47], word_data[31], word_data[15]};

  // Running summaries in scan order, including the word written this cycle
  always_comb begin
    total_next = block_total;
    ones_next  = block_ones;
    signs_next = block_signs;
    last_next  = block_last;
    map_next   = block_map;
    if (word_issue) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (word_nonzero[lane]) begin
          total_next = total_next + 7'd1;
          signs_next = {signs_next[1:0], word_sign[lane]};
          last_next  = {word_index[3:0], 2'(lane)};
          if (~word_one[lane]) begin
            ones_next = 2'd0;
          end
          else if (ones_next != 2'd3) begin
            ones_next = ones_next + 2'd1;
          end
        end
      end
      for (int word = 0; word < 16; word++) begin
        if (word_index[3:0] == 4'(word)) begin
          map_next[4*word +: 4] = word_nonzero;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open   <= 1'b0;
      block_commit <= 1'b0;
      head_high    <= 1'b0;
      alloc_ptr    <= 8'd0;
      tail_ptr     <= 8'd0;
      space        <= 1'b0;
    end
    else begin
      alloc_ptr <= alloc_next;
      tail_ptr  <= tail_next;
      space     <= used_words <= 8'd221;
      if (word_issue & ~beat_done) begin
        head_high <= 1'b1;
      end
      if (beat_done) begin
        head_high    <= 1'b0;
        block_commit <= head_last;
      end
      if (push) begin
        block_open   <= 1'b0;
        block_commit <= 1'b0;
      end
      if (block_setup) begin
        block_open   <= 1'b1;
        block_commit <= setup_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_setup) begin
      block_start    <= alloc_ptr;
      block_words    <= new_words;
      block_map_word <= new_map_word;
      block_word     <= 6'd0;
      block_cat      <= setup_cat;
      block_ncoef    <= setup_ncoef;
      block_cabac    <= setup_cabac;
      block_total    <= 7'd0;
      block_ones     <= 2'd0;
      block_signs    <= 3'd0;
      block_last     <= 6'd0;
      block_map      <= 64'd0;
    end
    else begin
      block_total <= total_next;
      block_ones  <= ones_next;
      block_signs <= signs_next;
      block_last  <= last_next;
      block_map   <= map_next;
      if (beat_done) begin
        block_word <= block_word + 6'd2;
      end
      if (map_issue) begin
        block_map_word <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // A read from the scanner always gets the port, because it only asks for
  // committed blocks and writes can wait.
  assign map_issue   = block_commit & block_map_word & queue_room & ~read_req;
  assign write_issue = word_issue | map_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end
    else begin
      sram_ce <= read_req | write_issue;
      sram_we <= ~read_req & write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req) begin
      sram_addr <= read_addr;
    end
    else if (map_issue) begin
      sram_addr <= block_start + {3'd0, block_words};
    end
    else begin
      sram_addr <= block_start + {2'd0, word_index};
    end
    if (write_issue) begin
      sram_wdata <= map_issue ? block_map : word_data;
    end
  end

  sram_sp_256x64 u_sram (
    .clk           (clk),
    .ce            (sram_ce),
    .we            (sram_we),
    .addr          (sram_addr),
    .wdata         (sram_wdata),
    .rdata         (read_data),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // Blocks longer than 16 coefficients keep one bit per word instead of one
  // bit per coefficient.
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      word_mask[word] = map_next[4*word +: 4] != 4'd0;
    end
  end

  // A block commits in the cycle of its last word unless a map word follows
  assign queue_room = queue_count != 2'(QUEUE_DEPTH);
  assign push       = queue_room & ~block_map_word & (last_done | block_commit);
  assign pop        = summary_valid & summary_ready;

  assign push_entry = {block_start, block_cat, block_ncoef, block_cabac, total_next, ones_next,
                       signs_next, last_next, (block_ncoef > 7'd16) ? word_mask : map_next[15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= 2'd0;
    end
    else begin
      if (push) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_entry;
    end
  end

  assign summary_valid = queue_count != 2'd0;

  assign {summary_start, summary_cat, summary_ncoef, summary_cabac, summary_total, summary_ones, summary_signs,
          summary_last, summary_map} = queue[queue_head];

  assign busy = (beat_count != 2'd0) | block_open | (queue_count != 2'd0);

endmodule
