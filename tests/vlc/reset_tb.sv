// ============================================================================
// reset_tb.sv  Core resets on records waiting for the shared table
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam int LANES         = 3;
  localparam int PAIR_BITS     = 45;
  localparam int MAX_BEATS     = 16384;
  localparam int MAX_RESETS    = 1024;
  localparam int SEARCH_CYCLES = 64;
  localparam int SHOWN_FAULTS  = 20;
  localparam int STOP_FAULTS   = 1000;

  localparam int MODE_WAIT        = 0;
  localparam int MODE_SECOND_WAIT = 1;
  localparam int MODE_FROZEN_WAIT = 2;
  localparam int MODE_ISSUE       = 3;
  localparam int MODE_RESULT      = 4;
  localparam int MODES            = 5;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic                    rst = 1'b1;
  logic                    rec_valid = 1'b0;
  logic [LANES-1:0]        rec_lane_valid = '0;
  logic [LANES*41-1:0]     rec_data = '0;
  logic [2:0]              rec_cmd = 3'd0;
  logic                    rec_ready;
  logic                    advance = 1'b1;
  logic [LANES-1:0]        pair_valid;
  logic [LANES*PAIR_BITS-1:0] pair_data;
  logic [LANES*6-1:0]      pair_length;
  logic [LANES-1:0]        pair_error;
  logic [2:0]              cmd;
  logic                    busy;

  vlc_unit #(
    .VLC_ENGINES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .rec_valid      (rec_valid),
    .rec_lane_valid (rec_lane_valid),
    .rec_data       (rec_data),
    .rec_cmd        (rec_cmd),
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
  // Cases
  // ==========================================================================

  // beats.hex: {gap, shared requests, command, lane mask, three records}
  // pairs.hex: {valid, error, length, data} of each lane, 64 bits a lane
  // resets.hex: {beat at which to arm, mode, reset length in cycles}
  logic [135:0] beat_words  [MAX_BEATS];
  logic [191:0] pair_words  [MAX_BEATS];
  logic [23:0]  reset_words [MAX_RESETS];
  logic [31:0]  counts      [4];

  int beat_count;
  int reset_count;
  int back_to_back_beats;
  int pressure_beats;

  function automatic int beat_gap(int index);
    beat_gap = beat_words[index][135:132];
  endfunction

  function automatic int beat_stall(int index);
    int requests;
    requests   = beat_words[index][130:129];
    beat_stall = requests > 1 ? requests - 1 : 0;
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      MODE_WAIT:        mode_name = "wait";
      MODE_SECOND_WAIT: mode_name = "second_wait";
      MODE_FROZEN_WAIT: mode_name = "frozen_wait";
      MODE_ISSUE:       mode_name = "issue";
      default:          mode_name = "result";
    endcase
  endfunction

  // ==========================================================================
  // Faults
  // ==========================================================================

  int faults = 0;
  int cycles = 0;

  task automatic fault(input string text);
    if (faults < SHOWN_FAULTS) begin
      $display("FAULT cycle %0d: %s", cycles, text);
    end
    faults++;
  endtask

  // ==========================================================================
  // State
  // ==========================================================================

  // Driver
  int   next_beat = 0;
  logic offering = 1'b0;
  int   gap_left = 0;
  int   reset_left = 0;
  int   reset_index = 0;
  logic armed = 1'b0;
  int   armed_mode = 0;
  int   search = 0;
  int   step = 0;
  int   freeze_left = 0;
  int   beats_dropped = 0;

  // Edge just past, read by the driver at the falling edge
  logic powered = 1'b0;
  logic in_reset = 1'b1;
  logic accepted_edge = 1'b0;
  logic last_stall = 1'b0;

  int offered_index = -1;
  int reset_mode = 0;
  int current_beat = -1;
  int stall_count = 0;
  int item_queue [$];

  // Figures
  int beats_accepted = 0;
  int records_compared = 0;
  int slots_compared = 0;
  int records_lost = 0;
  int waiting_cleared = 0;
  int resets_done [MODES];
  int first_accept_cycle = 0;
  int back_to_back_cycles = 0;
  int back_to_back_stalls = 0;

  // ==========================================================================
  // Record order
  // ==========================================================================

  // A beat whose records wait leaves the engines in two or three slots, so
  // the slots are checked against the records in order, each in its lane.
  localparam int COMMAND_ITEM = 3;

  function automatic int item(int index, int lane);
    item = 4 * index + lane;
  endfunction

  task automatic push_items(input int index);
    logic [135:0] word;
    word = beat_words[index];
    if (word[128:126] != 3'd0) begin
      item_queue.push_back(item(index, COMMAND_ITEM));
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (word[123 + lane]) begin
          item_queue.push_back(item(index, lane));
        end
      end
    end
  endtask

  task automatic compare_record(input int lane);
    int                    next_item;
    int                    index;
    logic [63:0]           lane_word;
    logic [PAIR_BITS-1:0]  data;
    logic [5:0]            length;

    data   = pair_data[PAIR_BITS*lane +: PAIR_BITS];
    length = pair_length[6*lane +: 6];
    if (item_queue.size() == 0) begin
      fault($sformatf("lane %0d: pair with no record accepted, length %0d data %h", lane, length, data));
      return;
    end
    next_item = item_queue.pop_front();
    index     = next_item / 4;
    if (next_item % 4 != lane) begin
      fault($sformatf("lane %0d: pair where beat %0d expects lane %0d", lane, index, next_item % 4));
      return;
    end
    lane_word = pair_words[index][64*lane +: 64];
    records_compared++;
    if (length !== lane_word[50:45] || data !== lane_word[44:0] || pair_error[lane] !== lane_word[51]) begin
      fault($sformatf("beat %0d lane %0d: length %0d data %h error %b, model length %0d data %h error %b",
                      index, lane, length, data, pair_error[lane], lane_word[50:45], lane_word[44:0],
                      lane_word[51]));
    end
  endtask

  task automatic compare_slot;
    int next_item;

    slots_compared++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pair_valid[lane]) begin
        compare_record(lane);
      end else if (pair_length[6*lane +: 6] !== 6'd0 || pair_data[PAIR_BITS*lane +: PAIR_BITS] !== '0) begin
        // bit_cat joins the lanes without masking them
        fault($sformatf("lane %0d: idle lane with length %0d data %h", lane, pair_length[6*lane +: 6],
                        pair_data[PAIR_BITS*lane +: PAIR_BITS]));
      end
    end
    if (cmd != 3'd0) begin
      next_item = item_queue.size() != 0 ? item_queue.pop_front() : -1;
      if (next_item < 0 || next_item % 4 != COMMAND_ITEM) begin
        fault($sformatf("command %0d where the next item is %0d", cmd, next_item));
      end else if (cmd !== beat_words[next_item / 4][128:126]) begin
        fault($sformatf("beat %0d: command %0d, expected %0d", next_item / 4, cmd,
                        beat_words[next_item / 4][128:126]));
      end
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  task automatic first_reset_edge;
    int waiting;
    waiting = $countones(dut.u_vlc_tables.conflict);
    resets_done[reset_mode]++;
    waiting_cleared += waiting;
    case (reset_mode)
      MODE_WAIT, MODE_SECOND_WAIT, MODE_FROZEN_WAIT: begin
        if (waiting == 0) begin
          fault($sformatf("reset in mode %s found no waiting record", mode_name(reset_mode)));
        end
      end
      MODE_ISSUE: begin
        if (dut.u_vlc_tables.shared_grant == '0) begin
          fault("reset in mode issue found no granted record");
        end
      end
      default: begin
        if (dut.u_vlc_tables.shared_owner == '0) begin
          fault("reset in mode result found no shared result in stage 2");
        end
      end
    endcase
    while (item_queue.size() != 0) begin
      if (item_queue.pop_front() % 4 != COMMAND_ITEM) begin
        records_lost++;
      end
    end
    current_beat = -1;
  endtask

  always @(posedge clk) begin
    accepted_edge = 1'b0;

    if (powered) begin
      cycles++;
      if ((^{rec_ready, pair_valid, pair_data, pair_length, pair_error, cmd, busy}) === 1'bx) begin
        fault($sformatf("unknown output: rec_ready %b pair_valid %b pair_length %h pair_error %b cmd %b busy %b",
                        rec_ready, pair_valid, pair_length, pair_error, cmd, busy));
      end
    end

    if (rst) begin
      if (powered && !in_reset) begin
        first_reset_edge();
      end
      in_reset = 1'b1;
    end else begin

      // First cycle after a reset
      if (in_reset && powered) begin
        if (rec_ready !== 1'b1 || pair_valid !== '0 || cmd !== 3'd0 || busy !== 1'b0) begin
          fault($sformatf("first cycle after reset: rec_ready %b pair_valid %b cmd %0d busy %b",
                          rec_ready, pair_valid, cmd, busy));
        end
        if (rec_valid !== 1'b1 && next_beat < beat_count) begin
          fault("no beat offered in the first cycle after reset");
        end
      end
      in_reset = 1'b0;
      powered  = 1'b1;

      // Stall of the beat in stage 1
      if (advance) begin
        last_stall = !rec_ready;
        if (!rec_ready) begin
          if (current_beat < 0) begin
            fault("stall with no beat in stage 1");
          end
          stall_count++;
        end
      end

      // Slot leaving the engines
      if (advance && (pair_valid != '0 || cmd != 3'd0)) begin
        compare_slot();
      end

      // Beat taken
      if (rec_valid && rec_ready) begin
        accepted_edge = 1'b1;
        if (current_beat >= 0 && stall_count != beat_stall(current_beat)) begin
          fault($sformatf("beat %0d stalled %0d cycles, expected %0d", current_beat, stall_count,
                          beat_stall(current_beat)));
        end
        current_beat = offered_index;
        stall_count  = 0;
        beats_accepted++;
        push_items(offered_index);
        if (offered_index == 0) begin
          first_accept_cycle = cycles;
        end
        if (offered_index == back_to_back_beats - 1) begin
          back_to_back_cycles = cycles - first_accept_cycle + 1;
        end
        if (offered_index < back_to_back_beats - 1) begin
          back_to_back_stalls += beat_stall(offered_index);
        end
      end
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  task automatic offer(input int index);
    logic [135:0] word;
    word           = beat_words[index];
    offering       = 1'b1;
    offered_index  = index;
    rec_valid      = 1'b1;
    rec_data       = word[122:0];
    rec_lane_valid = word[125:123];
    rec_cmd        = word[128:126];
  endtask

  task automatic withdraw;
    offering       = 1'b0;
    rec_valid      = 1'b0;
    rec_lane_valid = '0;
    rec_cmd        = 3'd0;
  endtask

  task automatic next;
    next_beat++;
    gap_left = next_beat < beat_count ? beat_gap(next_beat) : 0;
    withdraw();
  endtask

  task automatic start_reset;
    rst         = 1'b1;
    reset_left  = reset_words[reset_index][3:0];
    reset_mode  = armed_mode;
    armed       = 1'b0;
    reset_index++;
  endtask

  function automatic logic random_advance;
    if (next_beat < back_to_back_beats) begin
      random_advance = 1'b1;
    end else if (next_beat < back_to_back_beats + pressure_beats) begin
      random_advance = $urandom_range(3, 0) != 0;
    end else begin
      random_advance = $urandom_range(7, 0) != 0;
    end
  endfunction

  task automatic drive;
    logic stall_now;

    // Reset in progress
    if (rst) begin
      reset_left--;
      if (offering) begin
        beats_dropped++;
        next();
      end
      if (reset_left > 0) begin
        advance = $urandom_range(1, 0);
        return;
      end
      rst       = 1'b0;
      advance   = 1'b1;
      gap_left  = 0;
      if (next_beat < beat_count) begin
        offer(next_beat);
      end
      return;
    end

    if (accepted_edge) begin
      next();
    end

    // Beat on offer
    if (!offering && next_beat < beat_count) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        offer(next_beat);
      end
    end

    // Arm the next reset
    if (!armed && reset_index < reset_count && next_beat >= reset_words[reset_index][23:8]) begin
      armed      = 1'b1;
      armed_mode = reset_words[reset_index][7:4];
      search     = 0;
      step       = 0;
    end

    advance = armed ? 1'b1 : random_advance();
    if (!armed) begin
      return;
    end

    // Reset search; rec_ready settles from the new advance first
    #0.05;
    stall_now = advance && !rec_ready;
    search++;
    case (armed_mode)
      MODE_WAIT: begin
        if (stall_now) begin
          start_reset();
        end
      end
      MODE_SECOND_WAIT: begin
        if (stall_now && last_stall) begin
          start_reset();
        end
      end
      MODE_FROZEN_WAIT: begin
        if (step == 0 && stall_now) begin
          step        = 1;
          freeze_left = $urandom_range(3, 1);
        end
        if (step == 1) begin
          advance = 1'b0;
          if (freeze_left == 0) begin
            start_reset();
          end
          freeze_left--;
        end
      end
      MODE_ISSUE: begin
        if (step == 0 && stall_now) begin
          step = 1;
        end else if (step == 1 && !stall_now) begin
          start_reset();
        end
      end
      default: begin
        if (step == 2) begin
          start_reset();
        end else if (step == 0 && stall_now) begin
          step = 1;
        end else if (step == 1 && !stall_now) begin
          step = 2;
        end
      end
    endcase
    if (armed && search > SEARCH_CYCLES) begin
      fault($sformatf("reset %0d in mode %s found no waiting record in %0d cycles", reset_index,
                      mode_name(armed_mode), SEARCH_CYCLES));
      armed = 1'b0;
      reset_index++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string cases;
    int    limit;

    if (!$value$plusargs("cases=%s", cases)) begin
      $display("VLC RESET FAIL: no +cases=FOLDER");
      $finish(0);
    end
    $readmemh({cases, "/counts.hex"}, counts);
    beat_count         = counts[0];
    reset_count        = counts[1];
    back_to_back_beats = counts[2];
    pressure_beats     = counts[3];
    if ($isunknown(counts[0]) || beat_count == 0 || beat_count > MAX_BEATS || reset_count == 0
        || reset_count > MAX_RESETS) begin
      $display("VLC RESET FAIL: no cases in %s", cases);
      $finish(0);
    end
    $readmemh({cases, "/beats.hex"}, beat_words, 0, beat_count - 1);
    $readmemh({cases, "/pairs.hex"}, pair_words, 0, beat_count - 1);
    $readmemh({cases, "/resets.hex"}, reset_words, 0, reset_count - 1);
    for (int mode = 0; mode < MODES; mode++) begin
      resets_done[mode] = 0;
    end
    limit = 20 * beat_count;

    // Power-up reset with the pipeline advancing, so that every data register is loaded
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst      = 1'b0;
    gap_left = beat_gap(0);
    offer(0);

    fork
      forever begin
        @(negedge clk);
        drive();
      end
    join_none

    while (!(next_beat == beat_count && !rst && item_queue.size() == 0 && !busy) && cycles <= limit
           && faults < STOP_FAULTS) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    if (cycles > limit) begin
      fault($sformatf("time-out, %0d of %0d beats offered", next_beat, beat_count));
    end else if (current_beat >= 0 && stall_count != beat_stall(current_beat)) begin
      fault($sformatf("beat %0d stalled %0d cycles, expected %0d", current_beat, stall_count,
                      beat_stall(current_beat)));
    end
    if (reset_index != reset_count) begin
      fault($sformatf("%0d of %0d resets made", reset_index, reset_count));
    end
    if (back_to_back_cycles != back_to_back_beats + back_to_back_stalls) begin
      fault($sformatf("back-to-back beats took %0d cycles, expected %0d", back_to_back_cycles,
                      back_to_back_beats + back_to_back_stalls));
    end

    $display("beats: %0d offered, %0d accepted, %0d dropped at resets", beat_count, beats_accepted,
             beats_dropped);
    $display("records: %0d compared with the model in %0d slots, %0d lost in the pipeline at resets",
             records_compared, slots_compared, records_lost);
    $display("back-to-back: %0d beats in %0d cycles, expected %0d with %0d stall cycles",
             back_to_back_beats, back_to_back_cycles, back_to_back_beats + back_to_back_stalls,
             back_to_back_stalls);
    $display("resets: %0d (wait %0d, second_wait %0d, frozen_wait %0d, issue %0d, result %0d), %0d waiting records cleared",
             reset_index, resets_done[MODE_WAIT], resets_done[MODE_SECOND_WAIT],
             resets_done[MODE_FROZEN_WAIT], resets_done[MODE_ISSUE], resets_done[MODE_RESULT],
             waiting_cleared);
    $display("cycles: %0d", cycles);
    if (faults == 0) begin
      $display("VLC RESET PASS");
    end else begin
      $display("VLC RESET FAIL: %0d faults", faults);
    end
    $finish(0);
  end

endmodule
