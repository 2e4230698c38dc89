// ============================================================================
// vlc_unit.sv  VLC engines and tables wired as in ec_part
// ============================================================================

module vlc_unit
  import vlc_table_data::*;
#(
  parameter int VLC_ENGINES = 3
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     rec_valid,
  input  logic [VLC_ENGINES-1:0]   rec_lane_valid,
  input  logic [VLC_ENGINES*41-1:0] rec_data,
  input  logic [2:0]               rec_cmd,
  output logic                     rec_ready,
  input  logic                     advance,

  output logic [VLC_ENGINES-1:0]   pair_valid,
  output logic [VLC_ENGINES*45-1:0] pair_data,
  output logic [VLC_ENGINES*6-1:0] pair_length,
  output logic [VLC_ENGINES-1:0]   pair_error,
  output logic [2:0]               cmd,
  output logic                     busy
);

  localparam int H264_RESULT_BITS   = H264_LENGTH_BITS + H264_CODE_BITS;
  localparam int LOCAL_RESULT_BITS  = H264_LOCAL_LENGTH_BITS + H264_LOCAL_CODE_BITS;
  localparam int ESCAPE_RESULT_BITS = VC1_ESCAPE_LENGTH_BITS + VC1_ESCAPE_BITS;
  localparam int CODE_RESULT_BITS   = VC1_LENGTH_BITS + VC1_CODE_BITS;

  logic [VLC_ENGINES-1:0]                    record_valid;
  logic [VLC_ENGINES-1:0]                    issue;
  logic [VLC_ENGINES*5-1:0]                  h264_table;
  logic [VLC_ENGINES*7-1:0]                  h264_symbol;
  logic [VLC_ENGINES*LOCAL_RESULT_BITS-1:0]  h264_code;
  logic [VLC_ENGINES*H264_RESULT_BITS-1:0]   h264_shared_code;
  logic [VLC_ENGINES*3-1:0]                  vc1_table_1;
  logic [VLC_ENGINES-1:0]                    vc1_last_1;
  logic [VLC_ENGINES*6-1:0]                  vc1_run_1;
  logic [VLC_ENGINES*12-1:0]                 vc1_level_1;
  logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]     vc1_max_level_1;
  logic [VLC_ENGINES*7-1:0]                  vc1_max_run_1;
  logic [VLC_ENGINES*3-1:0]                  vc1_table_2;
  logic [VLC_ENGINES-1:0]                    vc1_last_2;
  logic [VLC_ENGINES*6-1:0]                  vc1_run_2;
  logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]     vc1_max_level_2;
  logic [VLC_ENGINES*ESCAPE_RESULT_BITS-1:0] vc1_escape_2;
  logic [VLC_ENGINES*3-1:0]                  vc1_table_3;
  logic [VLC_ENGINES-1:0]                    vc1_last_3;
  logic [VLC_ENGINES*6-1:0]                  vc1_run_3;
  logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]     vc1_level_3;
  logic [VLC_ENGINES*CODE_RESULT_BITS-1:0]   vc1_code_3;
  logic [VLC_ENGINES-1:0]                    engine_busy;

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar lane = 0; lane < VLC_ENGINES; lane++) begin : g_engine
    vlc_engine u_vlc_engine (
      .clk              (clk),
      .rst              (rst),
      .load             (rec_ready),
      .record_valid     (record_valid[lane]),
      .record           (rec_data[41*lane +: 41]),
      .issue            (issue[lane]),
      .advance          (advance),
      .h264_table       (h264_table[5*lane +: 5]),
      .h264_symbol      (h264_symbol[7*lane +: 7]),
      .h264_code        (h264_code[LOCAL_RESULT_BITS*lane +: LOCAL_RESULT_BITS]),
      .h264_shared_code (h264_shared_code[H264_RESULT_BITS*lane +: H264_RESULT_BITS]),
      .vc1_table_1      (vc1_table_1[3*lane +: 3]),
      .vc1_last_1       (vc1_last_1[lane]),
      .vc1_run_1        (vc1_run_1[6*lane +: 6]),
      .vc1_level_1      (vc1_level_1[12*lane +: 12]),
      .vc1_max_level_1  (vc1_max_level_1[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS]),
      .vc1_max_run_1    (vc1_max_run_1[7*lane +: 7]),
      .vc1_table_2      (vc1_table_2[3*lane +: 3]),
      .vc1_last_2       (vc1_last_2[lane]),
      .vc1_run_2        (vc1_run_2[6*lane +: 6]),
      .vc1_max_level_2  (vc1_max_level_2[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS]),
      .vc1_escape_2     (vc1_escape_2[ESCAPE_RESULT_BITS*lane +: ESCAPE_RESULT_BITS]),
      .vc1_table_3      (vc1_table_3[3*lane +: 3]),
      .vc1_last_3       (vc1_last_3[lane]),
      .vc1_run_3        (vc1_run_3[6*lane +: 6]),
      .vc1_level_3      (vc1_level_3[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS]),
      .vc1_code_3       (vc1_code_3[CODE_RESULT_BITS*lane +: CODE_RESULT_BITS]),
      .pair_valid       (pair_valid[lane]),
      .pair_data        (pair_data[45*lane +: 45]),
      .pair_length      (pair_length[6*lane +: 6]),
      .pair_error       (pair_error[lane]),
      .busy             (engine_busy[lane])
    );
  end

  // ==========================================================================
  // Local and shared tables
  // ==========================================================================

  vlc_tables #(
    .VLC_ENGINES (VLC_ENGINES)
  ) u_vlc_tables (
    .clk              (clk),
    .rst              (rst),
    .rec_valid        (rec_valid),
    .rec_lane_valid   (rec_lane_valid),
    .rec_data         (rec_data),
    .rec_cmd          (rec_cmd),
    .rec_ready        (rec_ready),
    .advance          (advance),
    .record_valid     (record_valid),
    .issue            (issue),
    .h264_table       (h264_table),
    .h264_symbol      (h264_symbol),
    .h264_code        (h264_code),
    .h264_shared_code (h264_shared_code),
    .vc1_table_1      (vc1_table_1),
    .vc1_last_1       (vc1_last_1),
    .vc1_run_1        (vc1_run_1),
    .vc1_level_1      (vc1_level_1),
    .vc1_max_level_1  (vc1_max_level_1),
    .vc1_max_run_1    (vc1_max_run_1),
    .vc1_table_2      (vc1_table_2),
    .vc1_last_2       (vc1_last_2),
    .vc1_run_2        (vc1_run_2),
    .vc1_max_level_2  (vc1_max_level_2),
    .vc1_escape_2     (vc1_escape_2),
    .vc1_table_3      (vc1_table_3),
    .vc1_last_3       (vc1_last_3),
    .vc1_run_3        (vc1_run_3),
    .vc1_level_3      (vc1_level_3),
    .vc1_code_3       (vc1_code_3),
    .cmd              (cmd),
    .engine_busy      (engine_busy),
    .busy             (busy)
  );

endmodule
