// ============================================================================
// syn_in.sv  Quantizer input and beat routing
// ============================================================================

module syn_in (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] qz_data,
  input  logic         qz_valid,
  output logic         qz_ready,
  input  logic         bist_active,

  output logic [126:0] hdr_data,
  output logic         hdr_valid,
  input  logic         hdr_ready,

  output logic [127:0] coef_data,
  output logic         coef_block,
  output logic         coef_last,
  output logic         coef_cabac,
  output logic         coef_valid,
  input  logic         coef_ready,

  output logic         kind_error
);

  localparam logic [3:0] KIND_SLICE = 4'd1;
  localparam logic [3:0] KIND_BLOCK = 4'd5;
  localparam logic [3:0] KIND_END   = 4'd7;
  localparam logic [1:0] STD_CABAC  = 2'd1;

  logic [4:0] coef_beats;
  logic       slice_cabac;
  logic       take;
  logic [3:0] kind;
  logic       is_coef;
  logic       is_block;
  logic       is_known;
  logic [4:0] block_beats;

  // Both receivers hold registered readies, so the port's ready is a
  // function of registers. A coefficient beat needs only the buffer. The
  // reset term also covers the first reset cycle, before the readies clear.
  assign qz_ready = ~rst & ~bist_active & coef_ready & ((coef_beats != 5'd0) | hdr_ready);
  assign take     = qz_valid & qz_ready;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  assign kind        = qz_data[127:124];
  assign is_coef     = coef_beats != 5'd0;
  assign is_block    = ~is_coef & (kind == KIND_BLOCK);
  assign is_known    = (kind >= KIND_SLICE) & (kind <= KIND_END);
  assign block_beats = {1'b0, qz_data[110:107]} + {4'd0, qz_data[106:104] != 3'd0};

  // A BLOCK beat goes to both sides, the header FIFO as a marker. Known
  // kinds leave bit 127 clear, so the header side takes bits 126:0.
  assign hdr_data   = qz_data[126:0];
  assign hdr_valid  = take & ~is_coef & is_known;
  assign coef_data  = qz_data;
  assign coef_valid = take & (is_coef | is_block);
  assign coef_block = ~is_coef;
  assign coef_last  = is_coef ? (coef_beats == 5'd1) : (block_beats == 5'd0);
  assign coef_cabac = slice_cabac;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_beats  <= 5'd0;
      slice_cabac <= 1'b0;
      kind_error  <= 1'b0;
    end
    else begin
      kind_error <= take & ~is_coef & ~is_known;
      if (take) begin
        if (is_coef) begin
          coef_beats <= coef_beats - 5'd1;
        end
        else if (is_block) begin
          coef_beats <= block_beats;
        end
        if (~is_coef & (kind == KIND_SLICE)) begin
          slice_cabac <= qz_data[123:122] == STD_CABAC;
        end
      end
    end
  end

endmodule
