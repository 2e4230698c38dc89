// ============================================================================
// ec_tb.sv  Self-checking top-level testbench of the entropy coder
// ============================================================================

`timescale 1ns/1ps

module ec_tb;

  localparam string       CASE_ROOT  = "tests/cases";
  localparam int          CORE_GRACE = 8;
  localparam int          CFG_GRACE  = 2;
  localparam int          STALL_LIMIT = 6000;
  localparam logic [22:0] ALL_SRAMS  = 23'h7f_ffff;
  localparam int          MBIST_RUN_CYCLES = 5130;
  localparam real         WINDOW_FAST_NS = 1000.0;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_SCRATCH   = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_CONTROL   = 12'h00c;
  localparam logic [11:0] REG_INIT_ADDR = 12'h010;
  localparam logic [11:0] REG_INIT_DATA = 12'h014;

  localparam logic [127:0] SLICE_CAVLC    = {4'd1, 2'd0, 6'd26, 2'd0, 9'd1, 8'd0, 97'h0};
  localparam logic [127:0] END_WITH_STOP  = {4'd7, 1'b1, 123'h0};
  localparam logic [127:0] MBEND_PLAIN    = {4'd6, 124'h0};
  localparam logic [127:0] BLOCK_LUMA_4X4 = {4'd5, 3'd2, 4'd0, 1'b0, 1'b0, 3'd0, 1'b0, 7'd16, 104'h0};

  localparam logic [31:0] ID_VALUE     = 32'h4543_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ec7_0001;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b1;

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    #0.29;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.13;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // TCK stops low when tck_running is cleared.
  initial begin
    #3.71;
    forever begin
      #10.0;
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  logic [63:0] cycle = '0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Reset windows: a port must be closed from CORE_GRACE (CFG_GRACE) edges after its reset
  // pin falls until the first edge after it rises, to allow for the pipelined reset tree.
  logic checking = 1'b0;
  int   core_low_edges = 0;
  int   cfg_low_edges = 0;
  logic core_in_reset;
  logic cfg_in_reset;

  always @(posedge core_clk)
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;

  always @(posedge cfg_clk)
    cfg_low_edges <= cfg_rst_n ? 0 : cfg_low_edges + 1;

  assign core_in_reset = checking && core_low_edges >= CORE_GRACE;
  assign cfg_in_reset = checking && cfg_low_edges >= CFG_GRACE;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [127:0] qz0_data;
  logic [127:0] qz1_data;
  logic [127:0] qz2_data;
  logic [127:0] qz3_data;
  logic         qz0_valid;
  logic         qz1_valid;
  logic         qz2_valid;
  logic         qz3_valid;
  logic         qz0_ready;
  logic         qz1_ready;
  logic         qz2_ready;
  logic         qz3_ready;

  logic [127:0] axis_tdata;
  logic [15:0]  axis_tkeep;
  logic         axis_tlast;
  logic [1:0]   axis_tdest;
  logic         axis_tvalid;
  logic         axis_tready;

  logic [255:0] me_in_data;
  logic         me_in_valid;
  logic [255:0] me_out_data;
  logic         me_out_valid;

  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  ec_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .qz0_data     (qz0_data),
    .qz0_valid    (qz0_valid),
    .qz0_ready    (qz0_ready),
    .qz1_data     (qz1_data),
    .qz1_valid    (qz1_valid),
    .qz1_ready    (qz1_ready),
    .qz2_data     (qz2_data),
    .qz2_valid    (qz2_valid),
    .qz2_ready    (qz2_ready),
    .qz3_data     (qz3_data),
    .qz3_valid    (qz3_valid),
    .qz3_ready    (qz3_ready),
    .axis_tdata   (axis_tdata),
    .axis_tkeep   (axis_tkeep),
    .axis_tlast   (axis_tlast),
    .axis_tdest   (axis_tdest),
    .axis_tvalid  (axis_tvalid),
    .axis_tready  (axis_tready),
    .me_in_data   (me_in_data),
    .me_in_valid  (me_in_valid),
    .me_out_data  (me_out_data),
    .me_out_valid (me_out_valid),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  int qz0_errors;
  int qz1_errors;
  int qz2_errors;
  int qz3_errors;
  int axis_errors;
  int reg_errors;
  int tap_errors;
  int me_errors;
  int bench_errors = 0;

  tb_qz_driver #(.PARTITION(0)) u_qz0 (
    .clk(core_clk), .rst_n(core_rst_n), .checking(checking), .in_reset(core_in_reset), .cycle(cycle),
    .data(qz0_data), .valid(qz0_valid), .ready(qz0_ready), .errors(qz0_errors));

  tb_qz_driver #(.PARTITION(1)) u_qz1 (
    .clk(core_clk), .rst_n(core_rst_n), .checking(checking), .in_reset(core_in_reset), .cycle(cycle),
    .data(qz1_data), .valid(qz1_valid), .ready(qz1_ready), .errors(qz1_errors));

  tb_qz_driver #(.PARTITION(2)) u_qz2 (
    .clk(core_clk), .rst_n(core_rst_n), .checking(checking), .in_reset(core_in_reset), .cycle(cycle),
    .data(qz2_data), .valid(qz2_valid), .ready(qz2_ready), .errors(qz2_errors));

  tb_qz_driver #(.PARTITION(3)) u_qz3 (
    .clk(core_clk), .rst_n(core_rst_n), .checking(checking), .in_reset(core_in_reset), .cycle(cycle),
    .data(qz3_data), .valid(qz3_valid), .ready(qz3_ready), .errors(qz3_errors));

  tb_axis_check u_axis (
    .clk(core_clk), .rst_n(core_rst_n), .checking(checking), .in_reset(core_in_reset), .cycle(cycle),
    .tdata(axis_tdata), .tkeep(axis_tkeep), .tlast(axis_tlast), .tdest(axis_tdest),
    .tvalid(axis_tvalid), .tready(axis_tready), .errors(axis_errors));

  tb_reg_host u_reg (
    .clk(cfg_clk), .rst_n(cfg_rst_n), .checking(checking), .in_reset(cfg_in_reset),
    .req(reg_req), .we(reg_we), .addr(reg_addr), .wdata(reg_wdata),
    .ack(reg_ack), .rdata(reg_rdata), .errors(reg_errors));

  tb_tap_host u_tap (
    .tck(tck), .checking(checking), .tms(tms), .tdi(tdi), .tdo(tdo), .errors(tap_errors));

  tb_me_check u_me (
    .clk(core_clk), .cycle(cycle), .in_data(me_in_data), .in_valid(me_in_valid),
    .out_data(me_out_data), .out_valid(me_out_valid), .errors(me_errors));

  function automatic int total_errors();
    return bench_errors + qz0_errors + qz1_errors + qz2_errors + qz3_errors
         + axis_errors + reg_errors + tap_errors + me_errors;
  endfunction

  task automatic fail(input string reason);
    bench_errors++;
    if (bench_errors <= 10)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
  endtask

  always @(posedge core_clk) begin
    if (total_errors() >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", total_errors());
      $finish;
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name;
  int          seed;
  longint      watchdog_cycles = 20000;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (test_name == "tap") begin
      trst_n = 1'b1;
      tck_running = 1'b0;
    end

    u_me.start(seed);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "vlc_rate")
      test_vlc_rate();
    else if (test_name == "cavlc")
      test_cavlc();
    else if (test_name == "vc1")
      test_coding("vc1", 20, 6, 75, 2, 200);
    else if (test_name == "cabac_mix")
      test_cabac_mix();
    else if (test_name == "mixed")
      test_coding("mixed", 30, 12, 30, 5, 600, 5000);
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "passthrough")
      test_passthrough();
    else if (test_name == "tap")
      test_tap();
    else if (test_name == "regs")
      test_regs();
    else if (test_name == "mbist")
      test_mbist();
    else if (test_name == "mbist_fail")
      test_mbist_fail();
    else
      fail($sformatf("unknown or missing +test=%s", test_name));

    repeat (20)
      @(posedge core_clk);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total_errors(), test_name);
    $finish;
  end

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d core cycles", test_name, cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_dir;
  logic [255:0] init_table [0:255];
  logic [31:0]  counts [0:4];
  logic [3:0]   case_errors;

  task automatic load_case(input string name);
    case_dir = {CASE_ROOT, "/", name};
    u_qz0.load(case_dir);
    u_qz1.load(case_dir);
    u_qz2.load(case_dir);
    u_qz3.load(case_dir);
    u_axis.load(case_dir);
    check_case_pairs();

    for (int index = 0; index < 5; index++)
      counts[index] = 32'hffff_ffff;
    $readmemh({case_dir, "/counts.hex"}, counts);
    if (counts[3] == 32'hffff_ffff || counts[4] != 32'hffff_ffff || counts[3] > 32'hf)
      fail($sformatf("%s/counts.hex must hold exactly four lines, the last an error mask", case_dir));
    case_errors = counts[3][3:0];

    for (int word = 0; word < 256; word++)
      init_table[word] = {8{32'h0bad_ca5e}};
    $readmemh({case_dir, "/init.hex"}, init_table);
    if (init_table[255] == {8{32'h0bad_ca5e}})
      fail($sformatf("%s/init.hex is missing or shorter than 256 words", case_dir));

    $display("case %s: beats %0d %0d %0d %0d, bytes %0d, CABAC slices %0d, errors %b",
             case_dir, u_qz0.beat_count, u_qz1.beat_count, u_qz2.beat_count, u_qz3.beat_count,
             u_axis.total_bytes(), cabac_slices(), case_errors);
  endtask

  // A partition with beats must have expected bytes and the other way round.
  task automatic check_case_pairs();
    int beats [4];
    beats[0] = u_qz0.beat_count;
    beats[1] = u_qz1.beat_count;
    beats[2] = u_qz2.beat_count;
    beats[3] = u_qz3.beat_count;
    for (int p = 0; p < 4; p++)
      if ((beats[p] > 0) != (u_axis.byte_count[p] > 0))
        fail($sformatf("%s: partition %0d has %0d beats but %0d expected bytes", case_dir, p, beats[p], u_axis.byte_count[p]));
    if (beats[0] + beats[1] + beats[2] + beats[3] == 0)
      fail($sformatf("%s holds no beats", case_dir));
  endtask

  function automatic int cabac_slices();
    return u_qz0.cabac_slices + u_qz1.cabac_slices + u_qz2.cabac_slices + u_qz3.cabac_slices;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic start_traffic(input int gap_percent, input int longest_gap);
    u_qz0.start(gap_percent, longest_gap, seed);
    u_qz1.start(gap_percent, longest_gap, seed);
    u_qz2.start(gap_percent, longest_gap, seed);
    u_qz3.start(gap_percent, longest_gap, seed);
  endtask

  // Bench-made beats, the same for every partition
  task automatic clear_beats_all();
    u_qz0.clear_beats();
    u_qz1.clear_beats();
    u_qz2.clear_beats();
    u_qz3.clear_beats();
  endtask

  task automatic add_beat_all(input logic [127:0] beat);
    u_qz0.add_beat(beat);
    u_qz1.add_beat(beat);
    u_qz2.add_beat(beat);
    u_qz3.add_beat(beat);
  endtask

  task automatic add_expected_all(input logic [8:0] value);
    for (int p = 0; p < 4; p++)
      u_axis.add_expected(p, value);
  endtask

  // An ELEM beat whose first record is an 8-bit FLC part
  function automatic logic [127:0] byte_elem(input logic [7:0] value);
    return {4'd2, 108'h0, 4'd8, 4'h0, value};
  endfunction

  function automatic logic inputs_done();
    return u_qz0.done() && u_qz1.done() && u_qz2.done() && u_qz3.done();
  endfunction

  function automatic longint progress();
    return longint'(u_qz0.accepted) + longint'(u_qz1.accepted) + longint'(u_qz2.accepted) + longint'(u_qz3.accepted)
         + longint'(u_axis.beats_taken);
  endfunction

  function automatic int first_active();
    if (u_qz0.beat_count > 0)
      return 0;
    if (u_qz1.beat_count > 0)
      return 1;
    if (u_qz2.beat_count > 0)
      return 2;
    return 3;
  endfunction

  function automatic int accepted_of(input int partition);
    case (partition)
      0:       return u_qz0.accepted;
      1:       return u_qz1.accepted;
      2:       return u_qz2.accepted;
      default: return u_qz3.accepted;
    endcase
  endfunction

  function automatic logic [63:0] first_accept_of(input int partition);
    case (partition)
      0:       return u_qz0.first_accept_cycle;
      1:       return u_qz1.first_accept_cycle;
      2:       return u_qz2.first_accept_cycle;
      default: return u_qz3.first_accept_cycle;
    endcase
  endfunction

  function automatic int beats_of(input int partition);
    case (partition)
      0:       return u_qz0.beat_count;
      1:       return u_qz1.beat_count;
      2:       return u_qz2.beat_count;
      default: return u_qz3.beat_count;
    endcase
  endfunction

  logic traffic_finished;

  // Waits for every beat to be taken and every expected byte to arrive, then for a quiet
  // stretch in which no further beat may appear.
  task automatic wait_traffic();
    longint last_progress;
    longint last_change;
    last_progress = -1;
    last_change = longint'(cycle);
    forever begin
      @(posedge core_clk);
      if (inputs_done() && u_axis.complete())
        break;
      if (progress() != last_progress) begin
        last_progress = progress();
        last_change = longint'(cycle);
      end else if (longint'(cycle) - last_change > longint'(STALL_LIMIT)) begin
        fail($sformatf("no beat taken or sent for %0d cycles: beats %0d/%0d %0d/%0d %0d/%0d %0d/%0d, bytes %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                       STALL_LIMIT,
                       u_qz0.accepted, u_qz0.beat_count, u_qz1.accepted, u_qz1.beat_count,
                       u_qz2.accepted, u_qz2.beat_count, u_qz3.accepted, u_qz3.beat_count,
                       u_axis.received[0], u_axis.byte_count[0], u_axis.received[1], u_axis.byte_count[1],
                       u_axis.received[2], u_axis.byte_count[2], u_axis.received[3], u_axis.byte_count[3]));
        break;
      end
    end
    repeat (300)
      @(posedge core_clk);
    u_axis.check_complete();
    traffic_finished = 1'b1;
  endtask

  task automatic wait_half_traffic();
    int partition;
    int waited;
    partition = first_active();
    waited = 0;
    while (accepted_of(partition) < beats_of(partition) / 2 && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // STATUS is read continuously while traffic runs. Busy bits of active partitions must
  // be seen, MBIST never, and error bits only where the case sets them on purpose.
  task automatic watch_status(input logic need_busy);
    logic [31:0] status;
    logic [3:0]  busy_seen;
    logic [3:0]  active;
    active[0] = u_qz0.beat_count > 0;
    active[1] = u_qz1.beat_count > 0;
    active[2] = u_qz2.beat_count > 0;
    active[3] = u_qz3.beat_count > 0;
    busy_seen = 4'h0;
    while (!traffic_finished) begin
      u_reg.read(REG_STATUS, status);
      busy_seen |= status[3:0];
      if ((status[7:4] & ~case_errors) != 4'h0)
        fail($sformatf("STATUS 0x%08h shows a partition error outside the case's mask %b", status, case_errors));
      if (status[9])
        fail($sformatf("STATUS 0x%08h shows MBIST running during coding", status));
      if (status[9] || (status[7:4] & ~case_errors) != 4'h0)
        break;
    end
    if (need_busy && (busy_seen & active) != active)
      fail($sformatf("STATUS busy bits seen %b, active partitions %b", busy_seen, active));
  endtask

  task automatic traffic_with_status(input logic need_busy);
    traffic_finished = 1'b0;
    fork
      wait_traffic();
      watch_status(need_busy);
    join
  endtask

  // At the end of a run the error bits must equal the case's mask. Bits set on purpose are
  // then cleared through CONTROL and must stay clear once CONTROL returns to 0.
  task automatic expect_case_errors();
    wait_status_errors(case_errors, $sformatf("error bits at the end of case %s, expected %b", case_dir, case_errors));
    if (case_errors == 4'h0)
      return;
    u_reg.write(REG_CONTROL, 32'(case_errors));
    wait_status_errors(4'h0, $sformatf("CONTROL %b must clear the errors of case %s", case_errors, case_dir));
    u_reg.write(REG_CONTROL, 32'h0);
    repeat (20)
      @(posedge cfg_clk);
    u_reg.expect_read(REG_STATUS, 32'h0000_00f0, 32'h0, "errors after CONTROL returned to 0");
  endtask

  // Busy may trail the last byte by a few synchronizer cycles.
  task automatic expect_idle_status();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      u_reg.read(REG_STATUS, status);
      tries++;
    end while (status[3:0] != 4'h0 && tries < 50);
    if (status[9:0] != 10'h0)
      fail($sformatf("STATUS 0x%08h after the traffic, expected idle with no error", status));
  endtask

  // ==========================================================================
  // Bring-up, init table and MBIST
  // ==========================================================================

  task automatic bring_up();
    #40.3;
    trst_n = 1'b1;
    #10.2;
    cfg_rst_n = 1'b1;
    #10.9;
    core_rst_n = 1'b1;
    repeat (10)
      @(posedge cfg_clk);
    checking = 1'b1;
    u_tap.reset_by_tms();
  endtask

  task automatic write_init_table();
    u_reg.write(REG_INIT_ADDR, 32'h0);
    for (int word = 0; word < 256; word++)
      for (int lane = 0; lane < 8; lane++)
        u_reg.write(REG_INIT_DATA, init_table[word][32*lane +: 32]);
  endtask

  task automatic check_init_words(input int first, input int words);
    logic [31:0] value;
    u_reg.write(REG_INIT_ADDR, 32'(first));
    for (int word = first; word < first + words; word++)
      for (int lane = 0; lane < 8; lane++) begin
        u_reg.read(REG_INIT_DATA, value);
        if (value !== init_table[word % 256][32*lane +: 32])
          fail($sformatf("init table word %0d lane %0d read 0x%08h, expected 0x%08h",
                         word, lane, value, init_table[word % 256][32*lane +: 32]));
      end
  endtask

  task automatic prepare_init_table();
    write_init_table();
    check_init_words(0, 1);
    check_init_words(137, 2);
  endtask

  task automatic start_mbist(input logic [22:0] select);
    u_tap.write_mbist_ctrl(1'b0, select);
    u_tap.write_mbist_ctrl(1'b1, select);
  endtask

  // A run is followed through STATUS[9], so done and fail bits left by an earlier run are
  // never taken for the new one.
  task automatic run_mbist(input logic [22:0] select, output logic [22:0] fail_bits);
    start_mbist(select);
    wait_status_bit(9, 1'b1, "MBIST must show as running after its start", 400);
    finish_mbist(fail_bits);
  endtask

  task automatic finish_mbist(output logic [22:0] fail_bits);
    logic done;
    wait_status_bit(9, 1'b0, "MBIST did not finish", 40000);
    u_tap.read_mbist_status(done, fail_bits);
    if (!done)
      fail("MBIST_STATUS done is low after MBIST stopped running");
  endtask

  task automatic wait_status_bit(input int index, input logic value, input string what, input int limit = 200);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      u_reg.read(REG_STATUS, status);
      tries++;
    end while (status[index] !== value && tries < limit);
    if (status[index] !== value)
      fail($sformatf("STATUS 0x%08h: %s", status, what));
  endtask

  task automatic wait_status_errors(input logic [3:0] value, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      u_reg.read(REG_STATUS, status);
      tries++;
    end while (status[7:4] !== value && tries < 200);
    if (status[7:4] !== value)
      fail($sformatf("STATUS 0x%08h: %s", status, what));
  endtask

  // ==========================================================================
  // Coding runs
  // ==========================================================================

  // Once the merger buffers and the output FIFOs are full, every partition must hold its
  // qz_ready low. The last 1,000 cycles of the hold must take no beat, and each active
  // partition must still have beats left, or the case is too small to back up.
  task automatic hold_output(input int hold_cycles);
    int taken [4];
    repeat (hold_cycles - 1000)
      @(posedge core_clk);
    for (int p = 0; p < 4; p++)
      taken[p] = accepted_of(p);
    repeat (1000)
      @(posedge core_clk);
    $display("%s: output held %0d cycles, beats taken %0d/%0d %0d/%0d %0d/%0d %0d/%0d", case_dir, hold_cycles,
             taken[0], beats_of(0), taken[1], beats_of(1), taken[2], beats_of(2), taken[3], beats_of(3));
    for (int p = 0; p < 4; p++) begin
      if (accepted_of(p) != taken[p])
        fail($sformatf("partition %0d took %0d beats in the last 1000 cycles of the output hold", p, accepted_of(p) - taken[p]));
      if (beats_of(p) > 0 && taken[p] >= beats_of(p))
        fail($sformatf("partition %0d took all its %0d beats while the output was held", p, beats_of(p)));
    end
  endtask

  // The init table is loaded only for cases with CABAC slices, unless reload is set. With
  // hold_cycles above 0 the AXI sink refuses every beat for that long from the start, so
  // the merger buffers and output FIFOs fill and the partitions' input buffers then back up.
  // A case run with table_kept uses the table that the case before it loaded, and must hold
  // the same table.
  task automatic run_case(input string name, input int gap_percent, input int longest_gap,
                          input int ready_percent, input int stall_permille, input int longest_stall,
                          input logic watch, input logic reload, input int hold_cycles = 0,
                          input logic table_kept = 1'b0);
    logic [255:0] loaded [0:255];
    for (int word = 0; word < 256; word++)
      loaded[word] = init_table[word];
    load_case(name);
    if (table_kept) begin
      for (int word = 0; word < 256; word++)
        if (init_table[word] !== loaded[word]) begin
          fail($sformatf("%s/init.hex differs from the loaded init table at word %0d", case_dir, word));
          break;
        end
    end else if (reload || cabac_slices() > 0) begin
      prepare_init_table();
    end
    if (hold_cycles > 0)
      u_axis.set_backpressure(0, 0, 1, seed);
    else
      u_axis.set_backpressure(ready_percent, stall_permille, longest_stall, seed);
    start_traffic(gap_percent, longest_gap);
    fork
      if (hold_cycles > 0) begin
        hold_output(hold_cycles);
        u_axis.set_backpressure(ready_percent, stall_permille, longest_stall, seed);
      end
      if (watch)
        traffic_with_status(1'b1);
      else
        wait_traffic();
    join
    expect_case_errors();
  endtask

  task automatic test_workload();
    longint span;
    longint bin_count;
    watchdog_cycles = 120000;
    bring_up();
    run_case("workload", 0, 1, 100, 0, 1, 1'b0, 1'b0);
    expect_idle_status();

    span = longint'(u_axis.last_byte_cycle[0]) - longint'(u_qz0.first_accept_cycle);
    bin_count = longint'(counts[0]);
    if (span <= 0 || bin_count == 0)
      fail($sformatf("no CABAC rate: %0d bins over %0d cycles", bin_count, span));
    else
      $display("FIGURE cabac_bins_per_kcycle %0d", bin_count * 1000 / span);
    $display("workload: partition 0 codes %0d bins in %0d cycles", bin_count, span);
    print_coding_window();
  endtask

  // The window in which all four partitions code, for the power run's activity
  task automatic print_coding_window();
    longint first_cycle;
    longint last_cycle;
    first_cycle = longint'(u_qz0.first_accept_cycle);
    last_cycle = longint'(u_axis.last_byte_cycle[0]);
    for (int p = 1; p < 4; p++) begin
      first_cycle = (longint'(first_accept_of(p)) > first_cycle) ? longint'(first_accept_of(p)) : first_cycle;
      last_cycle = (longint'(u_axis.last_byte_cycle[p]) < last_cycle) ? longint'(u_axis.last_byte_cycle[p]) : last_cycle;
    end
    $display("FIGURE coding_start_ns %0d", longint'(0.29 + real'(first_cycle) * core_period));
    $display("FIGURE coding_end_ns %0d", longint'(0.29 + real'(last_cycle) * core_period));
  endtask

  task automatic test_vlc_rate();
    longint span;
    longint pairs;
    watchdog_cycles = 20000;
    bring_up();
    run_case("vlc_rate", 0, 1, 100, 0, 1, 1'b0, 1'b0);
    expect_idle_status();

    span = longint'(u_axis.last_byte_cycle[0]) - longint'(u_qz0.first_accept_cycle);
    pairs = longint'(counts[1]);
    if (span <= 0 || pairs == 0)
      fail($sformatf("no VLC rate: %0d pairs over %0d cycles", pairs, span));
    else
      $display("FIGURE vlc_pairs_per_kcycle %0d", pairs * 1000 / span);
    $display("FIGURE vlc_engines %0d", counts[2]);
    $display("vlc_rate: partition 0 codes %0d pairs in %0d cycles", pairs, span);
  endtask

  task automatic test_coding(input string name, input int gap_percent, input int longest_gap,
                             input int ready_percent, input int stall_permille, input int longest_stall,
                             input int hold_cycles = 0);
    watchdog_cycles = 100000;
    bring_up();
    run_case(name, gap_percent, longest_gap, ready_percent, stall_permille, longest_stall, 1'b1, 1'b0, hold_cycles);
    expect_idle_status();
  endtask

  // The out-of-order cases run on the table that cabac_mix loaded. Each gives every partition
  // one slice that holds an out-of-order beat, so each must set every error bit again. That
  // slice is not compared, and every slice after it must be exact.
  // The outstanding case then holds bitsOutstanding at its limit of 65,535 in partition 1,
  // whose error flag must stay clear and whose bytes are compared, and one above it in
  // partitions 0, 2 and 3, whose error flags must be set. Its slices take about 66,000
  // cycles, with the input and the output never stalled.
  task automatic test_cabac_mix();
    test_coding("cabac_mix", 20, 6, 75, 2, 200);
    run_case("order_request", 20, 6, 75, 2, 200, 1'b1, 1'b0, 0, 1'b1);
    run_case("order_celem", 20, 6, 75, 2, 200, 1'b1, 1'b0, 0, 1'b1);
    run_case("order_slice", 20, 6, 75, 2, 200, 1'b1, 1'b0, 0, 1'b1);
    expect_idle_status();
    watchdog_cycles = cycle + 80000;
    run_case("outstanding", 0, 0, 100, 0, 0, 1'b1, 1'b0, 0, 1'b1);
    expect_idle_status();
  endtask

  task automatic test_cavlc();
    watchdog_cycles = 100000;
    bring_up();
    held_level_error();
    run_case("cavlc", 20, 6, 75, 2, 200, 1'b1, 1'b0);
    expect_idle_status();
  endtask

  // The output is held from the start after reset, and the case places partition 0's block
  // of clipped levels where its scheduler stops. The error must show while the output is
  // still held, because the block's levels have been taken in, although their codes have
  // not been made.
  task automatic held_level_error();
    load_case("cavlc_held");
    u_axis.set_backpressure(0, 0, 1, seed);
    start_traffic(0, 1);
    hold_output(3000);
    wait_status_errors(case_errors, "a clipped level taken in while the output is held must set the error flag");
    u_axis.set_backpressure(100, 0, 1, seed);
    wait_traffic();
    expect_case_errors();
    expect_idle_status();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The AXI sink stalls first, so a beat is waiting at the reset and must be withdrawn.
  task automatic pulse_core_reset_with_pending_read();
    realtime     release_time;
    logic [31:0] value;
    int          word;
    int          waited;
    word = 201;
    u_qz0.arm_restart();
    u_qz1.arm_restart();
    u_qz2.arm_restart();
    u_qz3.arm_restart();
    u_axis.set_backpressure(0, 0, 1, seed);
    waited = 0;
    while (!axis_tvalid && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20)
      @(posedge core_clk);
    if (!axis_tvalid)
      fail("no AXI beat was waiting when the core reset came");

    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    release_time = 0.0;
    fork
      begin
        u_reg.write(REG_INIT_ADDR, 32'(word));
        if (release_time != 0.0)
          fail("the init-table read was not raised while the core was in reset");
        u_reg.read(REG_INIT_DATA, value);
        if (release_time == 0.0 || u_reg.ack_time < release_time)
          fail("an init-table read was acknowledged while the core was in reset");
        if (value !== init_table[word][31:0])
          fail($sformatf("init-table read across a core reset gave 0x%08h, expected 0x%08h", value, init_table[word][31:0]));
      end
      begin
        repeat (60)
          @(posedge core_clk);
        #(core_period * 0.41);
        core_rst_n = 1'b1;
        release_time = $realtime;
        u_qz0.offer_now();
        u_qz1.offer_now();
        u_qz2.offer_now();
        u_qz3.offer_now();
        u_axis.set_backpressure(100, 0, 1, seed);
      end
    join
  endtask

  // The host raises a lane-7 write and the cfg reset cuts it off. The write may be made once
  // or not at all, so the word must read back unchanged either way. A second request is held
  // through the reset and must be served only after it.
  task automatic pulse_cfg_reset_with_pending_write();
    logic [31:0] value;
    int          word;
    word = 77;
    u_reg.write(REG_SCRATCH, 32'h5eed_0001);
    u_reg.write(REG_CONTROL, 32'h0);
    u_reg.write(REG_INIT_ADDR, 32'(word));
    for (int lane = 0; lane < 7; lane++)
      u_reg.write(REG_INIT_DATA, init_table[word][32*lane +: 32]);
    u_reg.raise(1'b1, REG_INIT_DATA, init_table[word][255:224]);
    @(posedge cfg_clk);
    #1.7;
    cfg_rst_n = 1'b0;
    u_reg.drop();
    repeat (3)
      @(posedge cfg_clk);
    u_reg.raise(1'b1, REG_INIT_ADDR, 32'h0000_0123);
    repeat (8)
      @(posedge cfg_clk);
    #2.1;
    cfg_rst_n = 1'b1;
    u_reg.complete(value);

    u_reg.expect_read(REG_SCRATCH, 32'hffff_ffff, 32'h0, "SCRATCH after a cfg reset");
    u_reg.expect_read(REG_INIT_ADDR, 32'h0000_07ff, 32'h0000_0123, "INIT_ADDR written across the end of a cfg reset");
    u_reg.expect_read(REG_CONTROL, 32'h0000_000f, 32'h0, "CONTROL after a cfg reset");
    check_init_words(word, 1);
  endtask

  // TMS is low when trst_n rises, so the first TCK edge after it already moves the TAP on.
  task automatic pulse_trst_and_read_idcode();
    logic [63:0] out_bits;
    @(negedge tck);
    #3.1;
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    #2.3;
    trst_n = 1'b1;
    u_tap.dr_scan(32, 64'h0, out_bits);
    if (out_bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE right after trst_n read 0x%08h", out_bits[31:0]));
  endtask

  task automatic expect_mbist_quiet();
    logic        done;
    logic [22:0] fail_bits;
    u_tap.read_mbist_status(done, fail_bits);
    if (fail_bits != 23'h0)
      fail($sformatf("MBIST_STATUS fail bits 0x%06h after resets", fail_bits));
    u_reg.expect_read(REG_STATUS, 32'h0000_0200, 32'h0, "MBIST running after a reset");
  endtask

  task automatic test_resets();
    logic [22:0] fail_bits;
    watchdog_cycles = 100000;
    bring_up();
    load_case("reset");

    // Boot-time MBIST, start left high
    run_mbist(ALL_SRAMS, fail_bits);
    if (fail_bits != 23'h0)
      fail($sformatf("boot MBIST fail bits 0x%06h", fail_bits));
    prepare_init_table();
    u_axis.set_backpressure(100, 0, 1, seed);

    // Core reset in mid-traffic
    start_traffic(0, 1);
    wait_half_traffic();
    pulse_core_reset_with_pending_read();
    traffic_with_status(1'b0);
    expect_case_errors();
    expect_mbist_quiet();

    // Register port reset in mid-traffic
    u_axis.restart();
    start_traffic(0, 1);
    wait_half_traffic();
    pulse_cfg_reset_with_pending_write();
    traffic_with_status(1'b0);
    expect_case_errors();
    expect_mbist_quiet();

    // TAP reset in mid-traffic
    u_axis.restart();
    start_traffic(0, 1);
    wait_half_traffic();
    pulse_trst_and_read_idcode();
    traffic_with_status(1'b0);
    expect_case_errors();
    expect_mbist_quiet();
    expect_idle_status();

    // Core resets at idle between slices
    core_resets_between_slices();
    expect_idle_status();
  endtask

  // Each partition codes a one-block slice after a core reset at idle, twice. The second
  // reset comes after a block has been coded, so the coefficient buffer must start empty
  // whatever its last block left. The block is -3, 0, 1 in a luma 4x4 scan, coded as 0x10
  // 0x39 with the stop bit.
  task automatic core_resets_between_slices();
    u_axis.clear_expected();
    clear_beats_all();
    add_beat_all(SLICE_CAVLC);
    add_beat_all(BLOCK_LUMA_4X4);
    add_beat_all({80'h0, 16'h0001, 16'h0000, 16'hfffd});
    add_beat_all(128'h0);
    add_beat_all(MBEND_PLAIN);
    add_beat_all(END_WITH_STOP);
    add_expected_all(9'h010);
    add_expected_all(9'h139);
    u_axis.set_backpressure(100, 0, 1, seed);
    for (int pass = 0; pass < 2; pass++) begin
      @(posedge core_clk);
      #(core_period * 0.37);
      core_rst_n = 1'b0;
      repeat (30)
        @(posedge core_clk);
      #(core_period * 0.41);
      core_rst_n = 1'b1;
      u_axis.restart();
      start_traffic(0, 1);
      wait_traffic();
    end
  endtask

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  task automatic test_passthrough();
    watchdog_cycles = 5000;
    bring_up();
    repeat (300)
      @(posedge core_clk);
    #(core_period * 0.23);
    core_rst_n = 1'b0;
    repeat (50)
      @(posedge core_clk);
    #(core_period * 0.61);
    core_rst_n = 1'b1;
    repeat (300)
      @(posedge core_clk);

    // Capture mode: the synchronizers are bypassed, the stage still passes every beat.
    test_mode = 1'b1;
    repeat (50)
      @(posedge core_clk);
    #(core_period * 0.45);
    core_rst_n = 1'b0;
    repeat (30)
      @(posedge core_clk);
    #(core_period * 0.52);
    core_rst_n = 1'b1;
    repeat (100)
      @(posedge core_clk);
    test_mode = 1'b0;
    repeat (100)
      @(posedge core_clk);
    if (u_me.beats_checked < 500)
      fail($sformatf("only %0d pass-through beats were checked", u_me.beats_checked));
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  task automatic expect_bypass(input logic [3:0] code);
    logic [63:0] out_bits;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_b3c5;
    u_tap.ir_scan(code);
    u_tap.dr_scan(17, pattern, out_bits);
    if (out_bits[16:0] !== {pattern[15:0], 1'b0})
      fail($sformatf("IR 0x%h: DR shifted out %05h, expected BYPASS %05h", code, out_bits[16:0], {pattern[15:0], 1'b0}));
  endtask

  // TRST* acts with TCK stopped at power-up, and only then is TCK started.
  task automatic test_tap();
    logic [63:0] out_bits;
    logic        done;
    logic [22:0] fail_bits;
    watchdog_cycles = 20000;
    #30.3;
    cfg_rst_n = 1'b1;
    #10.9;
    core_rst_n = 1'b1;
    #60.1;
    trst_n = 1'b0;
    #41.7;
    trst_n = 1'b1;
    #30.2;
    tck_running = 1'b1;
    repeat (10)
      @(posedge cfg_clk);
    checking = 1'b1;

    u_tap.idle(1);
    u_tap.dr_scan(64, 64'h0000_0000_89ab_cdef, out_bits);
    if (out_bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n with TCK stopped read 0x%08h", out_bits[31:0]));
    if (out_bits[63:32] !== 32'h89ab_cdef)
      fail($sformatf("IDCODE register passed 0x%08h on, expected the shifted-in 0x89abcdef", out_bits[63:32]));

    u_reg.expect_read(REG_STATUS, 32'h0000_0200, 32'h0, "MBIST running after trst_n");
    u_tap.read_mbist_status(done, fail_bits);
    if (done || fail_bits != 23'h0)
      fail($sformatf("MBIST_STATUS done %b fail 0x%06h, but no MBIST was started", done, fail_bits));

    expect_bypass(4'hf);
    expect_bypass(4'h0);
    expect_bypass(4'h2);
    expect_bypass(4'h5);
    expect_bypass(4'h7);
    expect_bypass(4'ha);
    expect_bypass(4'he);

    u_tap.read_idcode(out_bits[31:0]);
    if (out_bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE by instruction read 0x%08h", out_bits[31:0]));

    u_tap.ir_scan_paused(4'h1, 2);
    u_tap.dr_scan_paused(32, 13, 64'h0, out_bits);
    if (out_bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-IR and Pause-DR read 0x%08h", out_bits[31:0]));
    u_tap.ir_scan_paused(4'hf, 3);
    u_tap.dr_scan_paused(9, 4, 64'h0000_0000_0000_00a7, out_bits);
    if (out_bits[8:0] !== 9'h14e)
      fail($sformatf("BYPASS through Pause-DR shifted out %03h, expected 14e", out_bits[8:0]));

    u_tap.reset_by_tms();
    u_tap.dr_scan(32, 64'h0, out_bits);
    if (out_bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset by TMS read 0x%08h", out_bits[31:0]));

    back_to_back_scans();

    u_reg.expect_read(REG_STATUS, 32'h0000_0200, 32'h0, "MBIST running after the TAP run");
  endtask

  // Every scan but the last leaves Update-IR or Update-DR with TMS high, straight into the
  // next Select-DR-Scan. MBIST_CTRL is written with start low, so no run begins.
  task automatic back_to_back_scans();
    logic [63:0] out_bits;
    u_tap.select_dr();
    u_tap.chained_ir_scan(4'h1, 1'b1);
    u_tap.chained_dr_scan(32, 64'h0000_0000_0ff0_5a5a, out_bits, 1'b1);
    if (out_bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Update-IR to Select-DR-Scan read 0x%08h", out_bits[31:0]));
    u_tap.chained_dr_scan(32, 64'h0, out_bits, 1'b1);
    if (out_bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Update-DR to Select-DR-Scan read 0x%08h", out_bits[31:0]));

    u_tap.chained_ir_scan(4'hf, 1'b1);
    u_tap.chained_dr_scan(17, 64'h0000_0000_0001_6b2d, out_bits, 1'b1);
    if (out_bits[16:0] !== 17'h0d65a)
      fail($sformatf("back-to-back BYPASS shifted out %05h, expected 0d65a", out_bits[16:0]));

    u_tap.chained_ir_scan(4'h8, 1'b1);
    u_tap.chained_dr_scan(24, 64'h0000_0000_005a_3c96, out_bits, 1'b1);
    if (out_bits[23:0] !== 24'h0)
      fail($sformatf("MBIST_CTRL after Test-Logic-Reset captured 0x%06h, expected 0", out_bits[23:0]));
    u_tap.chained_dr_scan(24, 64'h0000_0000_0025_c369, out_bits, 1'b1);
    if (out_bits[23:0] !== 24'h5a_3c96)
      fail($sformatf("MBIST_CTRL captured 0x%06h after a back-to-back write of 0x5a3c96", out_bits[23:0]));
    u_tap.chained_dr_scan(24, 64'h0, out_bits, 1'b0);
    if (out_bits[23:0] !== 24'h25_c369)
      fail($sformatf("MBIST_CTRL captured 0x%06h after a back-to-back write of 0x25c369", out_bits[23:0]));
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic test_regs();
    logic [31:0] value;
    logic [22:0] fail_bits;
    logic        made_first;
    int          before_run;
    int          after_run;
    watchdog_cycles = 130000;
    bring_up();

    // Reset values and the ID
    u_reg.expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    u_reg.expect_read(REG_SCRATCH, 32'hffff_ffff, 32'h0, "SCRATCH reset value");
    u_reg.expect_read(REG_STATUS, 32'h0000_03ff, 32'h0, "STATUS at idle");
    u_reg.expect_read(REG_CONTROL, 32'h0000_000f, 32'h0, "CONTROL reset value");
    u_reg.expect_read(REG_INIT_ADDR, 32'h0000_07ff, 32'h0, "INIT_ADDR reset value");
    u_reg.expect_read(12'h003, 32'hffff_ffff, ID_VALUE, "ID through byte address 0x003");

    // SCRATCH patterns
    u_reg.write(REG_SCRATCH, 32'ha5a5_5a5a);
    u_reg.expect_read(REG_SCRATCH, 32'hffff_ffff, 32'ha5a5_5a5a, "SCRATCH");
    u_reg.write(REG_SCRATCH, 32'hffff_ffff);
    u_reg.expect_read(REG_SCRATCH, 32'hffff_ffff, 32'hffff_ffff, "SCRATCH");
    u_reg.write(12'h006, 32'h1234_5678);
    u_reg.expect_read(REG_SCRATCH, 32'hffff_ffff, 32'h1234_5678, "SCRATCH written through byte address 0x006");

    // CONTROL and INIT_ADDR fields
    u_reg.write(REG_CONTROL, 32'h0000_0005);
    u_reg.expect_read(REG_CONTROL, 32'h0000_000f, 32'h0000_0005, "CONTROL");
    u_reg.write(REG_CONTROL, 32'h0000_000a);
    u_reg.expect_read(REG_CONTROL, 32'h0000_000f, 32'h0000_000a, "CONTROL");
    u_reg.write(REG_CONTROL, 32'h0);
    u_reg.write(REG_INIT_ADDR, 32'h0000_05a5);
    u_reg.expect_read(REG_INIT_ADDR, 32'h0000_07ff, 32'h0000_05a5, "INIT_ADDR");
    u_reg.write(REG_INIT_ADDR, 32'h0000_025a);
    u_reg.expect_read(REG_INIT_ADDR, 32'h0000_07ff, 32'h0000_025a, "INIT_ADDR");

    // Undefined offsets read 0 and ignore writes
    for (int index = 0; index < 7; index++) begin
      logic [11:0] offset;
      case (index)
        0:       offset = 12'h018;
        1:       offset = 12'h01c;
        2:       offset = 12'h020;
        3:       offset = 12'h104;
        4:       offset = 12'h40c;
        5:       offset = 12'h810;
        default: offset = 12'hffc;
      endcase
      u_reg.write(offset, 32'hdead_beef);
      u_reg.expect_read(offset, 32'hffff_ffff, 32'h0, $sformatf("undefined offset 0x%03h", offset));
    end
    u_reg.expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after writes to undefined offsets");
    u_reg.expect_read(REG_SCRATCH, 32'hffff_ffff, 32'h1234_5678, "SCRATCH after writes to undefined offsets");
    u_reg.expect_read(REG_CONTROL, 32'h0000_000f, 32'h0, "CONTROL after writes to undefined offsets");
    u_reg.expect_read(REG_INIT_ADDR, 32'h0000_07ff, 32'h0000_025a, "INIT_ADDR after writes to undefined offsets");

    // Init table: whole load, read-back across word boundaries, address advance
    load_case("reset");
    write_init_table();
    check_init_words(0, 3);
    u_reg.expect_read(REG_INIT_ADDR, 32'h0000_07ff, 32'h0000_0003, "INIT_ADDR after reading three words");
    check_init_words(63, 2);
    check_init_words(127, 2);
    check_init_words(191, 2);
    check_init_words(254, 2);
    u_reg.write(REG_INIT_ADDR, 32'h0000_0240);
    u_reg.write(REG_INIT_DATA, init_table[64][95:64]);
    u_reg.expect_read(REG_INIT_ADDR, 32'h0000_07ff, 32'h0000_0340, "INIT_ADDR after one INIT_DATA write");

    // Partition error bits and their clear
    u_qz1.clear_beats();
    u_qz2.clear_beats();
    u_qz1.add_beat({4'h0, 124'h0});
    u_qz2.add_beat({4'hf, 124'h0});
    u_qz1.start(0, 1, seed);
    u_qz2.start(0, 1, seed);
    wait_status_errors(4'b0110, "unknown beats to partitions 1 and 2 must set exactly their error bits");
    u_reg.write(REG_CONTROL, 32'h0000_0004);
    wait_status_errors(4'b0010, "CONTROL bit 2 must clear only partition 2's error");
    u_reg.write(REG_CONTROL, 32'h0000_0000);
    repeat (20)
      @(posedge cfg_clk);
    u_reg.expect_read(REG_STATUS, 32'h0000_00f0, 32'h0000_0020, "errors after CONTROL returned to 0");
    u_reg.write(REG_CONTROL, 32'h0000_0002);
    wait_status_errors(4'b0000, "CONTROL bit 1 must clear partition 1's error");
    u_reg.write(REG_CONTROL, 32'h0);

    // A reserved VLC kind and a queue of one-byte slices under back-pressure. A slice without
    // bits closes with the stop bit alone, which is the byte 0x80.
    u_axis.clear_expected();
    u_qz0.clear_beats();
    u_qz1.clear_beats();
    u_qz2.clear_beats();
    u_qz3.clear_beats();
    u_qz1.add_beat(SLICE_CAVLC);
    u_qz1.add_beat({4'd2, 83'h0, 3'd7, 38'h0});
    u_qz1.add_beat(END_WITH_STOP);
    u_axis.add_expected(1, 9'h180);
    for (int slice = 0; slice < 40; slice++) begin
      u_qz3.add_beat(SLICE_CAVLC);
      u_qz3.add_beat(END_WITH_STOP);
      u_axis.add_expected(3, 9'h180);
    end
    u_axis.set_backpressure(0, 0, 1, seed);
    u_qz1.start(0, 1, seed);
    u_qz3.start(10, 4, seed);
    repeat (3000)
      @(posedge core_clk);
    u_axis.set_backpressure(50, 0, 1, seed);
    wait_traffic();
    wait_status_errors(4'b0010, "a reserved VLC kind must set partition 1's error");
    u_reg.write(REG_CONTROL, 32'h0000_0002);
    wait_status_errors(4'b0000, "CONTROL bit 1 must clear partition 1's error");
    u_reg.write(REG_CONTROL, 32'h0);

    // Beats of unknown kind inside a slice are dropped, and the slice around them stays whole
    u_axis.clear_expected();
    clear_beats_all();
    add_beat_all(SLICE_CAVLC);
    add_beat_all(byte_elem(8'ha5));
    add_beat_all({4'h0, 124'h0});
    add_beat_all(byte_elem(8'h5a));
    add_beat_all({4'h8, 124'h0});
    add_beat_all(byte_elem(8'hc3));
    add_beat_all(END_WITH_STOP);
    add_expected_all(9'h0a5);
    add_expected_all(9'h05a);
    add_expected_all(9'h0c3);
    add_expected_all(9'h180);
    u_axis.set_backpressure(100, 0, 1, seed);
    start_traffic(0, 1);
    wait_traffic();
    wait_status_errors(4'b1111, "unknown beats inside a slice must set every partition's error");
    u_reg.write(REG_CONTROL, 32'h0000_000f);
    wait_status_errors(4'b0000, "CONTROL must clear every error");
    u_reg.write(REG_CONTROL, 32'h0);

    // An init-table access during MBIST waits for its end
    u_reg.write(REG_INIT_ADDR, 32'h0000_0005);
    start_mbist(23'h10_0000);
    wait_status_bit(9, 1'b1, "MBIST of the init table must show as running", 400);
    u_reg.read(REG_INIT_DATA, value, 40000);
    u_reg.read(REG_STATUS, value);
    if (value[9])
      fail("an init-table read was acknowledged while MBIST was running");
    finish_mbist(fail_bits);
    if (fail_bits != 23'h0)
      fail($sformatf("init-table MBIST fail bits 0x%06h", fail_bits));
    u_tap.write_mbist_ctrl(1'b0, 23'h0);

    // MBIST started while an init-table read is in flight
    before_run = 0;
    after_run = 0;
    for (int step = 3; step <= 9; step++) begin
      mbist_start_during_window_read(step, made_first);
      if (made_first)
        before_run++;
      else
        after_run++;
    end
    if (before_run == 0 || after_run == 0)
      fail($sformatf("init-table reads around an MBIST start: %0d made before the run and %0d after it, expected both orders",
                     before_run, after_run));
  endtask

  // The host waits for the 37th TCK edge of the MBIST_CTRL write that sets start (Update-DR
  // acts on the 39th) and then for step cfg_clk falling edges, and raises a read of INIT_DATA
  // lane 0. Steps 3 to 9 put the raise from about 23 ns before the Update-DR edge to 7 ns
  // after it. A read acknowledged within WINDOW_FAST_NS was made before the run and must
  // return the word just written. A later one waited for the run, which leaves the table
  // undefined, so only its acknowledge and the run's result are checked.
  task automatic mbist_start_during_window_read(input int step, output logic made_first);
    logic [255:0] word_value;
    logic [255:0] read_value;
    logic [31:0]  value;
    logic         done;
    logic [22:0]  fail_bits;
    realtime      update_time;
    realtime      raise_time;
    realtime      latency;
    int           word;
    word = 9 + step;
    for (int lane = 0; lane < 8; lane++)
      word_value[32*lane +: 32] = 32'h3c00_0000 ^ {step[7:0], 8'(lane), 16'h5a69};
    u_reg.write(REG_INIT_ADDR, 32'(word));
    for (int lane = 0; lane < 8; lane++)
      u_reg.write(REG_INIT_DATA, word_value[32*lane +: 32]);
    u_reg.write(REG_INIT_ADDR, 32'(word));
    u_tap.write_mbist_ctrl(1'b0, 23'h10_0000);

    fork
      begin
        u_tap.write_mbist_ctrl(1'b1, 23'h10_0000);
        update_time = $realtime;
      end
      begin
        repeat (37)
          @(posedge tck);
        repeat (step)
          @(negedge cfg_clk);
        u_reg.raise(1'b0, REG_INIT_DATA, 32'h0);
        raise_time = $realtime;
        u_reg.complete(value, 4000);
      end
    join

    latency = u_reg.ack_time - raise_time;
    made_first = latency < WINDOW_FAST_NS;
    $display("regs: init-table read raised %0.2f ns from the MBIST start's Update-DR, acknowledged after %0.1f ns",
             raise_time - update_time, latency);
    if (made_first) begin
      read_value[31:0] = value;
      for (int lane = 1; lane < 8; lane++) begin
        u_reg.read(REG_INIT_DATA, value);
        read_value[32*lane +: 32] = value;
      end
      if (read_value !== word_value)
        fail($sformatf("init-table read %0.2f ns from an MBIST start: word %0d read 0x%064h, expected 0x%064h",
                       raise_time - update_time, word, read_value, word_value));
      wait_status_bit(9, 1'b1, "MBIST must run after an init-table read", 400);
      finish_mbist(fail_bits);
    end else begin
      u_tap.read_mbist_status(done, fail_bits);
      if (!done)
        fail("MBIST_STATUS done is low after an init-table read that waited for the run");
    end
    if (fail_bits != 23'h0)
      fail($sformatf("init-table MBIST fail bits 0x%06h", fail_bits));
    u_tap.write_mbist_ctrl(1'b0, 23'h0);
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================

  task automatic test_mbist();
    logic [22:0] fail_bits;
    longint      offered;
    watchdog_cycles = 110000;
    bring_up();

    // A beat offered during MBIST must wait.
    start_mbist(ALL_SRAMS);
    wait_status_bit(9, 1'b1, "MBIST must show as running", 400);
    u_qz0.clear_beats();
    u_qz1.clear_beats();
    u_qz2.clear_beats();
    u_qz3.clear_beats();
    u_qz0.add_beat({4'h0, 124'h0});
    u_qz1.add_beat({4'h0, 124'h0});
    u_qz2.add_beat({4'h0, 124'h0});
    u_qz3.add_beat({4'h0, 124'h0});
    start_traffic(0, 1);
    offered = longint'(cycle);
    repeat (1000)
      @(posedge core_clk);
    if (progress() != 0)
      fail("a quantizer beat was taken while MBIST was running");

    // A TAP reset lets the running MBIST complete.
    @(negedge tck);
    #4.1;
    trst_n = 1'b0;
    #37.0;
    trst_n = 1'b1;
    u_reg.expect_read(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "MBIST running after a TAP reset");
    finish_mbist(fail_bits);
    if (fail_bits != 23'h0)
      fail($sformatf("MBIST fail bits 0x%06h on fault-free SRAMs", fail_bits));
    u_reg.expect_read(REG_STATUS, 32'h0000_0200, 32'h0, "MBIST running after done");
    wait_status_errors(4'hf, "the held unknown beats must be taken after MBIST");
    u_reg.write(REG_CONTROL, 32'h0000_000f);
    wait_status_errors(4'h0, "CONTROL must clear every error");
    u_reg.write(REG_CONTROL, 32'h0);
    u_tap.write_mbist_ctrl(1'b0, 23'h0);
    $display("mbist: beats offered at cycle %0d, MBIST done by cycle %0d", offered, cycle);

    queued_mbist_start();

    // The init table is loaded again and the SRAMs code correctly.
    run_case("reset", 0, 1, 100, 0, 1, 1'b0, 1'b1);
    expect_idle_status();
  endtask

  // STATUS is polled until MBIST has read idle for a quiet stretch, far longer than the few
  // cycles that the core may spend between a run and a queued one. The result is the span
  // from from_cycle to the last read that showed MBIST running.
  task automatic watch_mbist_running(input longint from_cycle, output longint span);
    logic [31:0] status;
    logic        seen;
    longint      last_running;
    longint      idle_since;
    seen = 1'b0;
    last_running = from_cycle;
    idle_since = longint'(cycle);
    forever begin
      u_reg.read(REG_STATUS, status);
      if (status[9]) begin
        seen = 1'b1;
        last_running = longint'(cycle);
        idle_since = longint'(cycle);
      end else if (longint'(cycle) - idle_since > 500) begin
        break;
      end
    end
    if (!seen)
      fail("MBIST never showed as running after its start");
    span = last_running - from_cycle;
  endtask

  // A start edge during a run is queued and runs after it. The number of runs is taken from
  // the time that STATUS shows MBIST running, against a single run measured the same way.
  task automatic queued_mbist_start();
    logic        done;
    logic [22:0] fail_bits;
    longint      single_cycles;
    longint      pair_start;
    longint      pair_cycles;
    longint      runs;

    start_mbist(ALL_SRAMS);
    watch_mbist_running(longint'(cycle), single_cycles);
    u_tap.read_mbist_status(done, fail_bits);
    if (!done || fail_bits != 23'h0)
      fail($sformatf("MBIST_STATUS done %b fail 0x%06h after a single run", done, fail_bits));

    // A margin of 3% covers the synchronizers and the STATUS polling.
    if (single_cycles < MBIST_RUN_CYCLES * 97 / 100 || single_cycles > MBIST_RUN_CYCLES * 103 / 100)
      fail($sformatf("one MBIST run showed running for %0d cycles, expected about %0d", single_cycles, MBIST_RUN_CYCLES));

    // The second start rises about 1,400 cycles into the first run.
    start_mbist(ALL_SRAMS);
    pair_start = longint'(cycle);
    fork
      watch_mbist_running(pair_start, pair_cycles);
      begin
        start_mbist(ALL_SRAMS);
        u_tap.read_mbist_status(done, fail_bits);
        if (done || fail_bits != 23'h0)
          fail($sformatf("MBIST_STATUS done %b fail 0x%06h while the first run is in progress", done, fail_bits));
        while (longint'(cycle) < pair_start + single_cycles * 3 / 2)
          @(posedge core_clk);
        u_tap.read_mbist_status(done, fail_bits);
        if (done || fail_bits != 23'h0)
          fail($sformatf("MBIST_STATUS done %b fail 0x%06h while the queued run is in progress", done, fail_bits));
      end
    join

    runs = (pair_cycles + single_cycles / 2) / single_cycles;
    $display("mbist: one run showed running for %0d cycles, a run with a queued start for %0d cycles (%0d runs)",
             single_cycles, pair_cycles, runs);
    if (runs != 2)
      fail($sformatf("a start edge during a run gave %0d runs in %0d cycles, expected 2 of %0d cycles",
                     runs, pair_cycles, single_cycles));
    u_tap.read_mbist_status(done, fail_bits);
    if (!done || fail_bits != 23'h0)
      fail($sformatf("MBIST_STATUS done %b fail 0x%06h after the queued run", done, fail_bits));

    // No third run follows.
    repeat (2000)
      @(posedge core_clk);
    u_reg.expect_read(REG_STATUS, 32'h0000_0200, 32'h0, "MBIST running after the queued run");
    u_tap.write_mbist_ctrl(1'b0, 23'h0);
  endtask

  function automatic int find(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return index;
    return -1;
  endfunction

  // The select and fail bit of the SRAM named by a fault path
  function automatic int sram_bit(input string path);
    int place;
    int partition;
    if (find(path, "u_ctx_init.u_sram.u_macro") >= 0)
      return 20;
    if (find(path, "u_merger.u_sram0.u_macro") >= 0)
      return 21;
    if (find(path, "u_merger.u_sram1.u_macro") >= 0)
      return 22;
    place = find(path, "u_part");
    if (place < 0 || place + 6 >= path.len())
      return -1;
    partition = int'(path[place + 6]) - 48;
    if (partition < 0 || partition > 3)
      return -1;
    if (find(path, "u_coef_buf.u_sram.u_macro") >= 0)
      return 5 * partition + 0;
    if (find(path, "u_hdr_fifo.u_sram.u_macro") >= 0)
      return 5 * partition + 1;
    if (find(path, "u_nbr_row.u_sram.u_macro") >= 0)
      return 5 * partition + 2;
    if (find(path, "u_out_fifo.u_sram.u_macro") >= 0)
      return 5 * partition + 3;
    if (find(path, "u_ctx_store.u_sram.u_macro") >= 0)
      return 5 * partition + 4;
    return -1;
  endfunction

  // Each +stuck_pathN names one faulty macro, and together they give the fail bits expected.
  task automatic test_mbist_fail();
    string       path;
    string       names;
    logic        found;
    int          faulty;
    logic [22:0] expected;
    logic [22:0] fail_bits;
    watchdog_cycles = 40000;
    bring_up();
    expected = 23'h0;
    names = "";
    for (int fault = 1; fault <= 3; fault++) begin
      case (fault)
        1:       found = $value$plusargs("stuck_path=%s", path);
        2:       found = $value$plusargs("stuck_path2=%s", path);
        default: found = $value$plusargs("stuck_path3=%s", path);
      endcase
      if (!found)
        continue;
      faulty = sram_bit(path);
      if (faulty < 0) begin
        fail($sformatf("fault path %s names no SRAM macro", path));
        return;
      end
      expected[faulty] = 1'b1;
      names = {names, " ", path};
    end
    if (expected == 23'h0) begin
      fail("no +stuck_path names a faulty macro");
      return;
    end

    run_mbist(ALL_SRAMS, fail_bits);
    if (fail_bits != expected)
      fail($sformatf("MBIST with stuck bits in%s: fail bits 0x%06h, expected 0x%06h", names, fail_bits, expected));

    run_mbist(ALL_SRAMS & ~expected, fail_bits);
    if (fail_bits != 23'h0)
      fail($sformatf("MBIST without the faulty SRAMs selected: fail bits 0x%06h", fail_bits));
    u_tap.write_mbist_ctrl(1'b0, 23'h0);
  endtask

endmodule
