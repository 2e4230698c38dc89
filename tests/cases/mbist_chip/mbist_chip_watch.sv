// ============================================================================
// mbist_chip_watch.sv  TAP observer that prints every MBIST register scan
// ============================================================================

`timescale 1ns/1ps

module mbist_chip_watch;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [23:0] dr_in;
  logic [23:0] dr_out;
  int          in_count;
  int          out_count;

  // IEEE 1149.1 state machine, shadowing the chip's TAP
  always @(posedge ec_tb.tck or negedge ec_tb.trst_n) begin
    if (!ec_tb.trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: state <= ec_tb.tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state <= ec_tb.tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        state <= ec_tb.tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       state <= ec_tb.tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state <= ec_tb.tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state <= ec_tb.tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state <= ec_tb.tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state <= ec_tb.tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state <= ec_tb.tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        state <= ec_tb.tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state <= ec_tb.tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state <= ec_tb.tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state <= ec_tb.tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state <= ec_tb.tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state <= ec_tb.tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:        state <= ec_tb.tms ? SELECT_DR : RUN_TEST_IDLE;
        default:          state <= TEST_LOGIC_RESET;
      endcase

      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        SHIFT_IR:         ir_shift <= {ec_tb.tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        CAPTURE_DR:       in_count <= 0;
        SHIFT_DR: begin
          dr_in <= {ec_tb.tdi, dr_in[23:1]};
          in_count <= in_count + 1;
        end
        UPDATE_DR:        report_scan();
        default:          ;
      endcase
    end
  end

  // TDO is sampled on the falling edge, as the host does.
  always @(negedge ec_tb.tck) begin
    if (state == CAPTURE_DR)
      out_count = 0;
    if (state == SHIFT_DR) begin
      if (out_count < 24)
        dr_out[out_count] = ec_tb.tdo;
      out_count = out_count + 1;
    end
  end

  // Only whole 24-bit scans are reported, so scans of other lengths pass unseen.
  task automatic report_scan();
    if (in_count != 24 || out_count != 24)
      return;
    if (instruction == IR_MBIST_CTRL)
      $display("WATCH ctrl cycle %0d start %b select %h", ec_tb.cycle, dr_in[23], dr_in[22:0]);
    else if (instruction == IR_MBIST_STATUS)
      $display("WATCH status cycle %0d done %b fail %h", ec_tb.cycle, dr_out[23], dr_out[22:0]);
  endtask

endmodule
