// ============================================================================
// cabac_ctx.sv  CABAC context read, forwarding and state update
// ============================================================================

module cabac_ctx
  import cabac_table_data::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        bin_valid,
  input  logic [1:0]  bin_type,
  input  logic        bin_val,
  input  logic [9:0]  bin_ctx,
  output logic        bin_ready,
  input  logic        arith_start,

  input  logic        bin_room,
  output logic        bin_take,

  output logic        store_rd_en,
  output logic [6:0]  store_rd_addr,
  input  logic [63:0] store_rd_data,
  output logic        store_update_en,
  output logic [9:0]  store_update_ctx,
  output logic [6:0]  store_update_state,

  output logic        coder_valid,
  output logic [1:0]  coder_type,
  output logic        coder_val,
  output logic        coder_first,
  output logic        coder_lps,
  output logic [31:0] coder_lps_row,

  output logic        busy
);

  localparam logic [1:0] REGULAR = 2'd0;

  logic        start_pending;

  logic        stage1_valid;
  logic [1:0]  stage1_type;
  logic        stage1_val;
  logic [9:0]  stage1_ctx;
  logic        stage1_first;

  logic        stage2_valid;
  logic [1:0]  stage2_type;
  logic        stage2_val;
  logic [9:0]  stage2_ctx;
  logic        stage2_first;

  logic        stage3_valid;
  logic [1:0]  stage3_type;
  logic        stage3_val;
  logic [9:0]  stage3_ctx;
  logic        stage3_first;
  logic        stage3_hit1;
  logic        stage3_hit2;
  logic        stage3_hit3;

  logic        forward1_valid;
  logic [9:0]  forward1_ctx;
  logic [6:0]  forward1_state;
  logic [31:0] forward1_row;
  logic        forward2_valid;
  logic [9:0]  forward2_ctx;
  logic [6:0]  forward2_state;
  logic [6:0]  forward3_state;

  logic        stage3_regular;
  logic [6:0]  stored_state;
  logic [6:0]  older_state;
  logic [6:0]  current_state;
  logic [5:0]  current_p;
  logic        current_mps;
  logic        current_lps;
  logic [31:0] current_row;
  logic [5:0]  next_p;
  logic        next_mps;
  logic [31:0] next_row;

  // Input handshake
  assign bin_ready = bin_room;
  assign bin_take  = bin_valid & bin_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end
    else if (arith_start) begin
      start_pending <= 1'b1;
    end
    else if (bin_take) begin
      start_pending <= 1'b0;
    end
  end

  // Store read port, straight from the stage 1 registers
  assign store_rd_en   = stage1_valid;
  assign store_rd_addr = stage1_ctx[9:3];

  // Stages 1 and 2 cover the SRAM read latency
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end
    else begin
      stage1_valid <= bin_take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_type  <= bin_type;
    stage1_val   <= bin_val;
    stage1_ctx   <= bin_ctx;
    stage1_first <= start_pending | arith_start;

    stage2_type  <= stage1_type;
    stage2_val   <= stage1_val;
    stage2_ctx   <= stage1_ctx;
    stage2_first <= stage1_first;

    stage3_type  <= stage2_type;
    stage3_val   <= stage2_val;
    stage3_ctx   <= stage2_ctx;
    stage3_first <= stage2_first;
  end

  // Forwarding matches, one cycle ahead of use
  // An update is readable from the array only when its write edge comes
  // before the read edge, so the three youngest updates are forwarded. Only
  // the bin's own byte is replaced. The byte mask keeps other contexts of the
  // word intact in the array, so the full context index is compared.
  always_ff @(posedge clk) begin
    stage3_hit1 <= stage3_valid & stage3_regular & (stage2_ctx == stage3_ctx);
    stage3_hit2 <= forward1_valid & (stage2_ctx == forward1_ctx);
    stage3_hit3 <= forward2_valid & (stage2_ctx == forward2_ctx);
  end

  // Context state of the bin in stage 3
  assign stage3_regular = stage3_type == REGULAR;
  assign stored_state   = store_rd_data[8*stage3_ctx[2:0] +: 7];

  always_comb begin
    if (stage3_hit2) begin
      older_state = forward2_state;
    end
    else if (stage3_hit3) begin
      older_state = forward3_state;
    end
    else begin
      older_state = stored_state;
    end
  end

  assign current_state = stage3_hit1 ? forward1_state : older_state;
  assign current_row   = stage3_hit1 ? forward1_row : range_lps_row(older_state[5:0]);
  assign current_p     = current_state[5:0];
  assign current_mps   = current_state[6];
  assign current_lps   = stage3_val ^ current_mps;

  // State transition, with the LPS ranges of both possible next states
  assign next_p   = current_lps ? trans_lps(current_p) : trans_mps(current_p);
  assign next_mps = current_mps ^ (current_lps & (current_p == 6'd0));
  assign next_row = current_lps ? range_lps_row_after_lps(current_p) : range_lps_row_after_mps(current_p);

  // Write back through the byte mask
  assign store_update_en    = stage3_valid & stage3_regular;
  assign store_update_ctx   = stage3_ctx;
  assign store_update_state = {next_mps, next_p};

  // Forwarding registers, youngest first
  always_ff @(posedge clk) begin
    if (rst) begin
      forward1_valid <= 1'b0;
      forward2_valid <= 1'b0;
    end
    else begin
      forward1_valid <= store_update_en;
      forward2_valid <= forward1_valid;
    end
  end

  always_ff @(posedge clk) begin
    forward1_ctx   <= stage3_ctx;
    forward1_state <= {next_mps, next_p};
    forward1_row   <= next_row;
    forward2_ctx   <= forward1_ctx;
    forward2_state <= forward1_state;
    forward3_state <= forward2_state;
  end

  // Bin to the arithmetic coder
  always_ff @(posedge clk) begin
    if (rst) begin
      coder_valid <= 1'b0;
    end
    else begin
      coder_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    coder_type    <= stage3_type;
    coder_val     <= stage3_val;
    coder_first   <= stage3_first;
    coder_lps     <= current_lps;
    coder_lps_row <= current_row;
  end

  assign busy = start_pending | stage1_valid | stage2_valid | stage3_valid | coder_valid;

endmodule
