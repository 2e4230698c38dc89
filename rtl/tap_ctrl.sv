// ============================================================================
// tap_ctrl.sv  IEEE 1149.1 TAP with MBIST registers
// ============================================================================

module tap_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST_CTRL
  output logic        mbist_start,
  output logic [22:0] mbist_select,

  // MBIST status, core domain
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [22:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE    = 32'h1EC7_0001;

  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;

  // ==========================================================================
  // Controller
  // ==========================================================================

  // IEEE 1149.1 state codes
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // TRST* must act with TCK stopped, so every TAP register resets
  // asynchronously.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift;
  logic [3:0] ir_next;
  logic [3:0] instruction;

  always_comb begin
    ir_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_next = {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else begin
      ir_shift <= ir_next;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Every code without a register of its own selects BYPASS.
  logic select_idcode;
  logic select_control;
  logic select_status;

  assign select_idcode  = (instruction == IR_IDCODE);
  assign select_control = (instruction == IR_MBIST_CTRL);
  assign select_status  = (instruction == IR_MBIST_STATUS);

  // ==========================================================================
  // MBIST status
  // ==========================================================================

  // The status is kept here, so that a core reset after a run leaves the
  // result readable. It clears when a run starts and loads when it ends.
  logic [24:0] core_status;
  logic [24:0] last_status;
  logic        status_steady;
  logic        core_running;
  logic        core_done;
  logic [22:0] core_fail;
  logic [23:0] status;

  sync_2ff #(.W(25)) u_status_sync (
    .clk (tck),
    .d   ({mbist_running, mbist_done, mbist_fail}),
    .q   (core_status)
  );

  // The 25 bits cross one by one, so a word sampled while the core changes
  // them (a core reset clearing done and the fail flags) can mix old and new
  // bits. The crossing's delay is bound well below a TCK period, so two equal
  // samples in a row are one coherent word, and only such a word is loaded.
  always_ff @(posedge tck) begin
    last_status <= core_status;
  end

  assign status_steady = core_status == last_status;
  assign core_running  = core_status[24];
  assign core_done     = core_status[23];
  assign core_fail     = core_status[22:0];

  // The synchronizer has no reset, so after trst_n the status waits three TCK
  // edges for it and the last sample to carry the core's values
  logic [2:0] status_settle;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_settle <= 3'b000;
    end else begin
      status_settle <= {status_settle[1:0], 1'b1};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status <= '0;
    end else if (!status_settle[2]) begin
      status <= '0;
    end else if (core_running) begin
      status <= '0;
    end else if (core_done && status_steady) begin
      status <= {1'b1, core_fail};
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register. TDI enters at bit 31 for
  // IDCODE, bit 23 for MBIST_CTRL and MBIST_STATUS and bit 0 for BYPASS.
  logic [31:0] data_shift;
  logic [31:0] data_next;
  logic [23:0] control;

  always_comb begin
    data_next = data_shift;
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_next = IDCODE_VALUE;
      end else if (select_control) begin
        data_next = {8'd0, control};
      end else if (select_status) begin
        data_next = {8'd0, status};
      end else begin
        data_next = 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_next = {tdi, data_shift[31:1]};
      end else if (select_control || select_status) begin
        data_next = {8'd0, tdi, data_shift[23:1]};
      end else begin
        data_next = {31'd0, tdi};
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else begin
      data_shift <= data_next;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      control <= '0;
    end else if (state == UPDATE_DR && select_control) begin
      control <= data_shift[23:0];
    end
  end

  assign mbist_start  = control[23];
  assign mbist_select = control[22:0];

  // ==========================================================================
  // TDO
  // ==========================================================================

  // TDO is launched on the rising edge with the bit that the next rising edge
  // samples, because a falling-edge launch leaves no time in the port budget.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_next == SHIFT_DR) begin
      tdo <= data_next[0];
    end else if (state_next == SHIFT_IR) begin
      tdo <= ir_next[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
