// ============================================================================
// out_fifo.sv  Output word FIFO with SRAM and cut-through queue
// ============================================================================

module out_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_bytes,
  input  logic        in_last,
  output logic        in_ready,

  output logic [63:0] bs_data,
  output logic [3:0]  bs_bytes,
  output logic        bs_last,
  output logic        bs_valid,
  input  logic        bs_ready,

  input  logic        upstream_busy,
  output logic        busy,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  // Four queue entries and the landing register cover the three-cycle read
  // latency, so reads stream at one word a cycle.
  localparam int QUEUE_DEPTH = 4;
  localparam int PLACES      = QUEUE_DEPTH + 1;
  localparam int END_DEPTH   = 4;

  // ==========================================================================
  // Output queue, entry 0 drives the port
  // ==========================================================================

  logic [63:0]            queue_data  [QUEUE_DEPTH];
  logic [3:0]             queue_bytes [QUEUE_DEPTH];
  logic                   queue_last  [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;

  assign bs_valid = queue_valid[0];
  assign bs_data  = queue_data[0];
  assign bs_bytes = queue_bytes[0];
  assign bs_last  = queue_last[0];

  // ==========================================================================
  // Read and write decisions
  // ==========================================================================

  logic [8:0]  stored;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        read_issued;
  logic        read_returning;
  logic        land_valid;
  logic [63:0] land_data;
  logic [3:0]  land_bytes;
  logic        land_last;
  logic [2:0]  end_count;
  logic [7:0]  end_address [END_DEPTH];
  logic [3:0]  end_bytes   [END_DEPTH];

  logic        read_now;
  logic        pop;
  logic        queue_room;
  logic        sram_clear;
  logic        take;
  logic        bypass;
  logic        write_now;
  logic        land_move;
  logic        append;
  logic [63:0] append_data;
  logic [3:0]  append_bytes;
  logic        append_last;
  logic        end_match;
  logic [8:0]  stored_next;
  logic [2:0]  end_count_next;
  logic        land_valid_next;
  logic [2:0]  committed_next;
  logic        read_next;

  assign pop        = bs_valid && bs_ready;
  assign queue_room = !queue_valid[QUEUE_DEPTH-1] || pop;
  assign sram_clear = stored == 9'd0 && !read_issued && !read_returning && !land_valid;
  assign take       = in_valid && in_ready;
  assign bypass     = take && sram_clear && queue_room;
  assign write_now  = take && !bypass;
  assign land_move  = land_valid && queue_room;
  assign append     = bypass || land_move;
  assign end_match  = end_count != 3'd0 && end_address[0] == read_address;

  assign append_data  = land_move ? land_data : in_data;
  assign append_bytes = land_move ? land_bytes : in_bytes;
  assign append_last  = land_move ? land_last : in_last;

  // ==========================================================================
  // Queue update
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0] after_pop;
  logic [QUEUE_DEPTH-1:0] append_here;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (entry + 1 < QUEUE_DEPTH) begin
        after_pop[entry] = pop ? queue_valid[entry+1] : queue_valid[entry];
      end else begin
        after_pop[entry] = pop ? 1'b0 : queue_valid[entry];
      end
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      append_here[entry] = append && !after_pop[entry] && (entry == 0 || after_pop[entry-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= after_pop | append_here;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (append_here[entry]) begin
        queue_data[entry]  <= append_data;
        queue_bytes[entry] <= append_bytes;
        queue_last[entry]  <= append_last;
      end else if (pop) begin
        queue_data[entry]  <= queue_data[entry+1];
        queue_bytes[entry] <= queue_bytes[entry+1];
        queue_last[entry]  <= queue_last[entry+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_here[QUEUE_DEPTH-1]) begin
      queue_data[QUEUE_DEPTH-1]  <= append_data;
      queue_bytes[QUEUE_DEPTH-1] <= append_bytes;
      queue_last[QUEUE_DEPTH-1]  <= append_last;
    end
  end

  // ==========================================================================
  // SRAM port and pointers
  // ==========================================================================

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce       <= 1'b0;
      sram_we       <= 1'b0;
      stored        <= 9'd0;
      write_address <= 8'd0;
      read_address  <= 8'd0;
    end else begin
      sram_ce       <= read_now || write_now;
      sram_we       <= write_now;
      stored        <= stored_next;
      write_address <= write_address + 8'(write_now);
      read_address  <= read_address + 8'(read_now);
    end
  end

  always_ff @(posedge clk) begin
    sram_addr  <= read_now ? read_address : write_address;
    sram_wdata <= in_data;
  end

  sram_sp_256x64 u_sram (
    .clk           (clk),
    .ce            (sram_ce),
    .we            (sram_we),
    .addr          (sram_addr),
    .wdata         (sram_wdata),
    .rdata         (sram_rdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // ==========================================================================
  // Read pipeline: address register, macro, landing register
  // ==========================================================================

  logic [3:0] issued_bytes;
  logic       issued_last;
  logic [3:0] returning_bytes;
  logic       returning_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued    <= 1'b0;
      read_returning <= 1'b0;
      land_valid     <= 1'b0;
    end else begin
      read_issued    <= read_now;
      read_returning <= read_issued;
      land_valid     <= land_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    issued_bytes    <= end_match ? end_bytes[0] : 4'd8;
    issued_last     <= end_match;
    returning_bytes <= issued_bytes;
    returning_last  <= issued_last;
    if (read_returning) begin
      land_data  <= sram_rdata;
      land_bytes <= returning_bytes;
      land_last  <= returning_last;
    end
  end

  // ==========================================================================
  // Slice ends held in the SRAM
  // ==========================================================================

  logic end_push;
  logic end_pop;

  assign end_push = write_now && in_last;
  assign end_pop  = read_now && end_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_count <= 3'd0;
    end else begin
      end_count <= end_count_next;
    end
  end

  logic [2:0] push_slot;

  assign push_slot = end_count - 3'(end_pop);

  for (genvar entry = 0; entry < END_DEPTH - 1; entry++) begin : g_end
    always_ff @(posedge clk) begin
      if (end_push && push_slot == 3'(entry)) begin
        end_address[entry] <= write_address;
        end_bytes[entry]   <= in_bytes;
      end else if (end_pop) begin
        end_address[entry] <= end_address[entry+1];
        end_bytes[entry]   <= end_bytes[entry+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_push && push_slot == 3'(END_DEPTH - 1)) begin
      end_address[END_DEPTH-1] <= write_address;
      end_bytes[END_DEPTH-1]   <= in_bytes;
    end
  end

  // ==========================================================================
  // Registered decisions for the next cycle
  // ==========================================================================

  // Every word in the queue or on its way there holds one of the five
  // places, and a read is issued only into a free place. The decisions are
  // made from next-state values and registered, so in_ready leaves a flop.
  assign stored_next     = stored + 9'(write_now) - 9'(read_now);
  assign end_count_next  = end_count + 3'(end_push) - 3'(end_pop);
  assign land_valid_next = read_returning || (land_valid && !land_move);

  always_comb begin
    committed_next = 3'(read_now) + 3'(read_issued) + 3'(land_valid_next);
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      committed_next = committed_next + 3'(after_pop[entry] || append_here[entry]);
    end
  end

  assign read_next = stored_next != 9'd0 && committed_next < 3'(PLACES);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_now <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      read_now <= read_next;
      in_ready <= !read_next && !stored_next[8] && end_count_next != 3'(END_DEPTH);
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= upstream_busy || queue_valid[0] || !sram_clear;
    end
  end

endmodule
