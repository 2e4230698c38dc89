// ============================================================================
// reg_core.sv  Core side of the register port crossings
// ============================================================================

module reg_core (
  input  logic       clk,
  input  logic       rst,

  // from the register port, cfg domain
  input  logic       win_req,
  input  logic [3:0] part_clear_cfg,

  // to the register port
  output logic       win_ack,
  output logic       win_busy,
  output logic       win_core_reset,

  // init-table window of the context init
  output logic       table_req,
  input  logic       table_ack,

  // partitions
  output logic [3:0] part_clear
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic request;

  sync_2ff #(.W(1)) u_request_sync (
    .clk (clk),
    .d   (win_req),
    .q   (request)
  );

  sync_2ff #(.W(4)) u_clear_sync (
    .clk (clk),
    .d   (part_clear_cfg),
    .q   (part_clear)
  );

  // ==========================================================================
  // Window handshake
  // ==========================================================================

  // Busy is set in reset and stays set until the core side is idle with the
  // request low. The register port starts no access while busy, so a stale
  // request taken up after a core reset is never mistaken for a new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_req      <= 1'b0;
      win_ack        <= 1'b0;
      win_busy       <= 1'b1;
      win_core_reset <= 1'b1;
    end else begin
      win_core_reset <= 1'b0;
      if (!table_req) begin
        win_busy <= request || table_ack;
        if (request && !table_ack) begin
          table_req <= 1'b1;
        end
      end else if (!win_ack) begin
        if (table_ack) begin
          win_ack <= 1'b1;
        end
      end else if (!request) begin
        table_req <= 1'b0;
        win_ack   <= 1'b0;
      end
    end
  end

endmodule
