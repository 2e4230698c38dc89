// ============================================================================
// mbist_march.sv  March C- operation sequencer
// ============================================================================

module mbist_march (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  output logic       busy,

  output logic       op_ce,
  output logic       op_we,
  output logic [7:0] op_addr,
  output logic       op_data,

  output logic       check,
  output logic       expect_data
);

  // ==========================================================================
  // Element and address sequence
  // ==========================================================================

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // down r0. The whole march runs once on background 0 and once on 1.
  logic       issuing;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       background;

  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       element_end;
  logic       write_op;
  logic       data_op;

  assign two_ops      = (element != 3'd0) && (element != 3'd5);
  assign descending   = (element >= 3'd3);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end  = (!two_ops || second) && last_address;
  assign write_op     = (element == 3'd0) || second;
  assign data_op      = background ^ second ^ ((element == 3'd2) || (element == 3'd4));

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (element_end && element == 3'd5 && background) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= 8'd0;
      background <= 1'b0;
    end else if (issuing) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          element    <= 3'd0;
          address    <= 8'd0;
          background <= 1'b1;
        end else begin
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // ==========================================================================
  // Operation registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      op_ce <= 1'b0;
    end else begin
      op_ce <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      op_we   <= write_op;
      op_addr <= address;
      op_data <= data_op;
    end
  end

  // ==========================================================================
  // Compare alignment
  // ==========================================================================

  // The macro reads on the edge after the operation register, and its word
  // is compared with expect_data in the next cycle. The check of that
  // compare comes one edge later.
  logic read_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 1'b0;
      check      <= 1'b0;
    end else begin
      read_stage <= op_ce && !op_we;
      check      <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    expect_data <= op_data;
  end

  // The march ends on a read, so the compare stages cover the drain.
  assign busy = issuing || op_ce || read_stage || check;

endmodule
