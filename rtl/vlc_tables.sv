// ============================================================================
// vlc_tables.sv  Local and shared VLC tables with issue control
// ============================================================================

module vlc_tables
  import vlc_table_data::*;
#(
  parameter int VLC_ENGINES = 3
) (
  input  logic                                                        clk,
  input  logic                                                        rst,

  input  logic                                                        rec_valid,
  input  logic [VLC_ENGINES-1:0]                                      rec_lane_valid,
  input  logic [VLC_ENGINES*41-1:0]                                   rec_data,
  input  logic [2:0]                                                  rec_cmd,
  output logic                                                        rec_ready,
  input  logic                                                        advance,
  output logic [VLC_ENGINES-1:0]                                      record_valid,
  output logic [VLC_ENGINES-1:0]                                      issue,

  input  logic [VLC_ENGINES*5-1:0]                                    h264_table,
  input  logic [VLC_ENGINES*7-1:0]                                    h264_symbol,
  output logic [VLC_ENGINES*(H264_LOCAL_LENGTH_BITS+H264_LOCAL_CODE_BITS)-1:0] h264_code,
  output logic [VLC_ENGINES*(H264_LENGTH_BITS+H264_CODE_BITS)-1:0]    h264_shared_code,

  input  logic [VLC_ENGINES*3-1:0]                                    vc1_table_1,
  input  logic [VLC_ENGINES-1:0]                                      vc1_last_1,
  input  logic [VLC_ENGINES*6-1:0]                                    vc1_run_1,
  input  logic [VLC_ENGINES*12-1:0]                                   vc1_level_1,
  output logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]                       vc1_max_level_1,
  output logic [VLC_ENGINES*7-1:0]                                    vc1_max_run_1,

  input  logic [VLC_ENGINES*3-1:0]                                    vc1_table_2,
  input  logic [VLC_ENGINES-1:0]                                      vc1_last_2,
  input  logic [VLC_ENGINES*6-1:0]                                    vc1_run_2,
  output logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]                       vc1_max_level_2,
  output logic [VLC_ENGINES*(VC1_ESCAPE_LENGTH_BITS+VC1_ESCAPE_BITS)-1:0] vc1_escape_2,

  input  logic [VLC_ENGINES*3-1:0]                                    vc1_table_3,
  input  logic [VLC_ENGINES-1:0]                                      vc1_last_3,
  input  logic [VLC_ENGINES*6-1:0]                                    vc1_run_3,
  input  logic [VLC_ENGINES*VC1_LEVEL_BITS-1:0]                       vc1_level_3,
  output logic [VLC_ENGINES*(VC1_LENGTH_BITS+VC1_CODE_BITS)-1:0]      vc1_code_3,

  output logic [2:0]                                                  cmd,
  input  logic [VLC_ENGINES-1:0]                                      engine_busy,
  output logic                                                        busy
);

  localparam int H264_RESULT_BITS = H264_LENGTH_BITS + H264_CODE_BITS;
  localparam int LOCAL_RESULT_BITS = H264_LOCAL_LENGTH_BITS + H264_LOCAL_CODE_BITS;
  localparam int ESCAPE_RESULT_BITS = VC1_ESCAPE_LENGTH_BITS + VC1_ESCAPE_BITS;
  localparam int CODE_RESULT_BITS = VC1_LENGTH_BITS + VC1_CODE_BITS;
  localparam int PIPELINE_STAGES = 5;

  // ==========================================================================
  // Shared tables and collision check
  // ==========================================================================

  // The shared table holds the total_zeros tables (6 to 23), because a
  // block codes one total_zeros, and the coeff_token and run_before codes
  // that the generator moved out of the local tables. When two stage-1 lanes
  // want it, the later lane and every lane after it wait a cycle, so that
  // lane order is kept. The requests are decoded as the records enter stage
  // 1, and the shared result is registered and reaches the granted engine in
  // its stage 2.
  logic [VLC_ENGINES-1:0] incoming_shared;
  logic [VLC_ENGINES-1:0] shared_request;
  logic [VLC_ENGINES-1:0] shared_grant;
  logic [VLC_ENGINES-1:0] conflict;
  logic [VLC_ENGINES-1:0] hold;
  logic [4:0]             shared_table;
  logic [6:0]             shared_symbol;
  logic [H264_RESULT_BITS-1:0] shared_code;
  logic [H264_RESULT_BITS-1:0] shared_result;
  logic [VLC_ENGINES-1:0]      shared_owner;

  always_comb begin
    for (int lane = 0; lane < VLC_ENGINES; lane++) begin
      incoming_shared[lane] = record_valid[lane] && rec_data[41*lane+38 +: 3] == 3'd4
                              && h264_shared_entry(rec_data[41*lane+33 +: 5], rec_data[41*lane+16 +: 7]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shared_request <= '0;
    end else if (rec_ready) begin
      shared_request <= incoming_shared;
    end else begin
      shared_request <= shared_request & ~issue;
    end
  end

  always_comb begin
    logic earlier;
    logic held;
    earlier = 1'b0;
    held    = 1'b0;
    for (int lane = 0; lane < VLC_ENGINES; lane++) begin
      shared_grant[lane] = shared_request[lane] && !earlier;
      conflict[lane]     = shared_request[lane] && earlier;
      held               = held || conflict[lane];
      hold[lane]         = held;
      earlier            = earlier || shared_request[lane];
    end
  end

  always_comb begin
    shared_table  = 5'd0;
    shared_symbol = 7'd0;
    for (int lane = 0; lane < VLC_ENGINES; lane++) begin
      if (shared_grant[lane]) begin
        shared_table  = h264_table[5*lane +: 5];
        shared_symbol = h264_symbol[7*lane +: 7];
      end
    end
  end

  assign shared_code = h264_shared(shared_table, shared_symbol);

  always_ff @(posedge clk) begin
    if (rst) begin
      shared_owner <= '0;
    end else if (advance) begin
      shared_owner <= shared_grant & issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      shared_result <= shared_code;
    end
  end

  // ==========================================================================
  // Issue control
  // ==========================================================================

  assign issue        = advance ? ~hold : '0;
  assign rec_ready    = advance && !hold[VLC_ENGINES-1];
  assign record_valid = (rec_valid && rec_cmd == 3'd0) ? rec_lane_valid : '0;

  // ==========================================================================
  // Local tables of each engine
  // ==========================================================================

  for (genvar lane = 0; lane < VLC_ENGINES; lane++) begin : g_lane
    logic [4:0] table_id;
    logic [6:0] symbol;

    assign table_id = h264_table[5*lane +: 5];
    assign symbol   = h264_symbol[7*lane +: 7];

    assign h264_code[LOCAL_RESULT_BITS*lane +: LOCAL_RESULT_BITS] = h264_local(table_id, symbol);
    assign h264_shared_code[H264_RESULT_BITS*lane +: H264_RESULT_BITS] =
        shared_owner[lane] ? shared_result : '0;

    assign vc1_max_level_1[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS] =
        vc1_max_level(vc1_table_1[3*lane +: 3], vc1_last_1[lane], vc1_run_1[6*lane +: 6]);
    assign vc1_max_run_1[7*lane +: 7] =
        vc1_max_run(vc1_table_1[3*lane +: 3], vc1_last_1[lane], vc1_level_1[12*lane +: 12]);

    assign vc1_max_level_2[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS] =
        vc1_max_level(vc1_table_2[3*lane +: 3], vc1_last_2[lane], vc1_run_2[6*lane +: 6]);
    assign vc1_escape_2[ESCAPE_RESULT_BITS*lane +: ESCAPE_RESULT_BITS] =
        vc1_escape(vc1_table_2[3*lane +: 3]);

    assign vc1_code_3[CODE_RESULT_BITS*lane +: CODE_RESULT_BITS] =
        vc1_code(vc1_table_3[3*lane +: 3], vc1_last_3[lane], vc1_run_3[6*lane +: 6],
                 vc1_level_3[VC1_LEVEL_BITS*lane +: VC1_LEVEL_BITS]);
  end

  // ==========================================================================
  // Command pipeline, aligned with the engine stages
  // ==========================================================================

  logic [2:0] cmd_stage [PIPELINE_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < PIPELINE_STAGES; stage++) begin
        cmd_stage[stage] <= 3'd0;
      end
    end else begin
      if (rec_ready) begin
        cmd_stage[0] <= rec_valid ? rec_cmd : 3'd0;
      end
      if (advance) begin
        for (int stage = 1; stage < PIPELINE_STAGES; stage++) begin
          cmd_stage[stage] <= cmd_stage[stage-1];
        end
      end
    end
  end

  assign cmd = cmd_stage[PIPELINE_STAGES-1];

  always_comb begin
    busy = |engine_busy;
    for (int stage = 0; stage < PIPELINE_STAGES; stage++) begin
      busy = busy || cmd_stage[stage] != 3'd0;
    end
  end

endmodule
