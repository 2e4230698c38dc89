// ============================================================================
// status_tb.sv  MBIST_STATUS crossing with skewed status bits
// ============================================================================

`timescale 1ns/1ps

module status_tb;

  localparam real         TCK_HALF_NS     = 10.0;
  localparam logic [22:0] INIT_TABLE_FAIL = 23'h10_0000;
  localparam int          SETTLE_EDGES    = 8;
  localparam int          SKEWS           = 4;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        mbist_start;
  logic [22:0] mbist_select;
  logic        mbist_running = 1'b0;
  logic        mbist_done = 1'b0;
  logic [22:0] mbist_fail = '0;
  int          tap_errors;
  int          errors = 0;
  int          checks = 0;

  always #(TCK_HALF_NS) tck = ~tck;

  tap_ctrl dut (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (mbist_start),
    .mbist_select  (mbist_select),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  tb_tap_host u_tap (
    .tck(tck), .checking(1'b1), .tms(tms), .tdi(tdi), .tdo(tdo), .errors(tap_errors));

  task automatic expect_status(input logic done, input logic [22:0] fail_bits, input string when);
    logic        read_done;
    logic [22:0] read_fail;
    u_tap.read_mbist_status(read_done, read_fail);
    checks++;
    $display("%s: done %b fail %06h", when, read_done, read_fail);
    if (read_done !== done || read_fail !== fail_bits) begin
      errors++;
      $display("STATUS FAIL %s: MBIST_STATUS done %b fail %06h, expected done %b fail %06h",
               when, read_done, read_fail, done, fail_bits);
    end
  endtask

  // Fail flag cleared this long before a rising TCK edge, and done this long after it
  function automatic real fail_lead_ns(input int skew);
    case (skew)
      0:       return 0.2;
      1:       return 0.1;
      2:       return 0.9;
      default: return 0.5;
    endcase
  endfunction

  function automatic real done_lag_ns(input int skew);
    case (skew)
      0:       return 0.1;
      1:       return 0.2;
      2:       return 0.2;
      default: return 0.6;
    endcase
  endfunction

  // A run that fails on the init table, read back, then a core reset that clears the
  // fail flag fail_lead ns before a rising TCK edge and done done_lag ns after it.
  task automatic failed_run_then_reset(input real fail_lead, input real done_lag);
    string name;
    name = $sformatf("fail cleared %0.1f ns before the edge, done %0.1f ns after", fail_lead, done_lag);

    @(negedge tck);
    #3.3;
    mbist_running = 1'b1;
    repeat (SETTLE_EDGES)
      @(posedge tck);
    expect_status(1'b0, 23'h0, {name, ", during the run"});

    #1.7;
    mbist_fail = INIT_TABLE_FAIL;
    mbist_running = 1'b0;
    mbist_done = 1'b1;
    repeat (SETTLE_EDGES)
      @(posedge tck);
    expect_status(1'b1, INIT_TABLE_FAIL, {name, ", after the run"});

    @(negedge tck);
    #(TCK_HALF_NS - fail_lead);
    mbist_fail = '0;
    #(fail_lead + done_lag);
    mbist_done = 1'b0;
    repeat (SETTLE_EDGES)
      @(posedge tck);
    expect_status(1'b1, INIT_TABLE_FAIL, {name, ", after the core reset"});
  endtask

  initial begin
    #27.1;
    trst_n = 1'b1;
    u_tap.reset_by_tms();
    expect_status(1'b0, 23'h0, "after trst_n");

    for (int skew = 0; skew < SKEWS; skew++)
      failed_run_then_reset(fail_lead_ns(skew), done_lag_ns(skew));

    if (errors == 0 && tap_errors == 0 && checks == 1 + 3 * SKEWS)
      $display("STATUS PASS");
    else
      $display("STATUS FAIL %0d of %0d reads wrong, %0d TAP errors", errors, checks, tap_errors);
    $finish;
  end

  initial begin
    #200000.0;
    $display("STATUS FAIL watchdog");
    $finish;
  end

endmodule
