// ============================================================================
// reg_port.sv  Register port, register file and init-table window
// ============================================================================

module reg_port (
  input  logic         clk,
  input  logic         rst,

  // host
  input  logic         reg_req,
  input  logic         reg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // status and control, core domain
  input  logic [3:0]   part_busy,
  input  logic [3:0]   part_error,
  input  logic         mbist_running,
  output logic [3:0]   part_clear,

  // init-table window to the core
  output logic         win_req,
  output logic         win_we,
  output logic [7:0]   win_addr,
  output logic [255:0] win_wdata,
  input  logic         win_ack,
  input  logic         win_busy,
  input  logic         win_core_reset,
  input  logic [255:0] win_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4543_0100;

  localparam logic [9:0]  ID        = 10'd0;
  localparam logic [9:0]  SCRATCH   = 10'd1;
  localparam logic [9:0]  STATUS    = 10'd2;
  localparam logic [9:0]  CONTROL   = 10'd3;
  localparam logic [9:0]  INIT_ADDR = 10'd4;
  localparam logic [9:0]  INIT_DATA = 10'd5;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic [8:0] status_sync;
  logic [2:0] window_sync;
  logic       core_ack;
  logic       core_busy;
  logic       core_in_reset;

  sync_2ff #(.W(9)) u_status_sync (
    .clk (clk),
    .d   ({mbist_running, part_error, part_busy}),
    .q   (status_sync)
  );

  sync_2ff #(.W(3)) u_window_sync (
    .clk (clk),
    .d   ({win_core_reset, win_busy, win_ack}),
    .q   (window_sync)
  );

  assign core_ack      = window_sync[0];
  assign core_busy     = window_sync[1];
  assign core_in_reset = window_sync[2];

  // ==========================================================================
  // Request decode
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    WINDOW,
    ACKED
  } state_t;

  state_t      state;
  logic [9:0]  offset;
  logic        init_data;
  logic        window_idle;
  logic        accept;
  logic        table_access;
  logic        start_window;
  logic        window_done;
  logic        advance;

  logic [31:0] scratch;
  logic [7:0]  init_word;
  logic [2:0]  init_lane;

  assign offset       = reg_addr[11:2];
  assign init_data    = (offset == INIT_DATA);
  assign window_idle  = !win_req && !core_ack && !core_busy;

  // INIT_DATA waits while the window is in use, so the staging word stays
  // fixed under an access that a cfg reset left in flight.
  assign accept       = !rst && state == IDLE && reg_req && (!init_data || window_idle);
  assign table_access = init_data && (reg_we ? (init_lane == 3'd7) : (init_lane == 3'd0));
  assign start_window = accept && table_access;
  assign window_done  = !rst && state == WINDOW && core_ack;
  assign advance      = (accept && init_data && !table_access) || window_done;

  // ==========================================================================
  // Handshake with the host
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (offset)
      ID:        read_value = ID_VALUE;
      SCRATCH:   read_value = scratch;
      STATUS:    read_value = {22'd0, status_sync[8], win_req || core_busy, status_sync[7:0]};
      CONTROL:   read_value = {28'd0, part_clear};
      INIT_ADDR: read_value = {21'd0, init_lane, init_word};
      INIT_DATA: read_value = win_wdata[32*init_lane +: 32];
      default:   read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_window) begin
            state <= WINDOW;
          end else if (accept) begin
            state     <= ACKED;
            reg_rdata <= read_value;
          end
        end

        WINDOW: begin
          if (core_ack) begin
            state     <= ACKED;
            reg_rdata <= win_rdata[31:0];
          end
        end

        default: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The reset is asserted asynchronously, so the acknowledge is gated with it
  // to fall at once rather than on the first edge in reset.
  assign reg_ack = (state == ACKED) && !rst;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch    <= 32'd0;
      part_clear <= 4'd0;
    end else if (accept && reg_we) begin
      if (offset == SCRATCH) begin
        scratch <= reg_wdata;
      end
      if (offset == CONTROL) begin
        part_clear <= reg_wdata[3:0];
      end
    end
  end

  // Lane and word count on together, so the word advances after lane 7.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_word <= 8'd0;
      init_lane <= 3'd0;
    end else if (accept && reg_we && offset == INIT_ADDR) begin
      init_word <= reg_wdata[7:0];
      init_lane <= reg_wdata[10:8];
    end else if (advance) begin
      {init_word, init_lane} <= {init_word, init_lane} + 11'd1;
    end
  end

  // ==========================================================================
  // Init-table window
  // ==========================================================================

  // The staging word is the window's write data. It has no reset, so an
  // access in flight keeps its data through a cfg reset.
  // One enable for each lane, so that no write uses a variable part select
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (accept && init_data && reg_we && init_lane == 3'(lane)) begin
        win_wdata[32*lane +: 32] <= reg_wdata;
      end else if (window_done && !win_we) begin
        win_wdata[32*lane +: 32] <= win_rdata[32*lane +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_window) begin
      win_we   <= reg_we;
      win_addr <= init_word;
    end
  end

  // A cfg reset alone keeps the request up until the core acknowledges it,
  // because a request dropped before the core has seen it could be taken up
  // after a new access has started. It clears when both domains are in reset.
  always_ff @(posedge clk) begin
    if (core_ack) begin
      win_req <= 1'b0;
    end else if (rst) begin
      if (core_in_reset) begin
        win_req <= 1'b0;
      end
    end else if (start_window) begin
      win_req <= 1'b1;
    end
  end

endmodule
