// ============================================================================
// fakeregfile_128x64.v  Simulation model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             ren_in;
  input      [6:0]  raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:127];

  // Fault injection
  reg [63:0] stuck_mask;
  reg [1023:0] stuck_path;
  reg [1023:0] own_path;
  reg [1023:0] own_name;
  integer stuck_bit;
  integer position;
  integer kept;
  integer length;
  reg name_match;

  initial begin
    stuck_mask = {64{1'b0}};
    stuck_path = 1024'd0;
    stuck_bit = 0;
    $sformat(own_path, "%m");

    // Names differ between RTL and a flattened netlist only in escape
    // characters and in the bench's top name, so the plusarg matches the
    // end of the instance path with those characters removed
    own_name = 1024'd0;
    kept = 0;
    for (position = 0; position < 128; position = position + 1) begin
      if (own_path[8*position +: 8] != 8'h00 && own_path[8*position +: 8] != 8'h5c && own_path[8*position +: 8] != 8'h20) begin
        own_name[8*kept +: 8] = own_path[8*position +: 8];
        kept = kept + 1;
      end
    end
    name_match = 1'b0;
    if ($value$plusargs("stuck_path=%s", stuck_path)) begin
      length = 0;
      for (position = 0; position < 128; position = position + 1)
        if (stuck_path[8*position +: 8] != 8'h00)
          length = position + 1;
      name_match = length > 0;
      for (position = 0; position < length; position = position + 1)
        if (own_name[8*position +: 8] != stuck_path[8*position +: 8])
          name_match = 1'b0;
      if (length < 128 && own_name[8*length +: 8] != 8'h00 && own_name[8*length +: 8] != 8'h2e)
        name_match = 1'b0;
    end
    if (name_match) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit))
        stuck_bit = 0;
      stuck_mask[stuck_bit] = 1'b1;
      $display("%m: read data bit %0d stuck at 1", stuck_bit);
    end
  end

  // Bit-masked write
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read, old word on a write to the same address
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in] | stuck_mask;
  end

endmodule
