// ============================================================================
// tb_tap_host.sv  JTAG TAP host for IR and DR scans
// ============================================================================

`timescale 1ns/1ps

module tb_tap_host (
  input  logic tck,
  input  logic checking,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output int   errors
);

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS       = 4'hf;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    errors = 0;
  end

  task automatic fail(input string reason);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL tap at %0t: %s", $realtime, reason);
  endtask

  // TMS and TDI change on the falling edge. TDO is launched on the rising edge, so it is
  // sampled on the falling edge that follows, before the new TMS and TDI are driven.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  // Test-Logic-Reset by five ones on TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5)
      move(1'b1);
    move(1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      move(1'b0);
  endtask

  // Shift, then leave through Update to Run-Test/Idle, or with chain set straight on to
  // Select-DR-Scan
  task automatic shift(input int length, input logic [63:0] in_bits, output logic [63:0] out_bits,
                       input logic chain = 1'b0);
    logic bit_out;
    out_bits = '0;
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, in_bits[index], bit_out);
      if (checking && $isunknown(bit_out))
        fail($sformatf("tdo is unknown in shift bit %0d", index));
      out_bits[index] = bit_out;
    end
    move(1'b1);
    move(chain);
  endtask

  // Shift with a stop in Pause after the first pause_after bits, through Exit2 back to Shift
  task automatic shift_paused(input int length, input int pause_after, input logic [63:0] in_bits,
                              output logic [63:0] out_bits);
    logic bit_out;
    out_bits = '0;
    for (int index = 0; index < length; index++) begin
      step(index == length - 1 || index == pause_after - 1, in_bits[index], bit_out);
      if (checking && $isunknown(bit_out))
        fail($sformatf("tdo is unknown in shift bit %0d", index));
      out_bits[index] = bit_out;
      if (index == pause_after - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic ir_scan(input logic [3:0] code);
    logic [63:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, {60'h0, code}, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR captured %b, IEEE 1149.1 requires 01 in the two low bits", captured[1:0]));
  endtask

  task automatic dr_scan(input int length, input logic [63:0] in_bits, output logic [63:0] out_bits);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(length, in_bits, out_bits);
  endtask

  // Back-to-back scans start in Select-DR-Scan and end there when chain is set, so they
  // never pass Run-Test/Idle. select_dr moves there from Run-Test/Idle.
  task automatic select_dr();
    move(1'b1);
  endtask

  task automatic chained_ir_scan(input logic [3:0] code, input logic chain);
    logic [63:0] captured;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, {60'h0, code}, captured, chain);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR captured %b in a back-to-back scan, IEEE 1149.1 requires 01 in the two low bits", captured[1:0]));
  endtask

  task automatic chained_dr_scan(input int length, input logic [63:0] in_bits, output logic [63:0] out_bits,
                                 input logic chain);
    move(1'b0);
    move(1'b0);
    shift(length, in_bits, out_bits, chain);
  endtask

  task automatic ir_scan_paused(input logic [3:0] code, input int pause_after);
    logic [63:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_paused(4, pause_after, {60'h0, code}, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR captured %b, IEEE 1149.1 requires 01 in the two low bits", captured[1:0]));
  endtask

  task automatic dr_scan_paused(input int length, input int pause_after, input logic [63:0] in_bits,
                                output logic [63:0] out_bits);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift_paused(length, pause_after, in_bits, out_bits);
  endtask

  // Register access

  task automatic read_idcode(output logic [31:0] value);
    logic [63:0] out_bits;
    ir_scan(IR_IDCODE);
    dr_scan(32, 64'h0, out_bits);
    value = out_bits[31:0];
  endtask

  task automatic write_mbist_ctrl(input logic start, input logic [22:0] select);
    logic [63:0] unused;
    ir_scan(IR_MBIST_CTRL);
    dr_scan(24, {40'h0, start, select}, unused);
  endtask

  task automatic read_mbist_status(output logic done, output logic [22:0] fail_bits);
    logic [63:0] out_bits;
    ir_scan(IR_MBIST_STATUS);
    dr_scan(24, 64'h0, out_bits);
    done = out_bits[23];
    fail_bits = out_bits[22:0];
  endtask

endmodule
