// ============================================================================
// fakeram_256x128.v  Simulation model of the 256x128 single-port SRAM macro
// ============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // Fault injection
  reg [127:0] stuck_mask;
  reg [1023:0] stuck_path;
  reg [1023:0] own_path;
  reg [1023:0] own_name;
  integer stuck_bit;
  integer position;
  integer kept;
  integer length;
  reg name_match;

  initial begin
    stuck_mask = {128{1'b0}};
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

  // Read before write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] | stuck_mask;
    end
  end

endmodule
