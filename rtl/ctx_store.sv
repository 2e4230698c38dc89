// ============================================================================
// ctx_store.sv  CABAC context store with registered SRAM ports
// ============================================================================

module ctx_store (
  input  logic        clk,
  input  logic        rst,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        update_en,
  input  logic [9:0]  update_ctx,
  input  logic [6:0]  update_state,

  input  logic        ctx_wr_valid,
  input  logic [6:0]  ctx_wr_addr,
  input  logic [63:0] ctx_wr_data,

  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [7:0]  write_mask;
  logic [63:0] array_data;

  // Write port registers. The read port comes from registers of the
  // context stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end
    else begin
      write_enable <= update_en | ctx_wr_valid;
    end
  end

  // Initialization words arrive only while the coder is idle, so they win
  // over a coder update without a check.
  always_ff @(posedge clk) begin
    if (ctx_wr_valid) begin
      write_address <= ctx_wr_addr;
      write_data    <= ctx_wr_data;
      write_mask    <= 8'hff;
    end
    else begin
      write_address <= update_ctx[9:3];
      write_data    <= {8{1'b0, update_state}};
      write_mask    <= 8'b1 << update_ctx[2:0];
    end
  end

  sram_2p_128x64 u_sram (
    .clk           (clk),
    .ren           (rd_en),
    .raddr         (rd_addr),
    .rdata         (array_data),
    .wen           (write_enable),
    .waddr         (write_address),
    .wdata         (write_data),
    .wmask         (write_mask),
    .bist_en       (bist_en),
    .bist_ren      (bist_ren),
    .bist_raddr    (bist_raddr),
    .bist_wen      (bist_wen),
    .bist_waddr    (bist_waddr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  always_ff @(posedge clk) begin
    rd_data <= array_data;
  end

endmodule
