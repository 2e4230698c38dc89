// ============================================================================
// sync_2ff.sv  Two-flop synchronizer
// ============================================================================

module sync_2ff #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
