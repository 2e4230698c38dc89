// ============================================================================
// mbist_run_watch.sv  MBIST run length at the partition ports
// ============================================================================

`timescale 1ns/1ps

module mbist_run_watch;

  logic [3:0]  start;
  logic [3:0]  done;
  logic [19:0] select;

  assign start  = {ec_tb.dut.u_part3.bist_start, ec_tb.dut.u_part2.bist_start,
                   ec_tb.dut.u_part1.bist_start, ec_tb.dut.u_part0.bist_start};
  assign done   = {ec_tb.dut.u_part3.bist_done, ec_tb.dut.u_part2.bist_done,
                   ec_tb.dut.u_part1.bist_done, ec_tb.dut.u_part0.bist_done};
  assign select = {ec_tb.dut.u_part3.bist_sel, ec_tb.dut.u_part2.bist_sel,
                   ec_tb.dut.u_part1.bist_sel, ec_tb.dut.u_part0.bist_sel};

  logic [3:0] known = '0;
  logic [3:0] running = '0;
  longint     length [4];
  longint     done_after [4];

  // The ports are sampled on the falling edge, away from the register
  // updates of the rising edge, so each sample counts one whole cycle.
  always @(negedge ec_tb.core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(start[p]) || (running[p] && $isunknown(done[p]))) begin
        if (known[p])
          $display("MBIST_RUN part %0d cycle %0d unknown start %b done %b", p, ec_tb.cycle, start[p], done[p]);
        continue;
      end
      known[p] = 1'b1;

      if (start[p] && !running[p]) begin
        running[p] = 1'b1;
        length[p] = 0;
        done_after[p] = -1;
        $display("MBIST_RUN part %0d cycle %0d start select %h", p, ec_tb.cycle, select[5*p +: 5]);
      end

      if (start[p]) begin
        length[p]++;
        if (done[p] && done_after[p] < 0)
          done_after[p] = length[p] - 1;
      end else if (running[p]) begin
        running[p] = 1'b0;
        if (done_after[p] < 0)
          $display("MBIST_RUN part %0d cycle %0d end length %0d done none", p, ec_tb.cycle, length[p]);
        else
          $display("MBIST_RUN part %0d cycle %0d end length %0d done %0d", p, ec_tb.cycle, length[p], done_after[p]);
      end
    end
  end

  // Runs cut off by the end of the simulation
  final begin
    for (int p = 0; p < 4; p++)
      if (running[p])
        $display("MBIST_RUN part %0d cycle %0d open length %0d", p, ec_tb.cycle, length[p]);
  end

endmodule
