// ============================================================================
// mbist_engine.sv  Partition MBIST on its five SRAMs
// ============================================================================

module mbist_engine (
  input  logic        clk,
  input  logic        rst,

  input  logic        bist_start,
  input  logic [4:0]  bist_sel,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  output logic        bist_active,
  output logic        bist_expect,

  // coefficient buffer
  output logic        cb_bist_en,
  output logic        cb_bist_ce,
  output logic        cb_bist_we,
  output logic [7:0]  cb_bist_addr,
  output logic [63:0] cb_bist_wdata,
  input  logic        cb_bist_mismatch,

  // header FIFO
  output logic        hf_bist_en,
  output logic        hf_bist_ce,
  output logic        hf_bist_we,
  output logic [7:0]  hf_bist_addr,
  output logic [63:0] hf_bist_wdata,
  input  logic        hf_bist_mismatch,

  // neighbour row
  output logic        nr_bist_en,
  output logic        nr_bist_ce,
  output logic        nr_bist_we,
  output logic [7:0]  nr_bist_addr,
  output logic [63:0] nr_bist_wdata,
  input  logic        nr_bist_mismatch,

  // output FIFO
  output logic        of_bist_en,
  output logic        of_bist_ce,
  output logic        of_bist_we,
  output logic [7:0]  of_bist_addr,
  output logic [63:0] of_bist_wdata,
  input  logic        of_bist_mismatch,

  // context store
  output logic        cs_bist_en,
  output logic        cs_bist_ren,
  output logic [6:0]  cs_bist_raddr,
  output logic        cs_bist_wen,
  output logic [6:0]  cs_bist_waddr,
  output logic [63:0] cs_bist_wdata,
  input  logic        cs_bist_mismatch
);

  // ==========================================================================
  // Start and completion
  // ==========================================================================

  logic       start_level;
  logic       start_seen;
  logic       start_rise;
  logic       accept;
  logic [4:0] enable;
  logic       march_busy;

  // The edge register follows the level in reset too, so no reset starts a run.
  always_ff @(posedge clk) begin
    start_level <= bist_start;
    start_seen  <= start_level;
  end

  assign start_rise = start_level && !start_seen;
  assign accept     = !rst && start_rise && !bist_active;

  // Done stays high until the start level falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      bist_done   <= 1'b0;
      enable      <= '0;
    end else if (accept) begin
      bist_active <= (bist_sel != 5'd0);
      bist_done   <= (bist_sel == 5'd0);
      enable      <= bist_sel;
    end else if (bist_active && !march_busy) begin
      bist_active <= 1'b0;
      bist_done   <= start_level;
      enable      <= '0;
    end else if (!start_level) begin
      bist_done <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       op_ce;
  logic       op_we;
  logic [7:0] op_addr;
  logic       op_data;
  logic       check;

  mbist_march u_march (
    .clk         (clk),
    .rst         (rst),
    .start       (accept && bist_sel != 5'd0),
    .busy        (march_busy),
    .op_ce       (op_ce),
    .op_we       (op_we),
    .op_addr     (op_addr),
    .op_data     (op_data),
    .check       (check),
    .expect_data (bist_expect)
  );

  // ==========================================================================
  // Single-port SRAMs
  // ==========================================================================

  assign cb_bist_en    = enable[0];
  assign cb_bist_ce    = op_ce;
  assign cb_bist_we    = op_we;
  assign cb_bist_addr  = op_addr;
  assign cb_bist_wdata = {64{op_data}};

  assign hf_bist_en    = enable[1];
  assign hf_bist_ce    = op_ce;
  assign hf_bist_we    = op_we;
  assign hf_bist_addr  = op_addr;
  assign hf_bist_wdata = {64{op_data}};

  assign nr_bist_en    = enable[2];
  assign nr_bist_ce    = op_ce;
  assign nr_bist_we    = op_we;
  assign nr_bist_addr  = op_addr;
  assign nr_bist_wdata = {64{op_data}};

  assign of_bist_en    = enable[3];
  assign of_bist_ce    = op_ce;
  assign of_bist_we    = op_we;
  assign of_bist_addr  = op_addr;
  assign of_bist_wdata = {64{op_data}};

  // ==========================================================================
  // Context store
  // ==========================================================================

  // The 128-word store takes part only in the lower half of each address
  // sweep, which keeps the March C- order on its own addresses.
  assign cs_bist_en    = enable[4];
  assign cs_bist_ren   = op_ce && !op_we && !op_addr[7];
  assign cs_bist_raddr = op_addr[6:0];
  assign cs_bist_wen   = op_ce && op_we && !op_addr[7];
  assign cs_bist_waddr = op_addr[6:0];
  assign cs_bist_wdata = {64{op_data}};

  logic store_read_stage;
  logic store_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_read_stage <= 1'b0;
      store_check      <= 1'b0;
    end else begin
      store_read_stage <= cs_bist_ren;
      store_check      <= store_read_stage;
    end
  end

  // ==========================================================================
  // Fail flags
  // ==========================================================================

  // Each wrapper registers its own compare against bist_expect, so a
  // mismatch arrives with the check of its read.
  logic [4:0] mismatch;
  logic [4:0] checked;

  assign mismatch = {cs_bist_mismatch, of_bist_mismatch, nr_bist_mismatch, hf_bist_mismatch, cb_bist_mismatch};
  assign checked  = {store_check, {4{check}}} & enable;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | (checked & mismatch);
    end
  end

endmodule
