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

  output logic         kind_error,
  output logic         busy
);

  localparam logic [3:0] KIND_SLICE = 4'd1;
  localparam logic [3:0] KIND_BLOCK = 4'd5;
  localparam logic [3:0] KIND_END   = 4'd7;
  localparam logic [1:0] STD_CABAC  = 2'd1;

  logic         ready_reg;
  logic         head_valid;
  logic [127:0] head_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         take;
  logic         pop;
  logic         spare_valid_next;

  logic [4:0]   coef_beats;
  logic         slice_cabac;
  logic         hdr_sent;
  logic         coef_sent;

  logic [3:0]   kind;
  logic         is_coef;
  logic         is_block;
  logic         is_known;
  logic         need_hdr;
  logic         need_coef;
  logic         hdr_done;
  logic         coef_done;
  logic [4:0]   block_beats;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // The port sees a register, gated by MBIST and by the reset itself for the
  // first reset cycle. Beats land in registers straight from the port, and a
  // second entry catches the beat that arrives while the head waits.
  assign qz_ready = ready_reg & ~bist_active & ~rst;
  assign take     = qz_valid & qz_ready;

  assign spare_valid_next = (head_valid & ~pop) ? (spare_valid | take) : (spare_valid & take);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg   <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      ready_reg <= ~spare_valid_next;
      if (~head_valid | pop) begin
        head_valid  <= spare_valid | take;
        spare_valid <= spare_valid & take;
      end
      else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~head_valid | pop) begin
      head_data <= spare_valid ? spare_data : qz_data;
    end
    if (take) begin
      spare_data <= qz_data;
    end
  end

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  assign kind        = head_data[127:124];
  assign is_coef     = coef_beats != 5'd0;
  assign is_block    = ~is_coef & (kind == KIND_BLOCK);
  assign is_known    = (kind >= KIND_SLICE) & (kind <= KIND_END);
  assign need_hdr    = ~is_coef & is_known;
  assign need_coef   = is_coef | is_block;
  assign block_beats = {1'b0, head_data[110:107]} + {4'd0, head_data[106:104] != 3'd0};

  // A BLOCK beat goes to both sides, the header FIFO as a marker, and each
  // side is offered it until taken. Known kinds leave bit 127 clear, so the
  // header side takes bits 126:0.
  assign hdr_valid  = head_valid & need_hdr & ~hdr_sent;
  assign coef_valid = head_valid & need_coef & ~coef_sent;
  assign hdr_done   = ~need_hdr | hdr_sent | hdr_ready;
  assign coef_done  = ~need_coef | coef_sent | coef_ready;
  assign pop        = head_valid & hdr_done & coef_done;

  assign hdr_data   = head_data[126:0];
  assign coef_data  = head_data;
  assign coef_block = ~is_coef;
  assign coef_last  = is_coef ? (coef_beats == 5'd1) : (block_beats == 5'd0);
  assign coef_cabac = slice_cabac;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_beats  <= 5'd0;
      slice_cabac <= 1'b0;
      hdr_sent    <= 1'b0;
      coef_sent   <= 1'b0;
      kind_error  <= 1'b0;
    end
    else begin
      kind_error <= pop & ~is_coef & ~is_known;
      if (pop) begin
        hdr_sent  <= 1'b0;
        coef_sent <= 1'b0;
        if (is_coef) begin
          coef_beats <= coef_beats - 5'd1;
        end
        else if (is_block) begin
          coef_beats <= block_beats;
        end
        if (~is_coef & (kind == KIND_SLICE)) begin
          slice_cabac <= head_data[123:122] == STD_CABAC;
        end
      end
      else if (head_valid) begin
        hdr_sent  <= hdr_sent | (hdr_valid & hdr_ready);
        coef_sent <= coef_sent | (coef_valid & coef_ready);
      end
    end
  end

  assign busy = head_valid | spare_valid;

endmodule
