// ============================================================================
// lookup_tb.sv  Every H.264 table entry through every engine lane
// ============================================================================

`timescale 1ns/1ps

module lookup_tb;
  import vlc_table_data::*;

  localparam int LANES          = 3;
  localparam int ENTRIES        = 32 * 128;
  localparam int TIMEOUT_CYCLES = 4 * ENTRIES;
  localparam int LOCAL_BITS     = H264_LOCAL_LENGTH_BITS + H264_LOCAL_CODE_BITS;
  localparam int SHARED_BITS    = H264_LENGTH_BITS + H264_CODE_BITS;
  localparam logic [2:0] VK_TABLE = 3'd4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                 rec_valid = 1'b0;
  logic [LANES-1:0]     rec_lane_valid = '0;
  logic [LANES*41-1:0]  rec_data = '0;
  logic                 rec_ready;
  logic                 advance = 1'b1;
  logic [LANES-1:0]     pair_valid;
  logic [LANES*45-1:0]  pair_data;
  logic [LANES*6-1:0]   pair_length;
  logic [LANES-1:0]     pair_error;
  logic [2:0]           cmd;
  logic                 busy;

  vlc_unit #(
    .VLC_ENGINES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .rec_valid      (rec_valid),
    .rec_lane_valid (rec_lane_valid),
    .rec_data       (rec_data),
    .rec_cmd        (3'd0),
    .rec_ready      (rec_ready),
    .advance        (advance),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_length    (pair_length),
    .pair_error     (pair_error),
    .cmd            (cmd),
    .busy           (busy)
  );

  // ==========================================================================
  // Entry order
  // ==========================================================================

  // Each lane walks all 4,096 entries in its own order, so that every lane
  // codes every entry once and the beats mix local and shared entries.
  function automatic int entry_of(int lane, int beat);
    case (lane)
      0:       entry_of = beat % ENTRIES;
      1:       entry_of = (5 * beat + 1365) % ENTRIES;
      default: entry_of = (11 * beat + 2730) % ENTRIES;
    endcase
  endfunction

  function automatic logic [40:0] table_record(int entry);
    table_record = {VK_TABLE, 5'(entry / 128), 17'(entry % 128), 16'd0};
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  int beats_sent = 0;

  always @(negedge clk) begin
    if (!rst && beats_sent < ENTRIES) begin
      rec_valid      <= 1'b1;
      rec_lane_valid <= '1;
      for (int lane = 0; lane < LANES; lane++) begin
        rec_data[41*lane +: 41] <= table_record(entry_of(lane, beats_sent));
      end
    end else begin
      rec_valid      <= 1'b0;
      rec_lane_valid <= '0;
    end
  end

  // ==========================================================================
  // Lookup observation
  // ==========================================================================

  // The table, symbol, local result and request of a lane are taken at its
  // issue edge, and the shared result one edge later in its stage 2, which
  // holds because advance stays high.
  logic [LANES-1:0] stage1_valid;
  logic [LANES-1:0] stage2_pending = '0;

  assign stage1_valid = {dut.g_engine[2].u_vlc_engine.s1_valid,
                         dut.g_engine[1].u_vlc_engine.s1_valid,
                         dut.g_engine[0].u_vlc_engine.s1_valid};

  typedef struct packed {
    logic [4:0]  table_id;
    logic [6:0]  symbol;
    logic        requested;
    logic [7:0]  local_length;
    logic [15:0] local_code;
    logic [7:0]  shared_length;
    logic [15:0] shared_code;
  } lookup_t;

  // Issued lookups of each lane wait in a ring until their pair leaves
  localparam int RING = 8;

  lookup_t pending [LANES];
  lookup_t issued [LANES*RING];
  int      ring_head [LANES];
  int      ring_tail [LANES];
  int      entries_seen = 0;
  int      failures = 0;
  int      cycles = 0;

  always @(posedge clk) begin
    logic [LOCAL_BITS-1:0]  local_result;
    logic [SHARED_BITS-1:0] shared_result;
    logic [44:0]            data;
    logic [5:0]             length;
    lookup_t                entry;

    if (!rst) begin
      cycles++;

      if (rec_valid && rec_ready) begin
        beats_sent++;
      end

      // Shared result in stage 2
      for (int lane = 0; lane < LANES; lane++) begin
        if (stage2_pending[lane]) begin
          shared_result = dut.h264_shared_code[SHARED_BITS*lane +: SHARED_BITS];
          entry = pending[lane];
          entry.shared_length = 8'(shared_result[SHARED_BITS-1:H264_CODE_BITS]);
          entry.shared_code   = shared_result[H264_CODE_BITS-1:0];
          issued[lane*RING + ring_tail[lane] % RING] = entry;
          ring_tail[lane]++;
        end
      end

      // Issue of stage 1
      for (int lane = 0; lane < LANES; lane++) begin
        stage2_pending[lane] <= 1'b0;
        if (advance && dut.issue[lane] && stage1_valid[lane]) begin
          local_result = dut.h264_code[LOCAL_BITS*lane +: LOCAL_BITS];
          entry               = '0;
          entry.table_id      = dut.h264_table[5*lane +: 5];
          entry.symbol        = dut.h264_symbol[7*lane +: 7];
          entry.requested     = dut.u_vlc_tables.shared_request[lane];
          entry.local_length  = 8'(local_result[LOCAL_BITS-1:H264_LOCAL_CODE_BITS]);
          entry.local_code    = 16'(local_result[H264_LOCAL_CODE_BITS-1:0]);
          pending[lane]       = entry;
          stage2_pending[lane] <= 1'b1;
        end
      end

      // Pairs
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(pair_valid[lane])) begin
          $display("LOOKUP FAIL: lane %0d pair_valid unknown at cycle %0d", lane, cycles);
          failures++;
        end else if (advance && pair_valid[lane]) begin
          data   = pair_data[45*lane +: 45];
          length = pair_length[6*lane +: 6];
          if ((^{data, length, pair_error[lane]}) === 1'bx) begin
            $display("LOOKUP FAIL: lane %0d pair unknown at cycle %0d", lane, cycles);
            failures++;
          end else if (ring_head[lane] == ring_tail[lane]) begin
            $display("LOOKUP FAIL: lane %0d pair without an issued record at cycle %0d", lane, cycles);
            failures++;
          end else begin
            entry = issued[lane*RING + ring_head[lane] % RING];
            ring_head[lane]++;
            $display("ENTRY %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", lane, entry.table_id,
                     entry.symbol, entry.requested, entry.local_length, entry.local_code,
                     entry.shared_length, entry.shared_code, length, data,
                     pair_error[lane]);
            entries_seen++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reset, end and time-out
  // ==========================================================================

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      ring_head[lane] = 0;
      ring_tail[lane] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    wait (beats_sent == ENTRIES || cycles > TIMEOUT_CYCLES);
    repeat (8) @(posedge clk);

    if (cycles > TIMEOUT_CYCLES) begin
      $display("LOOKUP FAIL: time-out after %0d cycles, %0d beats sent", cycles, beats_sent);
    end else if (busy || failures != 0) begin
      $display("LOOKUP FAIL: %0d failures, busy %0b", failures, busy);
    end else begin
      $display("LOOKUP DONE %0d entries in %0d cycles", entries_seen, cycles);
    end
    $finish(0);
  end

endmodule
