// ============================================================================
// ctx_init.sv  CABAC context initialization from the init table
// ============================================================================

module ctx_init (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   ctx_req,
  input  logic [23:0]  ctx_qp,
  input  logic [7:0]   ctx_type,
  output logic [3:0]   ctx_done,
  output logic [3:0]   ctx_wr_valid,
  output logic [6:0]   ctx_wr_addr,
  output logic [63:0]  ctx_wr_data,

  input  logic         win_req,
  input  logic         win_we,
  input  logic [7:0]   win_addr,
  input  logic [255:0] win_wdata,
  output logic         win_ack,
  output logic         win_busy,
  output logic [255:0] win_rdata,

  input  logic         bist_active,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic [3:0]  req_q;
  logic [23:0] qp_q;
  logic [7:0]  type_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= '0;
    end else begin
      req_q <= ctx_req;
    end
  end

  always_ff @(posedge clk) begin
    qp_q   <= ctx_qp;
    type_q <= ctx_type;
  end

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  // Requester 4 is the register-port window.
  localparam logic [2:0] WINDOW = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    DRAIN,
    WIN_ISSUE,
    WIN_WAIT,
    WIN_ACK
  } state_t;

  state_t      state;
  logic [4:0]  pending;
  logic [2:0]  last_grant;
  logic [2:0]  grant;
  logic        grant_valid;

  assign pending = {win_req, req_q & ~ctx_done};

  // The nearest requester after the last grant wins.
  logic [9:0] pending_twice;
  logic [3:0] rotated;
  logic [2:0] first_offset;
  logic [3:0] grant_sum;

  assign pending_twice = {pending, pending};
  assign rotated       = pending_twice[{1'b0, last_grant} + 4'd1 +: 4];
  assign first_offset  = rotated[0] ? 3'd0 :
                         rotated[1] ? 3'd1 :
                         rotated[2] ? 3'd2 :
                         rotated[3] ? 3'd3 :
                                      3'd4;
  assign grant_sum     = {1'b0, last_grant} + 4'd1 + {1'b0, first_offset};
  assign grant         = (grant_sum >= 4'd5) ? 3'(grant_sum - 4'd5) : grant_sum[2:0];
  assign grant_valid   = |pending;

  logic start;
  logic start_window;

  assign start        = (state == IDLE) && grant_valid && !bist_active;
  assign start_window = start && (grant == WINDOW);

  // ==========================================================================
  // Service control
  // ==========================================================================

  logic [1:0] service_part;
  logic [5:0] service_qp;
  logic [1:0] service_type;
  logic [6:0] issue_count;
  logic       last_write;
  logic [5:0] grant_qp;

  assign grant_qp   = qp_q[6*grant[1:0] +: 6];
  assign last_write = (|ctx_wr_valid) && (ctx_wr_addr == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      last_grant  <= WINDOW;
      issue_count <= '0;
      win_ack     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            last_grant  <= grant;
            issue_count <= 7'd1;
            if (start_window) begin
              state <= WIN_ISSUE;
            end else begin
              state <= INIT;
            end
          end
        end

        INIT: begin
          issue_count <= issue_count + 7'd1;
          if (issue_count == 7'd127) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (last_write) begin
            state <= IDLE;
          end
        end

        WIN_ISSUE: begin
          state <= WIN_WAIT;
        end

        WIN_WAIT: begin
          win_ack <= 1'b1;
          state   <= WIN_ACK;
        end

        // The table stays idle until the request falls, so the macro output
        // holds the read word for the register port.
        WIN_ACK: begin
          if (!win_req) begin
            win_ack <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The window handshake is busy from the rise of the request to the fall of
  // the acknowledge. The request rises before any window access can start and
  // falls only after the register port has taken the read word.
  assign win_busy = win_req || win_ack;

  always_ff @(posedge clk) begin
    if (start && !start_window) begin
      service_part <= grant[1:0];
      service_type <= type_q[2*grant[1:0] +: 2];
      service_qp   <= (grant_qp > 6'd51) ? 6'd51 : grant_qp;
    end
  end

  // ==========================================================================
  // Init table access
  // ==========================================================================

  logic       table_ce;
  logic       table_we;
  logic [7:0] table_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= start || (state == INIT && !issue_count[0]);
      table_we <= start_window && win_we;
    end
  end

  always_ff @(posedge clk) begin
    if (start_window) begin
      table_addr <= win_addr;
    end else if (start) begin
      table_addr <= {type_q[2*grant[1:0] +: 2], 6'd0};
    end else if (state == INIT) begin
      table_addr <= {service_type, issue_count[6:1]};
    end
  end

  logic [255:0] table_rdata;

  // The window write data is the register port's staging word, held from
  // before the request rises until after the acknowledge, so it needs no
  // core-side register.
  sram_sp_256x256 u_sram (
    .clk        (clk),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (win_wdata),
    .rdata      (table_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

  assign win_rdata = table_rdata;

  // ==========================================================================
  // State computation pipeline
  // ==========================================================================

  // Tokens
  logic [4:0] token_valid;
  logic [1:0] token_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      token_valid[0]   <= (start && !start_window) || state == INIT;
      token_valid[4:1] <= token_valid[3:0];
    end
  end

  always_ff @(posedge clk) begin
    token_half[0] <= (state == INIT) && issue_count[0];
    token_half[1] <= token_half[0];
  end

  // Half word select, contexts 8h to 8h+7 of the word. The second half is
  // taken from the held macro output, one cycle after the first.
  logic [127:0] half_word;

  always_ff @(posedge clk) begin
    half_word <= token_half[1] ? table_rdata[255:128] : table_rdata[127:0];
  end

  // Eight contexts a cycle
  logic [63:0] state_bytes;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic signed [7:0]  slope;
    logic signed [10:0] product_low;
    logic signed [10:0] product_high;
    logic signed [7:0]  offset;
    logic signed [14:0] scaled_sum;
    logic signed [10:0] pre_state;
    logic        [6:0]  clipped;

    assign slope = half_word[16*lane+8 +: 8];

    // Partial products of the clipped QP, three bits each
    always_ff @(posedge clk) begin
      product_low  <= 11'(slope * $signed({1'b0, service_qp[2:0]}));
      product_high <= 11'(slope * $signed({1'b0, service_qp[5:3]}));
      offset       <= half_word[16*lane +: 8];
    end

    // n enters as 16n so that one shift floors the whole sum.
    assign scaled_sum = 15'(product_low) + 15'($signed({product_high, 3'b000})) + 15'($signed({offset, 4'b0000}));

    always_ff @(posedge clk) begin
      pre_state <= 11'(scaled_sum >>> 4);
    end

    // Clip to 1..126, then pStateIdx and valMPS
    assign clipped = (pre_state <= 11'sd0)   ? 7'd1 :
                     (pre_state > 11'sd126)  ? 7'd126 :
                                               pre_state[6:0];

    assign state_bytes[8*lane +: 8] = {1'b0, clipped[6], clipped[6] ? clipped[5:0] : ~clipped[5:0]};
  end

  // ==========================================================================
  // Context store writes and done
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_wr_valid <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        ctx_wr_valid[part] <= token_valid[4] && (service_part == 2'(part));
      end
    end
  end

  // The address starts one below word 0 and steps before each write.
  always_ff @(posedge clk) begin
    if (start && !start_window) begin
      ctx_wr_addr <= 7'd127;
    end else if (token_valid[4]) begin
      ctx_wr_addr <= ctx_wr_addr + 7'd1;
    end
    ctx_wr_data <= state_bytes;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_done <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (!req_q[part]) begin
          ctx_done[part] <= 1'b0;
        end else if (state == DRAIN && last_write && service_part == 2'(part)) begin
          ctx_done[part] <= 1'b1;
        end
      end
    end
  end

endmodule
