// ============================================================================
// ec_top.sv  Entropy coder top level
// ============================================================================

module ec_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic [127:0] qz0_data,
  input  logic         qz0_valid,
  output logic         qz0_ready,
  input  logic [127:0] qz1_data,
  input  logic         qz1_valid,
  output logic         qz1_ready,
  input  logic [127:0] qz2_data,
  input  logic         qz2_valid,
  output logic         qz2_ready,
  input  logic [127:0] qz3_data,
  input  logic         qz3_valid,
  output logic         qz3_ready,

  output logic [127:0] axis_tdata,
  output logic [15:0]  axis_tkeep,
  output logic         axis_tlast,
  output logic [1:0]   axis_tdest,
  output logic         axis_tvalid,
  input  logic         axis_tready,

  input  logic [255:0] me_in_data,
  input  logic         me_in_valid,
  output logic [255:0] me_out_data,
  output logic         me_out_valid,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic cfg_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [255:0] bs_data;
  logic [15:0]  bs_bytes;
  logic [3:0]   bs_last;
  logic [3:0]   bs_valid;
  logic [3:0]   bs_ready;

  logic [3:0]   ctx_req;
  logic [23:0]  ctx_qp;
  logic [7:0]   ctx_type;
  logic [3:0]   ctx_wr_valid;
  logic [6:0]   ctx_wr_addr;
  logic [63:0]  ctx_wr_data;
  logic [3:0]   ctx_done;

  logic [3:0]   part_clear;
  logic [3:0]   part_busy;
  logic [3:0]   part_error;

  logic [3:0]   part_start;
  logic [19:0]  part_sel;
  logic [3:0]   part_done;
  logic [19:0]  part_fail;

  // Pass-through bus and scan chains run from partition to partition.
  logic [255:0] me_data  [1:3];
  logic         me_valid [1:3];
  logic [7:0]   scan_link [1:3];

  ec_part u_part0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .qz_data      (qz0_data),
    .qz_valid     (qz0_valid),
    .qz_ready     (qz0_ready),
    .bs_data      (bs_data[63:0]),
    .bs_bytes     (bs_bytes[3:0]),
    .bs_last      (bs_last[0]),
    .bs_valid     (bs_valid[0]),
    .bs_ready     (bs_ready[0]),
    .me_in_data   (me_in_data),
    .me_in_valid  (me_in_valid),
    .me_out_data  (me_data[1]),
    .me_out_valid (me_valid[1]),
    .ctx_req      (ctx_req[0]),
    .ctx_qp       (ctx_qp[5:0]),
    .ctx_type     (ctx_type[1:0]),
    .ctx_wr_valid (ctx_wr_valid[0]),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_done     (ctx_done[0]),
    .ctl_clear    (part_clear[0]),
    .ctl_busy     (part_busy[0]),
    .ctl_error    (part_error[0]),
    .bist_start   (part_start[0]),
    .bist_sel     (part_sel[4:0]),
    .bist_done    (part_done[0]),
    .bist_fail    (part_fail[4:0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_link[1])
  );

  ec_part u_part1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .qz_data      (qz1_data),
    .qz_valid     (qz1_valid),
    .qz_ready     (qz1_ready),
    .bs_data      (bs_data[127:64]),
    .bs_bytes     (bs_bytes[7:4]),
    .bs_last      (bs_last[1]),
    .bs_valid     (bs_valid[1]),
    .bs_ready     (bs_ready[1]),
    .me_in_data   (me_data[1]),
    .me_in_valid  (me_valid[1]),
    .me_out_data  (me_data[2]),
    .me_out_valid (me_valid[2]),
    .ctx_req      (ctx_req[1]),
    .ctx_qp       (ctx_qp[11:6]),
    .ctx_type     (ctx_type[3:2]),
    .ctx_wr_valid (ctx_wr_valid[1]),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_done     (ctx_done[1]),
    .ctl_clear    (part_clear[1]),
    .ctl_busy     (part_busy[1]),
    .ctl_error    (part_error[1]),
    .bist_start   (part_start[1]),
    .bist_sel     (part_sel[9:5]),
    .bist_done    (part_done[1]),
    .bist_fail    (part_fail[9:5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_link[1]),
    .scan_out     (scan_link[2])
  );

  ec_part u_part2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .qz_data      (qz2_data),
    .qz_valid     (qz2_valid),
    .qz_ready     (qz2_ready),
    .bs_data      (bs_data[191:128]),
    .bs_bytes     (bs_bytes[11:8]),
    .bs_last      (bs_last[2]),
    .bs_valid     (bs_valid[2]),
    .bs_ready     (bs_ready[2]),
    .me_in_data   (me_data[2]),
    .me_in_valid  (me_valid[2]),
    .me_out_data  (me_data[3]),
    .me_out_valid (me_valid[3]),
    .ctx_req      (ctx_req[2]),
    .ctx_qp       (ctx_qp[17:12]),
    .ctx_type     (ctx_type[5:4]),
    .ctx_wr_valid (ctx_wr_valid[2]),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_done     (ctx_done[2]),
    .ctl_clear    (part_clear[2]),
    .ctl_busy     (part_busy[2]),
    .ctl_error    (part_error[2]),
    .bist_start   (part_start[2]),
    .bist_sel     (part_sel[14:10]),
    .bist_done    (part_done[2]),
    .bist_fail    (part_fail[14:10]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_link[2]),
    .scan_out     (scan_link[3])
  );

  ec_part u_part3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .qz_data      (qz3_data),
    .qz_valid     (qz3_valid),
    .qz_ready     (qz3_ready),
    .bs_data      (bs_data[255:192]),
    .bs_bytes     (bs_bytes[15:12]),
    .bs_last      (bs_last[3]),
    .bs_valid     (bs_valid[3]),
    .bs_ready     (bs_ready[3]),
    .me_in_data   (me_data[3]),
    .me_in_valid  (me_valid[3]),
    .me_out_data  (me_out_data),
    .me_out_valid (me_out_valid),
    .ctx_req      (ctx_req[3]),
    .ctx_qp       (ctx_qp[23:18]),
    .ctx_type     (ctx_type[7:6]),
    .ctx_wr_valid (ctx_wr_valid[3]),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .ctx_done     (ctx_done[3]),
    .ctl_clear    (part_clear[3]),
    .ctl_busy     (part_busy[3]),
    .ctl_error    (part_error[3]),
    .bist_start   (part_start[3]),
    .bist_sel     (part_sel[19:15]),
    .bist_done    (part_done[3]),
    .bist_fail    (part_fail[19:15]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_link[3]),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Context initialization
  // ==========================================================================

  logic         table_req;
  logic         table_ack;
  logic         win_req;
  logic         win_we;
  logic [7:0]   win_addr;
  logic [255:0] win_wdata;
  logic [255:0] win_rdata;
  logic         win_ack;
  logic         win_busy;
  logic         win_core_reset;
  logic         table_busy;

  logic         mbist_running;
  logic         it_bist_en;
  logic         it_bist_ce;
  logic         it_bist_we;
  logic [7:0]   it_bist_addr;
  logic [255:0] it_bist_wdata;
  logic [255:0] it_bist_rdata;

  ctx_init u_ctx_init (
    .clk          (core_clk),
    .rst          (core_rst),
    .ctx_req      (ctx_req),
    .ctx_qp       (ctx_qp),
    .ctx_type     (ctx_type),
    .ctx_done     (ctx_done),
    .ctx_wr_valid (ctx_wr_valid),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .win_req      (table_req),
    .win_we       (win_we),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_ack      (table_ack),
    .win_busy     (table_busy),
    .win_rdata    (win_rdata),
    .bist_active  (mbist_running),
    .bist_en      (it_bist_en),
    .bist_ce      (it_bist_ce),
    .bist_we      (it_bist_we),
    .bist_addr    (it_bist_addr),
    .bist_wdata   (it_bist_wdata),
    .bist_rdata   (it_bist_rdata)
  );

  // ==========================================================================
  // Merger
  // ==========================================================================

  logic         mb0_bist_en;
  logic         mb0_bist_ce;
  logic         mb0_bist_we;
  logic [7:0]   mb0_bist_addr;
  logic [127:0] mb0_bist_wdata;
  logic [127:0] mb0_bist_rdata;
  logic         mb1_bist_en;
  logic         mb1_bist_ce;
  logic         mb1_bist_we;
  logic [7:0]   mb1_bist_addr;
  logic [127:0] mb1_bist_wdata;
  logic [127:0] mb1_bist_rdata;

  merger u_merger (
    .clk         (core_clk),
    .rst         (core_rst),
    .bs_data     (bs_data),
    .bs_bytes    (bs_bytes),
    .bs_last     (bs_last),
    .bs_valid    (bs_valid),
    .bs_ready    (bs_ready),
    .axis_tdata  (axis_tdata),
    .axis_tkeep  (axis_tkeep),
    .axis_tlast  (axis_tlast),
    .axis_tdest  (axis_tdest),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .bist_active (mbist_running),
    .bist0_en    (mb0_bist_en),
    .bist0_ce    (mb0_bist_ce),
    .bist0_we    (mb0_bist_we),
    .bist0_addr  (mb0_bist_addr),
    .bist0_wdata (mb0_bist_wdata),
    .bist0_rdata (mb0_bist_rdata),
    .bist1_en    (mb1_bist_en),
    .bist1_ce    (mb1_bist_ce),
    .bist1_we    (mb1_bist_we),
    .bist1_addr  (mb1_bist_addr),
    .bist1_wdata (mb1_bist_wdata),
    .bist1_rdata (mb1_bist_rdata)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic [3:0] clear_cfg;

  reg_port u_reg_port (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .part_busy      (part_busy),
    .part_error     (part_error),
    .mbist_running  (mbist_running),
    .part_clear     (clear_cfg),
    .win_req        (win_req),
    .win_we         (win_we),
    .win_addr       (win_addr),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_busy       (win_busy),
    .win_core_reset (win_core_reset),
    .win_rdata      (win_rdata)
  );

  reg_core u_reg_core (
    .clk            (core_clk),
    .rst            (core_rst),
    .win_req        (win_req),
    .part_clear_cfg (clear_cfg),
    .win_ack        (win_ack),
    .win_busy       (win_busy),
    .win_core_reset (win_core_reset),
    .table_req      (table_req),
    .table_ack      (table_ack),
    .part_clear     (part_clear)
  );

  // ==========================================================================
  // TAP and MBIST
  // ==========================================================================

  logic        mbist_start;
  logic [22:0] mbist_select;
  logic        mbist_done;
  logic [22:0] mbist_fail;

  tap_ctrl u_tap_ctrl (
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

  mbist_seq u_mbist_seq (
    .clk            (core_clk),
    .rst            (core_rst),
    .tap_start      (mbist_start),
    .tap_select     (mbist_select),
    .table_busy     (table_busy),
    .running        (mbist_running),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .part_start     (part_start),
    .part_sel       (part_sel),
    .part_done      (part_done),
    .part_fail      (part_fail),
    .it_bist_en     (it_bist_en),
    .it_bist_ce     (it_bist_ce),
    .it_bist_we     (it_bist_we),
    .it_bist_addr   (it_bist_addr),
    .it_bist_wdata  (it_bist_wdata),
    .it_bist_rdata  (it_bist_rdata),
    .mb0_bist_en    (mb0_bist_en),
    .mb0_bist_ce    (mb0_bist_ce),
    .mb0_bist_we    (mb0_bist_we),
    .mb0_bist_addr  (mb0_bist_addr),
    .mb0_bist_wdata (mb0_bist_wdata),
    .mb0_bist_rdata (mb0_bist_rdata),
    .mb1_bist_en    (mb1_bist_en),
    .mb1_bist_ce    (mb1_bist_ce),
    .mb1_bist_we    (mb1_bist_we),
    .mb1_bist_addr  (mb1_bist_addr),
    .mb1_bist_wdata (mb1_bist_wdata),
    .mb1_bist_rdata (mb1_bist_rdata)
  );

endmodule
