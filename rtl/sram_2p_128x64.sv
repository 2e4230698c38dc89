// ============================================================================
// sram_2p_128x64.sv  128x64 two-port byte-masked SRAM with MBIST access
// ============================================================================

module sram_2p_128x64 (
  input  logic        clk,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wmask,

  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic [63:0] bit_mask;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // Byte mask to bit mask
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bit_mask[8*b +: 8] = {8{wmask[b]}};
    end
  end

  // MBIST input select, whole words under test
  assign macro_ren   = bist_en ? bist_ren   : ren;
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_wen   = bist_en ? bist_wen   : wen;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;
  assign macro_wmask = bist_en ? '1         : bit_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // MBIST read compare
  always_ff @(posedge clk) begin
    bist_mismatch <= rdata != {64{bist_expect}};
  end

endmodule
