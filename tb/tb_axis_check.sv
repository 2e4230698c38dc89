// ============================================================================
// tb_axis_check.sv  AXI4-Stream sink and byte checker
// ============================================================================

`timescale 1ns/1ps

module tb_axis_check #(
  parameter int MAX_BYTES = 262144
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,
  input  logic         in_reset,
  input  logic [63:0]  cycle,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic [1:0]   tdest,
  input  logic         tvalid,
  output logic         tready,
  output int           errors
);

  localparam logic [31:0] ABSENT = 32'hffff_ffff;

  logic [31:0] expected0 [0:MAX_BYTES];
  logic [31:0] expected1 [0:MAX_BYTES];
  logic [31:0] expected2 [0:MAX_BYTES];
  logic [31:0] expected3 [0:MAX_BYTES];

  int          byte_count [4];
  int          received [4];
  int          unchecked_bytes [4];
  logic [63:0] last_byte_cycle [4];
  logic [63:0] beats_taken;

  int          ready_percent;
  int          stall_permille;
  int          stall_max;
  int          stall_left;
  logic [31:0] random_state;

  logic         held;
  logic [127:0] held_data;
  logic [15:0]  held_keep;
  logic         held_last;
  logic [1:0]   held_dest;
  logic         reset_seen;

  initial begin
    tready = 1'b0;
    errors = 0;
    beats_taken = '0;
    ready_percent = 100;
    stall_permille = 0;
    stall_max = 1;
    stall_left = 0;
    random_state = 32'h2468_ace1;
    held = 1'b0;
    held_data = '0;
    held_keep = '0;
    held_last = 1'b0;
    held_dest = '0;
    reset_seen = 1'b0;
    for (int p = 0; p < 4; p++) begin
      byte_count[p] = 0;
      received[p] = 0;
      unchecked_bytes[p] = 0;
      last_byte_cycle[p] = '0;
    end
  end

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  task automatic fail(input string reason);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL axis cycle %0d: %s", cycle, reason);
  endtask

  function automatic logic [31:0] expected_at(input int partition, input int index);
    case (partition)
      0:       return expected0[index];
      1:       return expected1[index];
      2:       return expected2[index];
      default: return expected3[index];
    endcase
  endfunction

  // Case loading

  task automatic load(input string directory);
    string path;
    int    count;
    for (int index = 0; index <= MAX_BYTES; index++) begin
      expected0[index] = ABSENT;
      expected1[index] = ABSENT;
      expected2[index] = ABSENT;
      expected3[index] = ABSENT;
    end
    for (int p = 0; p < 4; p++) begin
      path = $sformatf("%s/exp%0d.hex", directory, p);
      case (p)
        0:       $readmemh(path, expected0);
        1:       $readmemh(path, expected1);
        2:       $readmemh(path, expected2);
        default: $readmemh(path, expected3);
      endcase
      byte_count[p] = 0;
      if (expected_at(p, 0) != ABSENT) begin
        count = int'(expected_at(p, 0));
        if (count >= MAX_BYTES)
          fail($sformatf("%s holds %0d bytes, the bench takes %0d", path, count, MAX_BYTES - 1));
        else if (count > 0 && expected_at(p, count) == ABSENT)
          fail($sformatf("%s is shorter than its count of %0d bytes", path, count));
        else if (expected_at(p, count + 1) != ABSENT)
          fail($sformatf("%s is longer than its count of %0d bytes", path, count));
        else
          byte_count[p] = count;
      end
    end
    restart();
  endtask

  // Bench-made expectations in place of a case
  task automatic clear_expected();
    for (int p = 0; p < 4; p++)
      byte_count[p] = 0;
    restart();
  endtask

  task automatic add_expected(input int partition, input logic [8:0] value);
    byte_count[partition]++;
    case (partition)
      0:       expected0[byte_count[partition]] = {23'h0, value};
      1:       expected1[byte_count[partition]] = {23'h0, value};
      2:       expected2[byte_count[partition]] = {23'h0, value};
      default: expected3[byte_count[partition]] = {23'h0, value};
    endcase
  endtask

  task automatic restart();
    for (int p = 0; p < 4; p++) begin
      received[p] = 0;
      unchecked_bytes[p] = 0;
      last_byte_cycle[p] = '0;
    end
  endtask

  task automatic set_backpressure(input int percent, input int permille, input int longest, input int seed);
    ready_percent = percent;
    stall_permille = permille;
    stall_max = (longest < 1) ? 1 : longest;
    stall_left = 0;
    random_state = 32'h6a09_e667 ^ (seed * 32'h0001_0003);
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  function automatic logic complete();
    for (int p = 0; p < 4; p++)
      if (received[p] < byte_count[p])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int total_bytes();
    return byte_count[0] + byte_count[1] + byte_count[2] + byte_count[3];
  endfunction

  task automatic check_complete();
    for (int p = 0; p < 4; p++)
      if (received[p] != byte_count[p])
        fail($sformatf("partition %0d sent %0d of its %0d bytes", p, received[p], byte_count[p]));
  endtask

  // Back-pressure

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      tready <= 1'b0;
    end else if (stall_permille > 0 && random_below(1000) < stall_permille) begin
      stall_left = random_below(stall_max);
      tready <= 1'b0;
    end else begin
      tready <= (ready_percent >= 100) || (random_below(100) < ready_percent);
    end
  end

  // Beat checks

  function automatic logic kept_byte_unknown();
    for (int lane = 0; lane < 16; lane++)
      if (tkeep[lane] && $isunknown(tdata[8*lane +: 8]))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_beat();
    int   partition;
    int   lanes;
    int   index;
    logic [31:0] entry;
    logic last_seen;

    partition = int'(tdest);
    lanes = $countones(tkeep);
    last_seen = 1'b0;
    beats_taken++;

    if (lanes == 0 || tkeep != 16'((32'd1 << lanes) - 1)) begin
      fail($sformatf("tkeep %h is not contiguous from lane 0", tkeep));
      return;
    end
    if (byte_count[partition] == 0) begin
      fail($sformatf("beat for partition %0d, which has no expected bytes", partition));
      return;
    end

    for (int lane = 0; lane < lanes; lane++) begin
      index = received[partition];
      if (index >= byte_count[partition]) begin
        fail($sformatf("partition %0d sent more than its %0d bytes", partition, byte_count[partition]));
        return;
      end
      entry = expected_at(partition, index + 1);

      // A slice whose bytes are not compared stands as one entry, which its last beat consumes
      if (entry[9]) begin
        unchecked_bytes[partition] += lanes - lane;
        last_seen = tlast;
        if (tlast) begin
          received[partition] = index + 1;
          if (received[partition] == byte_count[partition])
            last_byte_cycle[partition] = cycle;
        end
        break;
      end

      if (tdata[8*lane +: 8] != entry[7:0])
        fail($sformatf("partition %0d byte %0d: got %h, expected %h", partition, index, tdata[8*lane +: 8], entry[7:0]));
      if (entry[8]) begin
        last_seen = 1'b1;
        if (lane != lanes - 1)
          fail($sformatf("partition %0d byte %0d ends a slice but is not in the last lane of its beat", partition, index));
      end
      received[partition] = index + 1;
      if (received[partition] == byte_count[partition])
        last_byte_cycle[partition] = cycle;
    end

    if (tlast != last_seen)
      fail($sformatf("partition %0d tlast %0d on a beat ending at byte %0d, expected %0d", partition, tlast, received[partition] - 1, last_seen));
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      held = 1'b0;
    end

    if (checking) begin
      if ($isunknown(tvalid))
        fail("tvalid is unknown");
      else if (tvalid && ($isunknown(tkeep) || $isunknown(tlast) || $isunknown(tdest)))
        fail("tkeep, tlast or tdest is unknown while tvalid is high");
      else if (tvalid && kept_byte_unknown())
        fail("a kept byte of tdata is unknown");

      if (in_reset && tvalid)
        fail("tvalid is high while the core is in reset");

      if (held && rst_n) begin
        if (!tvalid)
          fail("tvalid dropped before tready");
        else if (tdata != held_data || tkeep != held_keep || tlast != held_last || tdest != held_dest)
          fail("beat changed before tready");
      end

      if (rst_n && reset_seen) begin
        reset_seen = 1'b0;
        restart();
      end

      if (tvalid && tready)
        take_beat();
    end

    held = checking && rst_n && tvalid && !tready;
    held_data = tdata;
    held_keep = tkeep;
    held_last = tlast;
    held_dest = tdest;
  end

endmodule
