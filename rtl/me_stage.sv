// ============================================================================
// me_stage.sv  Reference-pixel bus register stage
// ============================================================================

module me_stage (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  // No reset, because the bus keeps running through a core reset.
  always_ff @(posedge clk) begin
    out_data  <= in_data;
    out_valid <= in_valid;
  end

endmodule
