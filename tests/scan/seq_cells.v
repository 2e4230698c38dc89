// ============================================================================
// seq_cells.v  Zero-delay models of the kit's sequential cells
// ============================================================================

// The kit's sequential models are built from UDP tables and the delayed
// nets of their timing checks. Icarus runs them, but in Verilator a test
// chain of four scan flops, a lockup latch and a clock gate made from them
// shifted in three cycles, so the scan shift bench uses these models with
// either simulator.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Power-up state
// ----------------------------------------------------------------------------
// A flop that no reset reaches holds X, and the gate models carry that X
// through logic that masks it for every 0 and 1 value, such as a hold mux fed
// by the flop and its own inverse. With +power_up=0, 1 or 2 every flop that
// still holds X at +power_up_ns (after the resets) is set to 0, to 1 or to a
// random value, as in silicon. The MBIST flops and the flops with an
// asynchronous reset are left alone, so that a fail bit that no reset reaches
// still reads back as X.
package seq_cells_power_up;
  function automatic bit in_bist(input string path);
    for (int index = 0; index + 4 <= path.len(); index++)
      if (path.substr(index, index + 3) == "bist")
        return 1'b1;
    return 1'b0;
  endfunction
endpackage

// The sweep is left out under Verilator, which starts from two-state values
// of its own. (A line comment that begins with the tool's name is read by it
// as a directive, and stopped the chip scan shift simulation.)
`ifdef VERILATOR
`define SEQ_POWER_UP(state, inverted)
`else
`define SEQ_POWER_UP(state, inverted) \
  initial begin : power_up \
    logic [31:0] mode; \
    logic [31:0] draw; \
    real         at_ns; \
    if ($value$plusargs("power_up=%d", mode) && !seq_cells_power_up::in_bist($sformatf("%m"))) begin \
      if (!$value$plusargs("power_up_ns=%f", at_ns)) \
        at_ns = 0.0; \
      #(at_ns); \
      if (state !== 1'b0 && state !== 1'b1) begin \
        draw = mode == 32'd2 ? $urandom : mode; \
        state = draw[0] ^ inverted; \
      end \
    end \
  end
`endif

// ----------------------------------------------------------------------------
// Flip-flops
// ----------------------------------------------------------------------------
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK)
    QN <= ~D;
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK)
    QN <= ~D;
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(posedge CLK)
    QN <= ~D;
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;
  always @(posedge CLK)
    Q <= D;
  `SEQ_POWER_UP(Q, 1'b0)
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(negedge CLK)
    QN <= ~D;
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(negedge CLK)
    QN <= ~D;
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;
  always @(negedge CLK)
    QN <= ~D;
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;
  always @(negedge CLK)
    Q <= D;
  `SEQ_POWER_UP(Q, 1'b0)
endmodule

// SETN wins when both are low, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

// ----------------------------------------------------------------------------
// Scan flip-flops
// ----------------------------------------------------------------------------
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(negedge CLK)
    QN <= ~(SE ? SI : D);
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(negedge CLK)
    QN <= ~(SE ? SI : D);
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(negedge CLK)
    QN <= ~(SE ? SI : D);
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  always @(negedge CLK)
    QN <= ~(SE ? SI : D);
  `SEQ_POWER_UP(QN, 1'b1)
endmodule

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------
module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;
  always @(CLK or D)
    if (CLK)
      Q <= D;
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;
  always @(CLK or D)
    if (CLK)
      Q <= D;
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;
  always @(CLK or D)
    if (CLK)
      Q <= D;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;
  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;
  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;
  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
