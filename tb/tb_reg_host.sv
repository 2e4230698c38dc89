// ============================================================================
// tb_reg_host.sv  Register port host with handshake checks
// ============================================================================

`timescale 1ns/1ps

module tb_reg_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checking,
  input  logic        in_reset,
  output logic        req,
  output logic        we,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  output int          errors
);

  localparam int ACK_CYCLES = 400;

  logic        ack_before;
  logic        req_before;
  logic [31:0] rdata_before;
  logic        rst_n_before;
  realtime     ack_time;
  realtime     idle_since;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    errors = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
    rdata_before = '0;
    rst_n_before = 1'b0;
    ack_time = 0.0;
    idle_since = -1.0;
  end

  task automatic fail(input string reason);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL reg at %0t: %s", $realtime, reason);
  endtask

  // Four-phase access

  // The host drives and samples on the falling edge, away from the port's rising edge. Calls
  // run back to back because each returns on a falling edge with the handshake closed.
  task automatic align();
    if ($realtime != idle_since)
      @(negedge clk);
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] result, input int limit = ACK_CYCLES);
    raise(write, address, value);
    complete(result, limit);
  endtask

  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] value);
    align();
    req = 1'b1;
    we = write;
    addr = address;
    wdata = value;
  endtask

  task automatic complete(output logic [31:0] result, input int limit = ACK_CYCLES);
    int waited;
    result = '0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (ack !== 1'b1 && waited < limit);
    if (ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d cycles for %s of 0x%03h", limit, we ? "write" : "read", addr));
      req = 1'b0;
      @(negedge clk);
      idle_since = $realtime;
      return;
    end
    ack_time = $realtime;
    result = rdata;
    req = 1'b0;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (ack !== 1'b0 && waited < limit);
    if (ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after the request for 0x%03h dropped", addr));
    idle_since = $realtime;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, input int limit = ACK_CYCLES);
    logic [31:0] unused;
    access(1'b1, address, value, unused, limit);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, input int limit = ACK_CYCLES);
    access(1'b0, address, 32'h0, value, limit);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string name);
    logic [31:0] result;
    read(address, result);
    if ((result & mask) !== (value & mask))
      fail($sformatf("%s at 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", name, address, result, value, mask));
  endtask

  // Request withdrawn by the host's own reset
  task automatic drop();
    req = 1'b0;
  endtask

  // Handshake checks

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(ack))
        fail("reg_ack is unknown");
      else if (ack && $isunknown(rdata) && !we)
        fail("reg_rdata is unknown while reg_ack is high");
      if (in_reset && ack)
        fail("reg_ack is high while the register port is in reset");
      if (rst_n && rst_n_before) begin
        if (ack && !ack_before && !req_before)
          fail("reg_ack rose without a request");
        if (!ack && ack_before && req_before)
          fail("reg_ack dropped while the request was still high");
        if (ack && ack_before && !we && rdata !== rdata_before)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_before <= ack;
    req_before <= req;
    rdata_before <= rdata;
    rst_n_before <= rst_n;
  end

endmodule
