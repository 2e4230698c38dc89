// ============================================================================
// scan_shift_tb.sv  Scan shift testbench of the gate netlists
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_ERRORS = 10;

`ifdef SCAN_PARTITION
  localparam int PARTITIONS = 1;
`else
  localparam int PARTITIONS = 4;
`endif

  // ==========================================================================
  // Shift clock and test inputs
  // ==========================================================================

  // core_clk and cfg_clk come from one tester clock in shift mode.
  logic             shift_clk = 1'b0;
  logic             scan_en   = 1'b1;
  logic             test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef SCAN_PARTITION
  ec_part dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .qz_data      (128'h0),
    .qz_valid     (1'b0),
    .qz_ready     (),
    .bs_data      (),
    .bs_bytes     (),
    .bs_last      (),
    .bs_valid     (),
    .bs_ready     (1'b0),
    .me_in_data   (256'h0),
    .me_in_valid  (1'b0),
    .me_out_data  (),
    .me_out_valid (),
    .ctx_req      (),
    .ctx_qp       (),
    .ctx_type     (),
    .ctx_wr_valid (1'b0),
    .ctx_wr_addr  (7'h0),
    .ctx_wr_data  (64'h0),
    .ctx_done     (1'b0),
    .ctl_clear    (1'b0),
    .ctl_busy     (),
    .ctl_error    (),
    .bist_start   (1'b0),
    .bist_sel     (5'h0),
    .bist_done    (),
    .bist_fail    (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  ec_top dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (shift_clk),
    .cfg_rst_n    (1'b1),
    .tck          (1'b0),
    .trst_n       (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .qz0_data     (128'h0),
    .qz0_valid    (1'b0),
    .qz0_ready    (),
    .qz1_data     (128'h0),
    .qz1_valid    (1'b0),
    .qz1_ready    (),
    .qz2_data     (128'h0),
    .qz2_valid    (1'b0),
    .qz2_ready    (),
    .qz3_data     (128'h0),
    .qz3_valid    (1'b0),
    .qz3_ready    (),
    .axis_tdata   (),
    .axis_tkeep   (),
    .axis_tlast   (),
    .axis_tdest   (),
    .axis_tvalid  (),
    .axis_tready  (1'b0),
    .me_in_data   (256'h0),
    .me_in_valid  (1'b0),
    .me_out_data  (),
    .me_out_valid (),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'h0),
    .reg_wdata    (32'h0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // ==========================================================================
  // Order files
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 4 * MAX_ERRORS)
      $display("SCAN FAIL %s", reason);
  endtask

  // The stitch scripts write a header line and then one line for each flop:
  // chain, position from the start of the level's chain, and instance name.
  // The flop counts land in counts.
  int counts [CHAINS];

  task automatic read_order(input string path);
    int          file;
    int          line_number;
    int          fields;
    int          chain;
    int          position;
    string       line;
    string       first;
    string       second;
    string       third;
    for (int index = 0; index < CHAINS; index++)
      counts[index] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("order file %s cannot be read", path));
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      if (line_number == 1) begin
        fields = $sscanf(line, "%s %s %s", first, second, third);
        if (fields != 3 || first != "chain" || second != "position" || third != "instance")
          fail($sformatf("%s:1: header is not 'chain position instance'", path));
        continue;
      end
      fields = $sscanf(line, "%d %d %s", chain, position, third);
      if (fields != 3 || chain < 0 || chain >= CHAINS) begin
        fail($sformatf("%s:%0d: line not read: %s", path, line_number, line));
        continue;
      end
      if (position != counts[chain])
        fail($sformatf("%s:%0d: chain %0d position %0d follows position %0d", path, line_number,
                       chain, position, counts[chain] - 1));
      counts[chain]++;
    end
    $fclose(file);
    if (line_number == 0)
      fail($sformatf("order file %s is empty", path));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The run is one stream of shift cycles in four phases, and the bit that
  // enters chain i in cycle c must leave it in cycle c + length[i].
  int length [CHAINS];
  int longest;
  int flush_end;
  int zero_end;
  int load_end;
  int unload_end;
  int marker_cycle;
  int pause_cycle;

  function automatic logic hash_bit(input int chain, input int index, input int seed);
    logic [31:0] value;
    value = 32'(index) * 32'h9e37_79b1 + 32'(chain) * 32'h85eb_ca6b + 32'(seed) * 32'hc2b2_ae35;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // Phases: 0011 repeating at a different phase on each chain, zeros with a
  // single one (the walking one), a pseudo-random load, and its unload with
  // a second pattern after the clock has been held low.
  function automatic logic input_bit(input int chain, input int cycle);
    if (cycle < flush_end)
      return ((cycle + chain) % 4) >= 2;
    if (cycle < zero_end)
      return cycle == marker_cycle;
    if (cycle < load_end)
      return hash_bit(chain, cycle - zero_end, 1);
    return hash_bit(chain, cycle - load_end, 2);
  endfunction

  // ==========================================================================
  // Shift run
  // ==========================================================================

  int top_counts [CHAINS];
  int part_counts [CHAINS];
  logic [CHAINS-1:0] inverted;
  int measured [CHAINS];
  logic [CHAINS-1:0] filled_value;
  int chain_errors [CHAINS];

  // Inputs change after the falling edge and outputs are read just before
  // the rising edge, so the lockup latch at each chain end is transparent
  // when scan_out is read.
  task automatic shift_cycle(input int cycle);
    logic expected;
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = input_bit(chain, cycle);
    #3;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain]) begin
        expected = input_bit(chain, cycle - length[chain]) ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          chain_errors[chain]++;
          if (chain_errors[chain] <= MAX_ERRORS)
            fail($sformatf("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                           scan_out[chain], expected));
        end
      end
      if (cycle == marker_cycle)
        filled_value[chain] = scan_out[chain];
      if (cycle > marker_cycle && measured[chain] < 0 && scan_out[chain] !== filled_value[chain])
        measured[chain] = cycle - marker_cycle;
    end
    #1;
    shift_clk = 1'b1;
    #5;
    shift_clk = 1'b0;
  endtask

  string top_order;
  string part_order;
  logic  ran;

  initial begin
    if (!$value$plusargs("part_order=%s", part_order)) begin
      fail("no +part_order=FILE given");
      part_order = "";
    end
`ifndef SCAN_PARTITION
    if (!$value$plusargs("top_order=%s", top_order)) begin
      fail("no +top_order=FILE given (none for a top without chains)");
      top_order = "none";
    end
