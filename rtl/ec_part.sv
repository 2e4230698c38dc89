// ============================================================================
// ec_part.sv  Entropy coder partition
// ============================================================================

module ec_part
  import vlc_table_data::*;
#(
  parameter int VLC_ENGINES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [127:0] qz_data,
  input  logic         qz_valid,
  output logic         qz_ready,

  output logic [63:0]  bs_data,
  output logic [3:0]   bs_bytes,
  output logic         bs_last,
  output logic         bs_valid,
  input  logic         bs_ready,

  input  logic [255:0] me_in_data,
  input  logic         me_in_valid,
  output logic [255:0] me_out_data,
  output logic         me_out_valid,

  output logic         ctx_req,
  output logic [5:0]   ctx_qp,
  output logic [1:0]   ctx_type,
  input  logic         ctx_wr_valid,
  input  logic [6:0]   ctx_wr_addr,
  input  logic [63:0]  ctx_wr_data,
  input  logic         ctx_done,

  input  logic         ctl_clear,
  output logic         ctl_busy,
  output logic         ctl_error,

  input  logic         bist_start,
  input  logic [4:0]   bist_sel,
  output logic         bist_done,
  output logic [4:0]   bist_fail,

  // The scan inputs are read only once the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int H264_RESULT_BITS   = H264_LENGTH_BITS + H264_CODE_BITS;
  localparam int LOCAL_RESULT_BITS  = H264_LOCAL_LENGTH_BITS + H264_LOCAL_CODE_BITS;
  localparam int ESCAPE_RESULT_BITS = VC1_ESCAPE_LENGTH_BITS + VC1_ESCAPE_BITS;
  localparam int CODE_RESULT_BITS   = VC1_LENGTH_BITS + VC1_CODE_BITS;

  logic clk;

  assign clk = core_clk;

  // ==========================================================================
  // Reset tree
  // ==========================================================================
  // The synchronized reset is timed data: one common stage, then one
  // register for each unit group so that no net drives every flop

  logic rst_sync;
  logic rst_common;
  logic rst_front;
  logic rst_cabac;
  logic rst_vlc;
  logic rst_bist;
  logic rst_status;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst_sync)
  );

  always_ff @(posedge clk) begin
    rst_common <= rst_sync;
    rst_front  <= rst_common;
    rst_cabac  <= rst_common;
    rst_vlc    <= rst_common;
    rst_bist   <= rst_common;
    rst_status <= rst_common;
  end

  // ==========================================================================
  // Pass-through stage
  // ==========================================================================

  me_stage u_me_stage (
    .clk       (clk),
    .in_data   (me_in_data),
    .in_valid  (me_in_valid),
    .out_data  (me_out_data),
    .out_valid (me_out_valid)
  );

  // ==========================================================================
  // Signals between the unit groups
  // ==========================================================================

  logic                      rec_valid;
  logic [VLC_ENGINES-1:0]    rec_lane_valid;
  logic [VLC_ENGINES*41-1:0] rec_data;
  logic [2:0]                rec_cmd;
  logic                      rec_ready;

  logic                      bin_valid;
  logic [1:0]                bin_type;
  logic                      bin_val;
  logic [9:0]                bin_ctx;
  logic                      bin_ready;
  logic                      arith_start;

  logic                      ab_valid;
  logic [31:0]               ab_bits;
  logic [5:0]                ab_len;
  logic                      ab_end;
  logic                      ab_ready;

  logic                      front_busy;
  logic                      front_err;
  logic                      coder_busy;
  logic                      coder_err;
  logic                      vlc_busy;
  logic                      vlc_err;
  logic                      bist_active;
  logic                      ctx_done_q;
  logic [63:0]               fifo_data;
  logic [3:0]                fifo_bytes;
  logic                      fifo_last;
  logic                      fifo_valid;
  logic                      fifo_ready;

  logic                      bist_expect;
  logic                      cb_bist_en;
  logic                      cb_bist_ce;
  logic                      cb_bist_we;
  logic [7:0]                cb_bist_addr;
  logic [63:0]               cb_bist_wdata;
  logic                      cb_bist_mismatch;
  logic                      hf_bist_en;
  logic                      hf_bist_ce;
  logic                      hf_bist_we;
  logic [7:0]                hf_bist_addr;
  logic [63:0]               hf_bist_wdata;
  logic                      hf_bist_mismatch;
  logic                      nr_bist_en;
  logic                      nr_bist_ce;
  logic                      nr_bist_we;
  logic [7:0]                nr_bist_addr;
  logic [63:0]               nr_bist_wdata;
  logic                      nr_bist_mismatch;
  logic                      of_bist_en;
  logic                      of_bist_ce;
  logic                      of_bist_we;
  logic [7:0]                of_bist_addr;
  logic [63:0]               of_bist_wdata;
  logic                      of_bist_mismatch;
  logic                      cs_bist_en;
  logic                      cs_bist_ren;
  logic [6:0]                cs_bist_raddr;
  logic                      cs_bist_wen;
  logic [6:0]                cs_bist_waddr;
  logic [63:0]               cs_bist_wdata;
  logic                      cs_bist_mismatch;

  // ==========================================================================
  // Front end: syntax input to records and bins
  // ==========================================================================
  // Input routing
  logic [126:0] hdr_in_data;
  logic         hdr_in_valid;
  logic         hdr_in_ready;
  logic [127:0] coef_in_data;
  logic         coef_in_block;
  logic         coef_in_last;
  logic         coef_in_cabac;
  logic         coef_in_valid;
  logic         coef_in_ready;
  logic         kind_error;

  // Header beats
  logic [127:0] hdr_data;
  logic         hdr_valid;
  logic         hdr_ready;

  // Block descriptors from the buffer
  logic         summary_valid;
  logic         summary_ready;
  logic [7:0]   summary_start;
  logic [2:0]   summary_cat;
  logic [6:0]   summary_ncoef;
  logic         summary_cabac;
  logic [6:0]   summary_total;
  logic [1:0]   summary_ones;
  logic [2:0]   summary_signs;
  logic [5:0]   summary_last;
  logic [15:0]  summary_map;
  logic         read_req;
  logic [7:0]   read_addr;
  logic [63:0]  read_data;
  logic         release_valid;
  logic [7:0]   release_end;

  // Scanner outputs
  logic         block_valid;
  logic         block_ready;
  logic [6:0]   block_total;
  logic [1:0]   block_ones;
  logic [2:0]   block_signs;
  logic [5:0]   block_last;
  logic [15:0]  block_map;
  logic         map_valid;
  logic         map_ready;
  logic [63:0]  map_data;
  logic         group_vlc_valid;
  logic         group_vlc_ready;
  logic         group_cabac_valid;
  logic         group_cabac_ready;
  logic [3:0]   group_sign;
  logic [63:0]  group_abs;
  logic [23:0]  group_run;
  logic [2:0]   group_count;
  logic         group_end;
  logic [2:0]   group_cat;

  // Neighbour row
  logic         nbr_slice;
  logic [8:0]   nbr_mb_cols;
  logic [7:0]   nbr_first_col;
  logic         nbr_mb_end;
  logic         nbr_pcm;
  logic         nbr_skip;
  logic         nbr_write;
  logic         nbr_cabac;
  logic [2:0]   nbr_cat;
  logic [3:0]   nbr_blk;
  logic         nbr_comp;
  logic [3:0]   nbr_count;
  logic [3:0]   nbr_left;
  logic [3:0]   nbr_up;
  logic         nbr_left_avail;
  logic         nbr_up_avail;
  logic         nbr_ready;

  // CABAC jobs
  logic         job_valid;
  logic         job_ready;
  logic [2:0]   job_kind;
  logic [95:0]  job_data;
  logic [2:0]   job_cat;
  logic [9:0]   job_cbf_ctx;
  logic         job_coded;
  logic [5:0]   job_last;

  // Status
  logic         syn_in_busy;
  logic         hdr_fifo_busy;
  logic         coef_buf_busy;
  logic         blk_scan_busy;
  logic         cabac_bin_drained;
  logic         cabac_bin_busy;

  syn_in u_syn_in (
    .clk         (clk),
    .rst         (rst_front),
    .qz_data     (qz_data),
    .qz_valid    (qz_valid),
    .qz_ready    (qz_ready),
    .bist_active (bist_active),
    .hdr_data    (hdr_in_data),
    .hdr_valid   (hdr_in_valid),
    .hdr_ready   (hdr_in_ready),
    .coef_data   (coef_in_data),
    .coef_block  (coef_in_block),
    .coef_last   (coef_in_last),
    .coef_cabac  (coef_in_cabac),
    .coef_valid  (coef_in_valid),
    .coef_ready  (coef_in_ready),
    .kind_error  (kind_error),
    .busy        (syn_in_busy)
  );

  hdr_fifo u_hdr_fifo (
    .clk           (clk),
    .rst           (rst_front),
    .in_data       (hdr_in_data),
    .in_valid      (hdr_in_valid),
    .in_ready      (hdr_in_ready),
    .out_data      (hdr_data),
    .out_valid     (hdr_valid),
    .out_ready     (hdr_ready),
    .busy          (hdr_fifo_busy),
    .bist_en       (hf_bist_en),
    .bist_ce       (hf_bist_ce),
    .bist_we       (hf_bist_we),
    .bist_addr     (hf_bist_addr),
    .bist_wdata    (hf_bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (hf_bist_mismatch)
  );

  coef_buf u_coef_buf (
    .clk           (clk),
    .rst           (rst_front),
    .in_data       (coef_in_data),
    .in_block      (coef_in_block),
    .in_last       (coef_in_last),
    .in_cabac      (coef_in_cabac),
    .in_valid      (coef_in_valid),
    .in_ready      (coef_in_ready),
    .summary_valid (summary_valid),
    .summary_ready (summary_ready),
    .summary_start (summary_start),
    .summary_cat   (summary_cat),
    .summary_ncoef (summary_ncoef),
    .summary_cabac (summary_cabac),
    .summary_total (summary_total),
    .summary_ones  (summary_ones),
    .summary_signs (summary_signs),
    .summary_last  (summary_last),
    .summary_map   (summary_map),
    .read_req      (read_req),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_end   (release_end),
    .busy          (coef_buf_busy),
    .bist_en       (cb_bist_en),
    .bist_ce       (cb_bist_ce),
    .bist_we       (cb_bist_we),
    .bist_addr     (cb_bist_addr),
    .bist_wdata    (cb_bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (cb_bist_mismatch)
  );

  blk_scan u_blk_scan (
    .clk             (clk),
    .rst             (rst_front),
    .summary_valid      (summary_valid),
    .summary_ready      (summary_ready),
    .summary_start      (summary_start),
    .summary_cat        (summary_cat),
    .summary_ncoef      (summary_ncoef),
    .summary_cabac      (summary_cabac),
    .summary_total      (summary_total),
    .summary_ones       (summary_ones),
    .summary_signs      (summary_signs),
    .summary_last       (summary_last),
    .summary_map        (summary_map),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .release_valid   (release_valid),
    .release_end     (release_end),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block_total       (block_total),
    .block_ones        (block_ones),
    .block_signs       (block_signs),
    .block_last        (block_last),
    .block_map         (block_map),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
    .map_data        (map_data),
    .group_vlc_valid   (group_vlc_valid),
    .group_vlc_ready   (group_vlc_ready),
    .group_cabac_valid (group_cabac_valid),
    .group_cabac_ready (group_cabac_ready),
    .group_sign        (group_sign),
    .group_abs         (group_abs),
    .group_run         (group_run),
    .group_count       (group_count),
    .group_end         (group_end),
    .group_cat         (group_cat),
    .busy            (blk_scan_busy)
  );

  se_sched #(
    .VLC_ENGINES (VLC_ENGINES),
    .UNITS       (4)
  ) u_se_sched (
    .clk            (clk),
    .rst            (rst_front),
    .hdr_data       (hdr_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .block_valid      (block_valid),
    .block_ready      (block_ready),
    .block_total      (block_total),
    .block_ones       (block_ones),
    .block_signs      (block_signs),
    .block_last       (block_last),
    .block_map        (block_map),
    .group_valid      (group_vlc_valid),
    .group_ready      (group_vlc_ready),
    .group_sign       (group_sign),
    .group_abs        (group_abs),
    .group_run        (group_run),
    .group_count      (group_count),
    .group_end        (group_end),
    .nbr_slice       (nbr_slice),
    .nbr_mb_cols     (nbr_mb_cols),
    .nbr_first_col   (nbr_first_col),
    .nbr_mb_end      (nbr_mb_end),
    .nbr_pcm         (nbr_pcm),
    .nbr_skip        (nbr_skip),
    .nbr_write       (nbr_write),
    .nbr_cabac       (nbr_cabac),
    .nbr_cat         (nbr_cat),
    .nbr_blk         (nbr_blk),
    .nbr_comp        (nbr_comp),
    .nbr_count       (nbr_count),
    .nbr_left        (nbr_left),
    .nbr_up          (nbr_up),
    .nbr_left_avail  (nbr_left_avail),
    .nbr_up_avail    (nbr_up_avail),
    .nbr_ready       (nbr_ready),
    .rec_valid      (rec_valid),
    .rec_lane_valid (rec_lane_valid),
    .rec_data       (rec_data),
    .rec_cmd        (rec_cmd),
    .rec_ready      (rec_ready),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_kind       (job_kind),
    .job_data       (job_data),
    .job_cat        (job_cat),
    .job_cbf_ctx    (job_cbf_ctx),
    .job_coded      (job_coded),
    .job_last       (job_last),
    .arith_start    (arith_start),
    .ctx_req        (ctx_req),
    .ctx_qp         (ctx_qp),
    .ctx_type       (ctx_type),
    .ctx_done       (ctx_done_q),
    .ctl_clear      (ctl_clear),
    .kind_error     (kind_error),
    .unit_busy      ({syn_in_busy, hdr_fifo_busy, coef_buf_busy, blk_scan_busy}),
    .bin_drained    (cabac_bin_drained),
    .bin_busy       (cabac_bin_busy),
    .err            (front_err),
    .busy           (front_busy)
  );

  nbr_row u_nbr_row (
    .clk           (clk),
    .rst           (rst_front),
    .slice_start   (nbr_slice),
    .mb_cols       (nbr_mb_cols),
    .first_col     (nbr_first_col),
    .mb_end        (nbr_mb_end),
    .pcm           (nbr_pcm),
    .skip          (nbr_skip),
    .write         (nbr_write),
    .cabac         (nbr_cabac),
    .cat           (nbr_cat),
    .blk           (nbr_blk),
    .comp          (nbr_comp),
    .count         (nbr_count),
    .left          (nbr_left),
    .up            (nbr_up),
    .left_avail    (nbr_left_avail),
    .up_avail      (nbr_up_avail),
    .ready         (nbr_ready),
    .bist_en       (nr_bist_en),
    .bist_ce       (nr_bist_ce),
    .bist_we       (nr_bist_we),
    .bist_addr     (nr_bist_addr),
    .bist_wdata    (nr_bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (nr_bist_mismatch)
  );

  cabac_bin u_cabac_bin (
    .clk         (clk),
    .rst         (rst_front),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_kind    (job_kind),
    .job_data    (job_data),
    .job_cat     (job_cat),
    .job_cbf_ctx (job_cbf_ctx),
    .job_coded   (job_coded),
    .job_last    (job_last),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .map_data    (map_data),
    .group_valid   (group_cabac_valid),
    .group_ready   (group_cabac_ready),
    .group_sign    (group_sign),
    .group_abs     (group_abs),
    .group_count   (group_count),
    .group_end     (group_end),
    .group_cat     (group_cat),
    .bin_valid   (bin_valid),
    .bin_type    (bin_type),
    .bin_val     (bin_val),
    .bin_ctx     (bin_ctx),
    .bin_ready   (bin_ready),
    .drained     (cabac_bin_drained),
    .busy        (cabac_bin_busy)
  );

  // ==========================================================================
  // VLC engines, concatenation, packer and output FIFO
  // ==========================================================================

  logic                                         advance;
  logic [VLC_ENGINES-1:0]                       record_valid;
  logic [VLC_ENGINES-1:0]                       issue;
  logic [VLC_ENGINES*5-1:0]                     h264_table;
  logic [VLC_ENGINES*7-1:0]                     h264_symbol;
  logic [VLC_ENGINES*LOCAL_RESULT_BITS-1:0]     h264_code;
  logic [VLC_ENGINES*H264_RESULT_BITS-1:0]      h264_shared_code;
  logic [VLC_ENGINES*3-1:0]                     vc1_table_1;
  logic [VLC_ENGINES-1:0]                       vc1_last_1;
  logic [VLC_ENGINES*6-1:0]                     vc1_run_1;
  logic [VLC_ENGINES*12-1:0]                    vc1_level_1;
  logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]        vc1_max_level_1;
  logic [VLC_ENGINES*7-1:0]                     vc1_max_run_1;
  logic [VLC_ENGINES*3-1:0]                     vc1_table_2;
  logic [VLC_ENGINES-1:0]                       vc1_last_2;
  logic [VLC_ENGINES*6-1:0]                     vc1_run_2;
  logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]        vc1_max_level_2;
  logic [VLC_ENGINES*ESCAPE_RESULT_BITS-1:0]    vc1_escape_2;
  logic [VLC_ENGINES*3-1:0]                     vc1_table_3;
  logic [VLC_ENGINES-1:0]                       vc1_last_3;
  logic [VLC_ENGINES*6-1:0]                     vc1_run_3;
  logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]        vc1_level_3;
  logic [VLC_ENGINES*CODE_RESULT_BITS-1:0]      vc1_code_3;
  logic [VLC_ENGINES-1:0]                       pair_valid;
  logic [VLC_ENGINES*45-1:0]                    pair_data;
  logic [VLC_ENGINES*6-1:0]                     pair_length;
  logic [VLC_ENGINES-1:0]                       pair_error;
  logic [VLC_ENGINES-1:0]                       engine_busy;
  logic [2:0]                                   cmd;
  logic                                         tables_busy;
  logic                                         chunk_valid;
  logic [63:0]                                  chunk_data;
  logic [6:0]                                   chunk_length;
  logic                                         chunk_last;
  logic                                         chunk_ready;
  logic                                         cat_busy;
  logic                                         word_valid;
  logic [63:0]                                  word_data;
  logic [3:0]                                   word_bytes;
  logic                                         word_last;
  logic                                         word_ready;
  logic                                         pack_busy;

  for (genvar lane = 0; lane < VLC_ENGINES; lane++) begin : g_engine
    vlc_engine u_vlc_engine (
      .clk             (clk),
      .rst             (rst_vlc),
      .load            (rec_ready),
      .record_valid    (record_valid[lane]),
      .record          (rec_data[41*lane +: 41]),
      .issue           (issue[lane]),
      .advance         (advance),
      .h264_table      (h264_table[5*lane +: 5]),
      .h264_symbol     (h264_symbol[7*lane +: 7]),
      .h264_code       (h264_code[LOCAL_RESULT_BITS*lane +: LOCAL_RESULT_BITS]),
      .h264_shared_code (h264_shared_code[H264_RESULT_BITS*lane +: H264_RESULT_BITS]),
      .vc1_table_1     (vc1_table_1[3*lane +: 3]),
      .vc1_last_1      (vc1_last_1[lane]),
      .vc1_run_1       (vc1_run_1[6*lane +: 6]),
      .vc1_level_1     (vc1_level_1[12*lane +: 12]),
      .vc1_max_level_1 (vc1_max_level_1[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS]),
      .vc1_max_run_1   (vc1_max_run_1[7*lane +: 7]),
      .vc1_table_2     (vc1_table_2[3*lane +: 3]),
      .vc1_last_2      (vc1_last_2[lane]),
      .vc1_run_2       (vc1_run_2[6*lane +: 6]),
      .vc1_max_level_2 (vc1_max_level_2[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS]),
      .vc1_escape_2    (vc1_escape_2[ESCAPE_RESULT_BITS*lane +: ESCAPE_RESULT_BITS]),
      .vc1_table_3     (vc1_table_3[3*lane +: 3]),
      .vc1_last_3      (vc1_last_3[lane]),
      .vc1_run_3       (vc1_run_3[6*lane +: 6]),
      .vc1_level_3     (vc1_level_3[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS]),
      .vc1_code_3      (vc1_code_3[CODE_RESULT_BITS*lane +: CODE_RESULT_BITS]),
      .pair_valid      (pair_valid[lane]),
      .pair_data       (pair_data[45*lane +: 45]),
      .pair_length     (pair_length[6*lane +: 6]),
      .pair_error      (pair_error[lane]),
      .busy            (engine_busy[lane])
    );
  end

  vlc_tables #(
    .VLC_ENGINES (VLC_ENGINES)
  ) u_vlc_tables (
    .clk             (clk),
    .rst             (rst_vlc),
    .rec_valid       (rec_valid),
    .rec_lane_valid  (rec_lane_valid),
    .rec_data        (rec_data),
    .rec_cmd         (rec_cmd),
    .rec_ready       (rec_ready),
    .advance         (advance),
    .record_valid    (record_valid),
    .issue           (issue),
    .h264_table      (h264_table),
    .h264_symbol     (h264_symbol),
    .h264_code       (h264_code),
    .h264_shared_code (h264_shared_code),
    .vc1_table_1     (vc1_table_1),
    .vc1_last_1      (vc1_last_1),
    .vc1_run_1       (vc1_run_1),
    .vc1_level_1     (vc1_level_1),
    .vc1_max_level_1 (vc1_max_level_1),
    .vc1_max_run_1   (vc1_max_run_1),
    .vc1_table_2     (vc1_table_2),
    .vc1_last_2      (vc1_last_2),
    .vc1_run_2       (vc1_run_2),
    .vc1_max_level_2 (vc1_max_level_2),
    .vc1_escape_2    (vc1_escape_2),
    .vc1_table_3     (vc1_table_3),
    .vc1_last_3      (vc1_last_3),
    .vc1_run_3       (vc1_run_3),
    .vc1_level_3     (vc1_level_3),
    .vc1_code_3      (vc1_code_3),
    .cmd             (cmd),
    .engine_busy     (engine_busy),
    .busy            (tables_busy)
  );

  bit_cat #(
    .VLC_ENGINES (VLC_ENGINES)
  ) u_bit_cat (
    .clk           (clk),
    .rst           (rst_vlc),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_length   (pair_length),
    .pair_error    (pair_error),
    .cmd           (cmd),
    .advance       (advance),
    .ab_valid      (ab_valid),
    .ab_bits       (ab_bits),
    .ab_len        (ab_len),
    .ab_end        (ab_end),
    .ab_ready      (ab_ready),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_last    (chunk_last),
    .chunk_ready   (chunk_ready),
    .ctl_clear     (ctl_clear),
    .upstream_busy (tables_busy),
    .busy          (cat_busy),
    .err           (vlc_err)
  );

  bit_pack u_bit_pack (
    .clk           (clk),
    .rst           (rst_vlc),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_last    (chunk_last),
    .chunk_ready   (chunk_ready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_last     (word_last),
    .word_ready    (word_ready),
    .upstream_busy (cat_busy),
    .busy          (pack_busy)
  );

  out_fifo u_out_fifo (
    .clk           (clk),
    .rst           (rst_vlc),
    .in_valid      (word_valid),
    .in_data       (word_data),
    .in_bytes      (word_bytes),
    .in_last       (word_last),
    .in_ready      (word_ready),
    .bs_data       (fifo_data),
    .bs_bytes      (fifo_bytes),
    .bs_last       (fifo_last),
    .bs_valid      (fifo_valid),
    .bs_ready      (fifo_ready),
    .upstream_busy (pack_busy),
    .busy          (vlc_busy),
    .bist_en       (of_bist_en),
    .bist_ce       (of_bist_ce),
    .bist_we       (of_bist_we),
    .bist_addr     (of_bist_addr),
    .bist_wdata    (of_bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (of_bist_mismatch)
  );

  // ==========================================================================
  // CABAC coder
  // ==========================================================================

  logic        bin_room;
  logic        bin_take;
  logic        store_rd_en;
  logic [6:0]  store_rd_addr;
  logic [63:0] store_rd_data;
  logic        store_update_en;
  logic [9:0]  store_update_ctx;
  logic [6:0]  store_update_state;
  logic        coder_valid;
  logic [1:0]  coder_type;
  logic        coder_val;
  logic        coder_first;
  logic        coder_lps;
  logic [31:0] coder_lps_row;
  logic        ctx_busy;
  logic        arith_busy;

  cabac_ctx u_cabac_ctx (
    .clk                (clk),
    .rst                (rst_cabac),
    .bin_valid          (bin_valid),
    .bin_type           (bin_type),
    .bin_val            (bin_val),
    .bin_ctx            (bin_ctx),
    .bin_ready          (bin_ready),
    .arith_start        (arith_start),
    .bin_room           (bin_room),
    .bin_take           (bin_take),
    .store_rd_en        (store_rd_en),
    .store_rd_addr      (store_rd_addr),
    .store_rd_data      (store_rd_data),
    .store_update_en    (store_update_en),
    .store_update_ctx   (store_update_ctx),
    .store_update_state (store_update_state),
    .coder_valid        (coder_valid),
    .coder_type         (coder_type),
    .coder_val          (coder_val),
    .coder_first        (coder_first),
    .coder_lps          (coder_lps),
    .coder_lps_row      (coder_lps_row),
    .busy               (ctx_busy)
  );

  ctx_store u_ctx_store (
    .clk           (clk),
    .rst           (rst_cabac),
    .rd_en         (store_rd_en),
    .rd_addr       (store_rd_addr),
    .rd_data       (store_rd_data),
    .update_en     (store_update_en),
    .update_ctx    (store_update_ctx),
    .update_state  (store_update_state),
    .ctx_wr_valid  (ctx_wr_valid),
    .ctx_wr_addr   (ctx_wr_addr),
    .ctx_wr_data   (ctx_wr_data),
    .bist_en       (cs_bist_en),
    .bist_ren      (cs_bist_ren),
    .bist_raddr    (cs_bist_raddr),
    .bist_wen      (cs_bist_wen),
    .bist_waddr    (cs_bist_waddr),
    .bist_wdata    (cs_bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (cs_bist_mismatch)
  );

  cabac_arith u_cabac_arith (
    .clk           (clk),
    .rst           (rst_cabac),
    .bin_take      (bin_take),
    .bin_room      (bin_room),
    .coder_valid   (coder_valid),
    .coder_type    (coder_type),
    .coder_val     (coder_val),
    .coder_first   (coder_first),
    .coder_lps     (coder_lps),
    .coder_lps_row (coder_lps_row),
    .ab_valid      (ab_valid),
    .ab_bits       (ab_bits),
    .ab_len        (ab_len),
    .ab_end        (ab_end),
    .ab_ready      (ab_ready),
    .busy          (arith_busy),
    .err           (coder_err)
  );

  assign coder_busy = ctx_busy | arith_busy;

  // ==========================================================================
  // MBIST
  // ==========================================================================

  mbist_engine u_mbist_engine (
    .clk              (clk),
    .rst              (rst_bist),
    .bist_start       (bist_start),
    .bist_sel         (bist_sel),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_active      (bist_active),
    .bist_expect      (bist_expect),
    .cb_bist_en       (cb_bist_en),
    .cb_bist_ce       (cb_bist_ce),
    .cb_bist_we       (cb_bist_we),
    .cb_bist_addr     (cb_bist_addr),
    .cb_bist_wdata    (cb_bist_wdata),
    .cb_bist_mismatch (cb_bist_mismatch),
    .hf_bist_en       (hf_bist_en),
    .hf_bist_ce       (hf_bist_ce),
    .hf_bist_we       (hf_bist_we),
    .hf_bist_addr     (hf_bist_addr),
    .hf_bist_wdata    (hf_bist_wdata),
    .hf_bist_mismatch (hf_bist_mismatch),
    .nr_bist_en       (nr_bist_en),
    .nr_bist_ce       (nr_bist_ce),
    .nr_bist_we       (nr_bist_we),
    .nr_bist_addr     (nr_bist_addr),
    .nr_bist_wdata    (nr_bist_wdata),
    .nr_bist_mismatch (nr_bist_mismatch),
    .of_bist_en       (of_bist_en),
    .of_bist_ce       (of_bist_ce),
    .of_bist_we       (of_bist_we),
    .of_bist_addr     (of_bist_addr),
    .of_bist_wdata    (of_bist_wdata),
    .of_bist_mismatch (of_bist_mismatch),
    .cs_bist_en       (cs_bist_en),
    .cs_bist_ren      (cs_bist_ren),
    .cs_bist_raddr    (cs_bist_raddr),
    .cs_bist_wen      (cs_bist_wen),
    .cs_bist_waddr    (cs_bist_waddr),
    .cs_bist_wdata    (cs_bist_wdata),
    .cs_bist_mismatch (cs_bist_mismatch)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================
  // bs_ready and ctx_done arrive half a period late from the top, so neither
  // may reach deep logic. ctx_done is registered, and bs_ready only moves a
  // two-entry output register whose upstream ready is itself a register.

  always_ff @(posedge clk) begin
    if (rst_status) begin
      ctx_done_q <= 1'b0;
    end else begin
      ctx_done_q <= ctx_done;
    end
  end

  logic        hold_valid;
  logic [68:0] hold_word;
  logic [68:0] port_word;
  logic        fifo_take;
  logic        port_free;

  assign fifo_ready = !hold_valid;
  assign fifo_take  = fifo_valid && !hold_valid;
  assign port_free  = !bs_valid || bs_ready;

  always_ff @(posedge clk) begin
    if (rst_vlc) begin
      bs_valid   <= 1'b0;
      hold_valid <= 1'b0;
    end else if (port_free) begin
      bs_valid   <= hold_valid || fifo_take;
      hold_valid <= 1'b0;
    end else if (fifo_take) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_word <= hold_valid ? hold_word : {fifo_last, fifo_bytes, fifo_data};
    end
    if (!port_free && fifo_take) begin
      hold_word <= {fifo_last, fifo_bytes, fifo_data};
    end
  end

  assign {bs_last, bs_bytes, bs_data} = port_word;

  // ==========================================================================
  // Status
  // ==========================================================================
  // Both outputs are registers, because the top synchronizes them

  always_ff @(posedge clk) begin
    if (rst_status) begin
      ctl_busy  <= 1'b0;
      ctl_error <= 1'b0;
    end else begin
      ctl_busy <= front_busy | coder_busy | vlc_busy | hold_valid | bs_valid;
      if (ctl_clear)
        ctl_error <= 1'b0;
      else if (front_err | coder_err | vlc_err)
        ctl_error <= 1'b1;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
