// ============================================================================
// reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // The pin drives the reset directly in test modes, so scan controls it.
  assign rst = test_mode ? !rst_n_in : !release_n[1];

endmodule
