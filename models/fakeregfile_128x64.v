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

  // Instance names are compared without escape characters, spaces and the
  // u_ prefix of each level, because a flattened netlist escapes the names
  // and may prefix them again.
  function [1023:0] plain_name;
    input [1023:0] text;
    reg   [7:0]    forward [0:127];
    reg   [7:0]    character;
    reg            at_start;
    integer        length;
    integer        index;
    integer        kept_count;
    begin
      length = 0;
      for (index = 0; index < 128; index = index + 1)
        if (text[8*index +: 8] != 8'h00)
          length = index + 1;
      kept_count = 0;
      at_start = 1'b1;
      index = length - 1;
      while (index >= 0) begin
        character = text[8*index +: 8];
        if (character == 8'h5c || character == 8'h20) begin
          index = index - 1;
        end else if (at_start && character == 8'h75 && index >= 1 && text[8*(index-1) +: 8] == 8'h5f) begin
          index = index - 2;
        end else begin
          forward[kept_count] = character;
          kept_count = kept_count + 1;
          at_start = character == 8'h2e;
          index = index - 1;
        end
      end
      plain_name = 1024'd0;
      for (index = 0; index < kept_count; index = index + 1)
        plain_name[8*(kept_count-1-index) +: 8] = forward[index];
    end
  endfunction

  // A fault path names the end of an instance path, whole names only
  function fault_match;
    input [1023:0] path;
    reg   [1023:0] name;
    integer length;
    integer index;
    begin
      name = plain_name(path);
      length = 0;
      for (index = 0; index < 128; index = index + 1)
        if (name[8*index +: 8] != 8'h00)
          length = index + 1;
      fault_match = length > 0;
      for (index = 0; index < length; index = index + 1)
        if (own_name[8*index +: 8] != name[8*index +: 8])
          fault_match = 1'b0;
      if (length < 128 && own_name[8*length +: 8] != 8'h00 && own_name[8*length +: 8] != 8'h2e)
        fault_match = 1'b0;
    end
  endfunction

  initial begin
    stuck_mask = {64{1'b0}};
    stuck_path = 1024'd0;
    stuck_bit = 0;
    $sformat(own_path, "%m");

    own_name = plain_name(own_path);

    // Up to three faulty macros, each with one stuck bit (bit 0 by default)
    if ($value$plusargs("stuck_path=%s", stuck_path) && fault_match(stuck_path)) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit))
        stuck_bit = 0;
      if (stuck_bit < 0 || stuck_bit >= 64) begin
        $display("%m: stuck bit %0d is outside the 64-bit word", stuck_bit);
        $finish;
      end else begin
        stuck_mask[stuck_bit] = 1'b1;
        $display("%m: read data bit %0d stuck at 1", stuck_bit);
      end
    end
    if ($value$plusargs("stuck_path2=%s", stuck_path) && fault_match(stuck_path)) begin
      if (!$value$plusargs("stuck_bit2=%d", stuck_bit))
        stuck_bit = 0;
      if (stuck_bit < 0 || stuck_bit >= 64) begin
        $display("%m: stuck bit %0d is outside the 64-bit word", stuck_bit);
        $finish;
      end else begin
        stuck_mask[stuck_bit] = 1'b1;
        $display("%m: read data bit %0d stuck at 1", stuck_bit);
      end
    end
    if ($value$plusargs("stuck_path3=%s", stuck_path) && fault_match(stuck_path)) begin
      if (!$value$plusargs("stuck_bit3=%d", stuck_bit))
        stuck_bit = 0;
      if (stuck_bit < 0 || stuck_bit >= 64) begin
        $display("%m: stuck bit %0d is outside the 64-bit word", stuck_bit);
        $finish;
      end else begin
        stuck_mask[stuck_bit] = 1'b1;
        $display("%m: read data bit %0d stuck at 1", stuck_bit);
      end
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
