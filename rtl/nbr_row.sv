// ============================================================================
// nbr_row.sv  Neighbour coefficient counts and coded flags
// ============================================================================

module nbr_row (
  input  logic         clk,
  input  logic         rst,

  input  logic         slice_start,
  input  logic [8:0]   mb_cols,
  input  logic [7:0]   first_col,
  input  logic         mb_end,
  input  logic         pcm,
  input  logic         skip,

  input  logic         write,
  input  logic         cabac,
  input  logic [2:0]   cat,
  input  logic [3:0]   blk,
  input  logic         comp,
  input  logic [3:0]   count,

  output logic [3:0]   left,
  output logic [3:0]   up,
  output logic         left_avail,
  output logic         up_avail,
  output logic         ready,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  localparam logic [2:0] CAT_LUMA_DC   = 3'd0;
  localparam logic [2:0] CAT_LUMA_AC   = 3'd1;
  localparam logic [2:0] CAT_LUMA_4X4  = 3'd2;
  localparam logic [2:0] CAT_CHROMA_DC = 3'd3;
  localparam logic [2:0] CAT_CHROMA_AC = 3'd4;
  localparam logic [2:0] CAT_LUMA_8X8  = 3'd5;

  // Counts saturate at 15, because nC selects the same coeff_token table for
  // 15 and 16
  localparam logic [3:0] PCM_COUNT     = 4'd15;

  // Current macroblock
  logic [3:0]   luma [16];
  logic [3:0]   chroma [2][4];
  logic         luma_dc;
  logic [1:0]   chroma_dc;

  // Right column of the left macroblock
  logic [3:0]   left_luma [4];
  logic [3:0]   left_chroma [2][2];
  logic         left_luma_dc;
  logic [1:0]   left_chroma_dc;

  // Bottom row of the macroblock above, and of the one after it
  logic [34:0]  above;
  logic [34:0]  above_next;

  // Slice start and macroblock end, acted on the cycle after the request
  logic         start_request;
  logic         end_request;
  logic [8:0]   request_mb_cols;
  logic [7:0]   request_first_col;
  logic         request_pcm;
  logic         request_skip;

  // Block count written the cycle after its query
  logic         update_valid;
  logic [2:0]   update_cat;
  logic [3:0]   update_blk;
  logic         update_comp;
  logic [3:0]   update_count;

  // Position in the slice
  logic [7:0]   column;
  logic [7:0]   last_column;
  logic [8:0]   columns;
  logic [8:0]   mb_count;
  logic         read_next;
  logic         tag_valid_1;
  logic         tag_next_1;
  logic         tag_valid_2;
  logic         tag_next_2;

  // SRAM port registers
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [34:0]  sram_wdata;

  // The word holds 35 bits of neighbour data, the rest reads back as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]   final_luma [16];
  logic [3:0]   final_chroma [2][4];
  logic         final_luma_dc;
  logic [1:0]   final_chroma_dc;
  logic [34:0]  bottom;
  logic [7:0]   column_after;
  logic         left_present;
  logic         above_present;
  logic [1:0]   x;
  logic [1:0]   y;
  logic [3:0]   luma_blk;

  function automatic logic [3:0] luma_index(input logic [1:0] col, input logic [1:0] row);
    return {row[1], col[1], row[0], col[0]};
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Requests and counts are registered before they act, which keeps this
  // unit's state off the scheduler's handshake path. Ready stays low in the
  // meantime, so no query or request sees the old state.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
      end_request   <= 1'b0;
      update_valid  <= 1'b0;
    end
    else begin
      start_request <= slice_start;
      end_request   <= mb_end;
      update_valid  <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      request_mb_cols   <= mb_cols;
      request_first_col <= first_col;
    end
    if (mb_end) begin
      request_pcm  <= pcm;
      request_skip <= skip;
    end
    if (write) begin
      update_cat   <= cat;
      update_blk   <= blk;
      update_comp  <= comp;
      update_count <= count;
    end
  end

  // ==========================================================================
  // Macroblock end
  // ==========================================================================

  always_comb begin
    for (int block = 0; block < 16; block++) begin
      final_luma[block] = request_pcm ? PCM_COUNT : request_skip ? 4'd0 : luma[block];
    end
    for (int component = 0; component < 2; component++) begin
      for (int block = 0; block < 4; block++) begin
        final_chroma[component][block] = request_pcm ? PCM_COUNT : request_skip ? 4'd0 : chroma[component][block];
      end
    end
    final_luma_dc   = request_pcm | (~request_skip & luma_dc);
    final_chroma_dc = request_pcm ? 2'b11 : request_skip ? 2'b00 : chroma_dc;

    bottom = {final_chroma_dc, final_luma_dc,
              final_chroma[1][3], final_chroma[1][2], final_chroma[0][3], final_chroma[0][2],
              final_luma[15], final_luma[14], final_luma[11], final_luma[10]};
  end

  assign column_after = (column == last_column) ? 8'd0 : column + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_count  <= 9'd0;
      read_next <= 1'b0;
    end
    else begin
      if (start_request) begin
        mb_count <= 9'd0;
      end
      else if (end_request & (mb_count != 9'd256)) begin
        mb_count <= mb_count + 9'd1;
      end
      read_next <= start_request | end_request;
    end
  end

  always_ff @(posedge clk) begin
    if (start_request) begin
      column      <= request_first_col;
      last_column <= 8'(request_mb_cols - 9'd1);
      columns     <= request_mb_cols;
    end
    else if (end_request) begin
      column            <= column_after;
      left_luma[0]      <= final_luma[5];
      left_luma[1]      <= final_luma[7];
      left_luma[2]      <= final_luma[13];
      left_luma[3]      <= final_luma[15];
      left_chroma[0][0] <= final_chroma[0][1];
      left_chroma[0][1] <= final_chroma[0][3];
      left_chroma[1][0] <= final_chroma[1][1];
      left_chroma[1][1] <= final_chroma[1][3];
      left_luma_dc      <= final_luma_dc;
      left_chroma_dc    <= final_chroma_dc;
    end

    // With one column the next macroblock sits right below this one
    if (end_request) begin
      above <= (columns == 9'd1) ? bottom : above_next;
    end
    else if (tag_valid_2 & ~tag_next_2) begin
      above <= sram_rdata[34:0];
    end
    if (tag_valid_2 & tag_next_2) begin
      above_next <= sram_rdata[34:0];
    end
  end

  // ==========================================================================
  // Block updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start_request | end_request) begin
      for (int block = 0; block < 16; block++) begin
        luma[block] <= 4'd0;
      end
      for (int block = 0; block < 4; block++) begin
        chroma[0][block] <= 4'd0;
        chroma[1][block] <= 4'd0;
      end
      luma_dc   <= 1'b0;
      chroma_dc <= 2'b00;
    end
    else if (update_valid) begin
      case (update_cat)
        CAT_LUMA_DC: begin
          luma_dc <= update_count != 4'd0;
        end
        CAT_LUMA_AC, CAT_LUMA_4X4: begin
          luma[update_blk] <= update_count;
        end
        CAT_CHROMA_DC: begin
          chroma_dc[update_comp] <= update_count != 4'd0;
        end
        CAT_CHROMA_AC: begin
          chroma[update_comp][update_blk[1:0]] <= update_count;
        end
        CAT_LUMA_8X8: begin
          for (int block = 0; block < 4; block++) begin
            luma[{update_blk[1:0], 2'(block)}] <= 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Neighbour query
  // ==========================================================================

  assign left_present  = (column != 8'd0) & (mb_count != 9'd0);
  assign above_present = mb_count >= columns;
  assign luma_blk      = (cat == CAT_LUMA_DC) ? 4'd0 : blk;

  always_comb begin
    x          = {luma_blk[2], luma_blk[0]};
    y          = {luma_blk[3], luma_blk[1]};
    left_avail = left_present;
    up_avail   = above_present;

    if (cabac & (cat == CAT_LUMA_DC)) begin
      left = {3'd0, left_luma_dc};
      up   = {3'd0, above[32]};
    end
    else if (cabac & (cat == CAT_CHROMA_DC)) begin
      left = {3'd0, left_chroma_dc[comp]};
      up   = {3'd0, above[33 + comp]};
    end
    else if (cat == CAT_CHROMA_AC) begin
      x          = {1'b0, blk[0]};
      y          = {1'b0, blk[1]};
      left       = blk[0] ? chroma[comp][{blk[1], 1'b0}] : left_chroma[comp][blk[1]];
      up         = blk[1] ? chroma[comp][{1'b0, blk[0]}] : above[16 + 8*comp + 4*blk[0] +: 4];
      left_avail = blk[0] | left_present;
      up_avail   = blk[1] | above_present;
    end
    else begin
      left       = (x != 2'd0) ? luma[luma_index(x - 2'd1, y)] : left_luma[y];
      up         = (y != 2'd0) ? luma[luma_index(x, y - 2'd1)] : above[4*x +: 4];
      left_avail = (x != 2'd0) | left_present;
      up_avail   = (y != 2'd0) | above_present;
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  // A macroblock end writes its column, and the next cycle prefetches the
  // column after the next macroblock. A slice start reads two columns.
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce     <= 1'b0;
      sram_we     <= 1'b0;
      tag_valid_1 <= 1'b0;
      tag_valid_2 <= 1'b0;
    end
    else begin
      sram_ce     <= start_request | end_request | read_next;
      sram_we     <= end_request;
      tag_valid_1 <= start_request | read_next;
      tag_valid_2 <= tag_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_next_1 <= read_next;
    tag_next_2 <= tag_next_1;
    if (start_request) begin
      sram_addr <= request_first_col;
    end
    else if (end_request) begin
      sram_addr <= column;
    end
    else begin
      sram_addr <= column_after;
    end
    sram_wdata <= bottom;
  end

  assign ready = ~start_request & ~end_request & ~read_next & ~tag_valid_1 & ~tag_valid_2 & ~update_valid;

  sram_sp_256x64 u_sram (
    .clk           (clk),
    .ce            (sram_ce),
    .we            (sram_we),
    .addr          (sram_addr),
    .wdata         ({29'd0, sram_wdata}),
    .rdata         (sram_rdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

endmodule
