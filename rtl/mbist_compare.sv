// ============================================================================
// mbist_compare.sv  MBIST read compare with sticky fail flag
// ============================================================================

module mbist_compare #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             clear,
  input  logic             check,
  input  logic             check_data,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic mismatch;

  assign mismatch = |(rdata ^ {WIDTH{check_data}});

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fail <= 1'b0;
    end else if (check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
