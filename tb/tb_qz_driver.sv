// ============================================================================
// tb_qz_driver.sv  Quantizer beat source for one partition
// ============================================================================

`timescale 1ns/1ps

module tb_qz_driver #(
  parameter int PARTITION = 0,
  parameter int MAX_BEATS = 65536
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,
  input  logic         in_reset,
  input  logic [63:0]  cycle,
  output logic [127:0] data,
  output logic         valid,
  input  logic         ready,
  output int           errors
);

  localparam logic [127:0] ABSENT = {4{32'h0bad_ca5e}};

  logic [127:0] beats [0:MAX_BEATS];
  int           beat_count;
  int           next_beat;
  int           accepted;
  int           cabac_slices;
  logic         running;
  logic         restart_armed;
  logic         waiting;
  logic [63:0]  first_accept_cycle;
  int           gap_percent;
  int           gap_max;
  int           gap_left;
  logic [31:0]  random_state;

  initial begin
    data = '0;
    valid = 1'b0;
    errors = 0;
    beat_count = 0;
    next_beat = 1;
    accepted = 0;
    cabac_slices = 0;
    running = 1'b0;
    restart_armed = 1'b0;
    waiting = 1'b0;
    first_accept_cycle = '0;
    gap_percent = 0;
    gap_max = 1;
    gap_left = 0;
    random_state = 32'h1357_9bdf + PARTITION;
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
      $display("BENCH FAIL qz%0d cycle %0d: %s", PARTITION, cycle, reason);
  endtask

  // Case loading

  // A missing file leaves the count line at ABSENT, which marks the partition idle.
  task automatic load(input string directory);
    string path;
    logic [127:0] count_line;
    path = $sformatf("%s/qz%0d.hex", directory, PARTITION);
    for (int index = 0; index <= MAX_BEATS; index++)
      beats[index] = ABSENT;
    $readmemh(path, beats);
    count_line = beats[0];
    beat_count = 0;
    if (count_line == ABSENT) begin
      $display("qz%0d: no %s, partition idle", PARTITION, path);
    end else if (count_line >= 128'(MAX_BEATS)) begin
      fail($sformatf("%s holds %0d beats, the bench takes %0d", path, count_line, MAX_BEATS - 1));
    end else begin
      beat_count = int'(count_line);
      if (beat_count > 0 && beats[beat_count] == ABSENT)
        fail($sformatf("%s is shorter than its count of %0d beats", path, beat_count));
      if (beats[beat_count + 1] != ABSENT)
        fail($sformatf("%s is longer than its count of %0d beats", path, beat_count));
    end
    count_cabac_slices();
  endtask

  // Coefficient beats follow a BLOCK beat and are skipped, because their top bits are data.
  task automatic count_cabac_slices();
    int index;
    logic [127:0] beat;
    cabac_slices = 0;
    index = 1;
    while (index <= beat_count) begin
      beat = beats[index];
      if (beat[127:124] == 4'd1 && beat[123:122] == 2'd1)
        cabac_slices++;
      if (beat[127:124] == 4'd5)
        index += (int'(beat[110:104]) + 7) / 8;
      index++;
    end
  endtask

  // Bench-made beats in place of a case
  task automatic clear_beats();
    beat_count = 0;
    cabac_slices = 0;
  endtask

  task automatic add_beat(input logic [127:0] beat);
    beat_count++;
    beats[beat_count] = beat;
  endtask

  // Control

  task automatic start(input int percent, input int longest_gap, input int seed);
    next_beat = 1;
    accepted = 0;
    gap_percent = percent;
    gap_max = (longest_gap < 1) ? 1 : longest_gap;
    gap_left = 0;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (PARTITION * 32'h2545_f491);
    if (random_state == 0)
      random_state = 32'h1;
    running = (beat_count > 0);
  endtask

  // At the next core reset the stream stops, and offer_now starts it again from its first beat.
  task automatic arm_restart();
    restart_armed = 1'b1;
  endtask

  task automatic offer_now();
    waiting = 1'b0;
    next_beat = 1;
    accepted = 0;
    gap_left = 0;
    running = (beat_count > 0);
    valid <= running;
    data <= beats[1];
  endtask

  function automatic logic done();
    return accepted >= beat_count;
  endfunction

  // Beat source

  always @(posedge clk) begin
    if (valid && ready) begin
      if (accepted == 0)
        first_accept_cycle = cycle;
      accepted++;
      next_beat++;
      if (gap_percent > 0 && random_below(100) < gap_percent)
        gap_left = 1 + random_below(gap_max);
    end

    if (!rst_n && restart_armed) begin
      restart_armed = 1'b0;
      waiting = 1'b1;
      running = 1'b0;
    end

    if (waiting) begin
      valid <= 1'b0;
    end else if (!running || next_beat > beat_count) begin
      running = 1'b0;
      valid <= 1'b0;
    end else if (!valid || ready) begin
      if (gap_left > 0) begin
        gap_left--;
        valid <= 1'b0;
      end else begin
        valid <= 1'b1;
        data <= beats[next_beat];
      end
    end
  end

  // Port checks

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(ready))
        fail("qz_ready is unknown");
      if (in_reset && ready)
        fail("qz_ready is high while the core is in reset");
    end
  end

endmodule
