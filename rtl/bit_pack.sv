// ============================================================================
// bit_pack.sv  Packs bit chunks into 64-bit output words
// ============================================================================

module bit_pack (
  input  logic        clk,
  input  logic        rst,

  input  logic        chunk_valid,
  input  logic [63:0] chunk_data,
  input  logic [6:0]  chunk_length,
  input  logic        chunk_last,
  output logic        chunk_ready,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [3:0]  word_bytes,
  output logic        word_last,
  input  logic        word_ready,

  input  logic        upstream_busy,
  output logic        busy
);

  logic [63:0] accumulator;
  logic [5:0]  offset;
  logic [63:0] held_word;
  logic        held_valid;
  logic        flushing;

  logic        word_free;
  logic        take;
  logic [6:0]  total;
  logic        complete;
  logic        release_held;
  logic        flush_step;
  logic        flush_held;
  logic        flush_partial;
  logic        flush_done;

  assign word_free     = !word_valid || word_ready;
  assign chunk_ready   = !flushing && word_free;
  assign take          = chunk_valid && chunk_ready;
  assign total         = 7'(offset) + chunk_length;
  assign complete      = total[6];
  assign release_held  = take && complete && held_valid;
  assign flush_step    = flushing && word_free;
  assign flush_held    = flush_step && held_valid;
  assign flush_partial = flush_step && !held_valid && offset != 6'd0;
  assign flush_done    = flush_step && (!held_valid || offset == 6'd0);

  // ==========================================================================
  // Shifter: chunk placed behind the accumulated bits
  // ==========================================================================

  // The offset feeds back every cycle, through a one-hot select by
  // eight-bit steps and then by single bits.
  logic [127:0] source;
  logic [127:0] shifted;
  logic [127:0] merged;
  logic [7:0]   coarse_select;
  logic [7:0]   fine_select;
  logic [134:0] coarse;

  assign source        = {chunk_data, 64'b0};
  assign coarse_select = 8'b1 << offset[5:3];
  assign fine_select   = 8'b1 << offset[2:0];

  always_comb begin
    for (int position = 0; position < 135; position++) begin
      coarse[position] = 1'b0;
      for (int step = 0; step < 8; step++) begin
        if (position + 8 * step < 128) begin
          coarse[position] = coarse[position] | (coarse_select[step] & source[position + 8 * step]);
        end
      end
    end
    for (int position = 0; position < 128; position++) begin
      shifted[position] = 1'b0;
      for (int step = 0; step < 8; step++) begin
        shifted[position] = shifted[position] | (fine_select[step] & coarse[position + step]);
      end
    end
  end

  assign merged = {accumulator, 64'b0} | shifted;

  // ==========================================================================
  // Accumulator and held word
  // ==========================================================================

  // A completed word is held back until more bits or the slice end arrive,
  // because a slice that ends on a word boundary marks that word last.
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= 64'd0;
      offset      <= 6'd0;
      held_valid  <= 1'b0;
      flushing    <= 1'b0;
    end else begin
      if (take) begin
        accumulator <= complete ? merged[63:0] : merged[127:64];
        offset      <= total[5:0];
      end else if (flush_partial) begin
        accumulator <= 64'd0;
        offset      <= 6'd0;
      end
      if (take && complete) begin
        held_valid <= 1'b1;
      end else if (flush_held) begin
        held_valid <= 1'b0;
      end
      if (take && chunk_last) begin
        flushing <= 1'b1;
      end else if (flush_done) begin
        flushing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && complete) begin
      held_word <= merged[127:64];
    end
  end

  // ==========================================================================
  // Output word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (word_free) begin
      word_valid <= release_held || flush_held || flush_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (word_free) begin
      if (release_held || flush_held) begin
        word_data  <= held_word;
        word_bytes <= 4'd8;
        word_last  <= flush_held && offset == 6'd0;
      end else begin
        word_data  <= accumulator;
        word_bytes <= {1'b0, offset[5:3]};
        word_last  <= 1'b1;
      end
    end
  end

  assign busy = upstream_busy || flushing || held_valid || word_valid || offset != 6'd0;

endmodule
