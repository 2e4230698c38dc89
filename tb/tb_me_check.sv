// ============================================================================
// tb_me_check.sv  Pass-through bus source and latency check
// ============================================================================

`timescale 1ns/1ps

module tb_me_check #(
  parameter int LATENCY = 4
) (
  input  logic         clk,
  input  logic [63:0]  cycle,
  output logic [255:0] in_data,
  output logic         in_valid,
  input  logic [255:0] out_data,
  input  logic         out_valid,
  output int           errors
);

  logic [256:0] sent [0:LATENCY];
  int           primed;
  logic [31:0]  random_state;
  logic         enabled;
  logic [63:0]  beats_checked;

  initial begin
    in_data = '0;
    in_valid = 1'b0;
    errors = 0;
    primed = 0;
    random_state = 32'hb5ad_4ece;
    enabled = 1'b0;
    beats_checked = '0;
    for (int stage = 0; stage <= LATENCY; stage++)
      sent[stage] = '0;
  end

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string reason);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL me cycle %0d: %s", cycle, reason);
  endtask

  task automatic start(input int seed);
    random_state = 32'hb5ad_4ece ^ (seed * 32'h0000_9e37);
    if (random_state == 0)
      random_state = 32'h1;
    enabled = 1'b1;
  endtask

  // The stage has no reset, so the check starts once the bench's own beats have filled all
  // four stages, and then runs through every reset.
  always @(posedge clk) begin
    if (primed > LATENCY) begin
      if ({out_valid, out_data} !== sent[LATENCY])
        fail($sformatf("me_out is valid %b data %h, expected valid %b data %h from %0d cycles before",
                       out_valid, out_data[31:0], sent[LATENCY][256], sent[LATENCY][31:0], LATENCY));
      else if (out_valid)
        beats_checked++;
    end

    for (int stage = LATENCY; stage > 0; stage--)
      sent[stage] = sent[stage - 1];
    sent[1] = {in_valid, in_data};
    if (primed <= LATENCY)
      primed++;

    if (enabled) begin
      in_valid <= random_word() % 4 != 0;
      for (int word = 0; word < 8; word++)
        in_data[32*word +: 32] <= random_word();
    end
  end

endmodule