`endif

    // Expected lengths
    read_order(part_order);
    for (int chain = 0; chain < CHAINS; chain++)
      part_counts[chain] = counts[chain];
    for (int chain = 0; chain < CHAINS; chain++)
      top_counts[chain] = 0;
`ifndef SCAN_PARTITION
    if (top_order == "none") begin
      $display("top: no order file, the chains pass through the top with no flop");
    end else begin
      read_order(top_order);
      for (int chain = 0; chain < CHAINS; chain++)
        top_counts[chain] = counts[chain];
    end
`endif
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = top_counts[chain] + PARTITIONS * part_counts[chain];
      if (part_counts[chain] == 0)
        fail($sformatf("chain %0d has no partition flop in %s", chain, part_order));
      if (length[chain] > longest)
        longest = length[chain];
      // Every link leaves its flop through QN, so each flop inverts.
      inverted[chain] = length[chain] % 2;
      measured[chain] = -1;
      chain_errors[chain] = 0;
    end

    flush_end = longest + 64;
    marker_cycle = flush_end + longest + 8;
    zero_end = marker_cycle + longest + 16;
    load_end = zero_end + longest;
    unload_end = load_end + longest + 8;
    pause_cycle = load_end;

    ran = errors == 0;
    if (ran) begin
      for (int cycle = 0; cycle < unload_end; cycle++) begin
        // The clock is held low between load and unload.
        if (cycle == pause_cycle)
          #200;
        shift_cycle(cycle);
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops (top %0d, partition %0d x %0d), inverting %b, measured length %0d, %0d mismatches",
               chain, length[chain], top_counts[chain], part_counts[chain], PARTITIONS,
               inverted[chain], measured[chain], chain_errors[chain]);
      if (ran) begin
        if (measured[chain] < 0)
          fail($sformatf("chain %0d: the walking one did not come out within %0d cycles", chain,
                         zero_end - marker_cycle));
        else if (measured[chain] != length[chain])
          fail($sformatf("chain %0d: measured length %0d, expected %0d", chain, measured[chain], length[chain]));
        if (filled_value[chain] !== inverted[chain])
          fail($sformatf("chain %0d: zeros shifted in come out as %b", chain, filled_value[chain]));
      end
    end
    $display("shift cycles %0d, longest chain %0d", unload_end, longest);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
