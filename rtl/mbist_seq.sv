// ============================================================================
// mbist_seq.sv  MBIST sequencer for the top and the partitions
// ============================================================================

module mbist_seq #(
  parameter int SETTLE_CYCLES = 16
) (
  input  logic          clk,
  input  logic          rst,

  // TAP, tck domain
  input  logic          tap_start,
  input  logic [22:0]   tap_select,

  // init-table window of the context init
  input  logic          table_busy,

  // status
  output logic          running,
  output logic          done,
  output logic [22:0]   fail,

  // partitions
  output logic [3:0]    part_start,
  output logic [19:0]   part_sel,
  input  logic [3:0]    part_done,
  input  logic [19:0]   part_fail,

  // init table
  output logic          it_bist_en,
  output logic          it_bist_ce,
  output logic          it_bist_we,
  output logic [7:0]    it_bist_addr,
  output logic [255:0]  it_bist_wdata,
  input  logic [255:0]  it_bist_rdata,

  // merger buffer 0
  output logic          mb0_bist_en,
  output logic          mb0_bist_ce,
  output logic          mb0_bist_we,
  output logic [7:0]    mb0_bist_addr,
  output logic [127:0]  mb0_bist_wdata,
  input  logic [127:0]  mb0_bist_rdata,

  // merger buffer 1
  output logic          mb1_bist_en,
  output logic          mb1_bist_ce,
  output logic          mb1_bist_we,
  output logic [7:0]    mb1_bist_addr,
  output logic [127:0]  mb1_bist_wdata,
  input  logic [127:0]  mb1_bist_rdata
);

  // ==========================================================================
  // Start from the TAP
  // ==========================================================================

  logic start_sync;
  logic start_seen;
  logic start_rise;
  logic pending;
  logic launch;
  logic settled;

  sync_2ff #(.W(1)) u_start_sync (
    .clk (clk),
    .d   (tap_start),
    .q   (start_sync)
  );

  // The edge register follows the level in reset too, so no reset starts a run.
  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign start_rise = start_sync && !start_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (start_rise) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  // Partitions release their own reset later, through their synchronizer and
  // reset tree. A start is held back for SETTLE_CYCLES after reset because a
  // partition still in reset would miss the rise of its start level.
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic [SETTLE_BITS-1:0] settle_count;

  assign settled = (settle_count == SETTLE_BITS'(SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // A new run waits until every partition has dropped done from the last one.
  // It also waits while a register-port access to the init table is in
  // flight, because the port samples the read word from the macro output
  // several cycles after the core has acknowledged it, and the first March
  // operation would change that output first.
  assign launch = pending && settled && !running && (part_done == 4'd0) && !table_busy;

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic [2:0] top_enable;
  logic       march_busy;
  logic       finished;

  assign finished = (part_done == 4'hF) && !march_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      done       <= 1'b0;
      part_start <= '0;
      top_enable <= '0;
    end else if (launch) begin
      running    <= 1'b1;
      done       <= 1'b0;
      part_start <= '1;
      top_enable <= tap_select[22:20];
    end else if (running && finished) begin
      running    <= 1'b0;
      done       <= 1'b1;
      part_start <= '0;
      top_enable <= '0;
    end
  end

  // The select is held in the TAP while start is high, so it is sampled
  // without a synchronizer once the synchronized start has risen.
  always_ff @(posedge clk) begin
    if (launch) begin
      part_sel <= tap_select[19:0];
    end
  end

  // ==========================================================================
  // Top SRAMs
  // ==========================================================================

  logic       op_ce;
  logic       op_we;
  logic [7:0] op_addr;
  logic       op_data;
  logic       check;
  logic       expect_data;
  logic       check_data;
  logic [2:0] top_fail;

  mbist_march u_march (
    .clk         (clk),
    .rst         (rst),
    .start       (launch && tap_select[22:20] != 3'd0),
    .busy        (march_busy),
    .op_ce       (op_ce),
    .op_we       (op_we),
    .op_addr     (op_addr),
    .op_data     (op_data),
    .check       (check),
    .expect_data (expect_data)
  );

  // The top's wrappers register the read word, so the expected value waits
  // one more edge.
  always_ff @(posedge clk) begin
    check_data <= expect_data;
  end

  assign it_bist_en     = top_enable[0];
  assign it_bist_ce     = op_ce;
  assign it_bist_we     = op_we;
  assign it_bist_addr   = op_addr;
  assign it_bist_wdata  = {256{op_data}};

  assign mb0_bist_en    = top_enable[1];
  assign mb0_bist_ce    = op_ce;
  assign mb0_bist_we    = op_we;
  assign mb0_bist_addr  = op_addr;
  assign mb0_bist_wdata = {128{op_data}};

  assign mb1_bist_en    = top_enable[2];
  assign mb1_bist_ce    = op_ce;
  assign mb1_bist_we    = op_we;
  assign mb1_bist_addr  = op_addr;
  assign mb1_bist_wdata = {128{op_data}};

  mbist_compare #(.WIDTH(256)) u_compare_it (
    .clk        (clk),
    .rst        (rst),
    .clear      (launch),
    .check      (check && top_enable[0]),
    .check_data (check_data),
    .rdata      (it_bist_rdata),
    .fail       (top_fail[0])
  );

  mbist_compare #(.WIDTH(128)) u_compare_mb0 (
    .clk        (clk),
    .rst        (rst),
    .clear      (launch),
    .check      (check && top_enable[1]),
    .check_data (check_data),
    .rdata      (mb0_bist_rdata),
    .fail       (top_fail[1])
  );

  mbist_compare #(.WIDTH(128)) u_compare_mb1 (
    .clk        (clk),
    .rst        (rst),
    .clear      (launch),
    .check      (check && top_enable[2]),
    .check_data (check_data),
    .rdata      (mb1_bist_rdata),
    .fail       (top_fail[2])
  );

  assign fail = {top_fail, part_fail};

endmodule
