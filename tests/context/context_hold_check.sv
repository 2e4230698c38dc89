// ============================================================================
// context_hold_check.sv  Context request hold check at each partition
// ============================================================================

`timescale 1ns/1ps

module context_hold_check #(
  parameter int LATE_CYCLES = 100
) (
  input logic         clk,
  input logic [127:0] qz_data,
  input logic         qz_valid,
  input logic         qz_ready,
  input logic         ctx_req,
  input logic [5:0]   ctx_qp,
  input logic [1:0]   ctx_type,
  input logic         ctx_wr_valid
);

  logic       requested = 1'b0;
  logic       written = 1'b0;
  logic       slice_taken = 1'b0;
  logic [5:0] held_qp;
  logic [1:0] held_type;
  int         wait_cycles = 0;
  int         requests = 0;
  int         with_slice = 0;
  int         late_with_slice = 0;
  int         longest_wait = 0;
  int         changes = 0;

  // Sampled on the falling edge, away from the register updates
  always @(negedge clk) begin
    if ($isunknown(ctx_req)) begin
      requested = 1'b0;
    end else if (ctx_req && !requested) begin
      requested = 1'b1;
      written = 1'b0;
      slice_taken = 1'b0;
      wait_cycles = 0;
      held_qp = ctx_qp;
      held_type = ctx_type;
      requests++;
    end else if (ctx_req) begin
      if (ctx_qp !== held_qp || ctx_type !== held_type) begin
        changes++;
        if (changes <= 10)
          $display("CONTEXT FAIL %m at %0.3f ns: ctx_qp %0d ctx_type %0d while ctx_req is high, held %0d %0d",
                   $realtime, ctx_qp, ctx_type, held_qp, held_type);
        held_qp = ctx_qp;
        held_type = ctx_type;
      end
    end else if (requested) begin
      requested = 1'b0;
      if (slice_taken) begin
        with_slice++;
        if (wait_cycles >= LATE_CYCLES)
          late_with_slice++;
      end
    end

    // Wait from the rise of ctx_req to the first context word
    if (requested && !written) begin
      if (ctx_wr_valid === 1'b1) begin
        written = 1'b1;
        if (wait_cycles > longest_wait)
          longest_wait = wait_cycles;
      end else begin
        wait_cycles++;
      end
    end

    if (requested && qz_valid === 1'b1 && qz_ready === 1'b1 && qz_data[127:124] == 4'd1)
      slice_taken = 1'b1;
  end

  final
    $display("CONTEXT %m requests %0d with_slice %0d late_with_slice %0d longest_wait %0d changes %0d",
             requests, with_slice, late_with_slice, longest_wait, changes);

endmodule

bind ec_part context_hold_check u_context_hold_check (
  .clk          (core_clk),
  .qz_data      (qz_data),
  .qz_valid     (qz_valid),
  .qz_ready     (qz_ready),
  .ctx_req      (ctx_req),
  .ctx_qp       (ctx_qp),
  .ctx_type     (ctx_type),
  .ctx_wr_valid (ctx_wr_valid)
);
