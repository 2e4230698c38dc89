// ============================================================================
// merger.sv  Stream merger with emulation prevention and staging
// ============================================================================

module merger (
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] bs_data,
  input  logic [15:0]  bs_bytes,
  input  logic [3:0]   bs_last,
  input  logic [3:0]   bs_valid,
  output logic [3:0]   bs_ready,

  output logic [127:0] axis_tdata,
  output logic [15:0]  axis_tkeep,
  output logic         axis_tlast,
  output logic [1:0]   axis_tdest,
  output logic         axis_tvalid,
  input  logic         axis_tready,

  input  logic         bist_active,
  input  logic         bist0_en,
  input  logic         bist0_ce,
  input  logic         bist0_we,
  input  logic [7:0]   bist0_addr,
  input  logic [127:0] bist0_wdata,
  output logic [127:0] bist0_rdata,
  input  logic         bist1_en,
  input  logic         bist1_ce,
  input  logic         bist1_we,
  input  logic [7:0]   bist1_addr,
  input  logic [127:0] bist1_wdata,
  output logic [127:0] bist1_rdata
);

  // A service stops taking words while up to six words are not yet counted,
  // each of at most 12 bytes, so it never stages more than 64 beats.
  localparam logic [10:0] SERVICE_LIMIT = 11'd952;

  // ==========================================================================
  // Emulation prevention and packing functions
  // ==========================================================================

  // Insert flags and outgoing zero count of four bytes
  function automatic logic [5:0] prevent_half(
    input logic [1:0] zc_in,
    input logic [3:0] zero,
    input logic [3:0] low,
    input logic [3:0] active
  );
    logic [1:0] zc;
    logic [3:0] insert;
    zc     = zc_in;
    insert = '0;
    for (int i = 0; i < 4; i++) begin
      if (active[i]) begin
        if (zc == 2'd2 && low[i]) begin
          insert[i] = 1'b1;
          zc        = zero[i] ? 2'd1 : 2'd0;
        end else begin
          zc = zero[i] ? zc + 2'd1 : 2'd0;
        end
      end
    end
    return {zc, insert};
  endfunction

  // Stream order to lane order, 0x03 ahead of each flagged byte. Each lane
  // picks its byte by comparison, so that no write uses a variable index.
  function automatic logic [98:0] expand(
    input logic [63:0] stream,
    input logic [7:0]  insert
  );
    logic [95:0] lanes;
    logic [2:0]  inserted;
    logic [3:0]  place [8];
    logic [7:0]  lane_byte;
    inserted = '0;
    for (int i = 0; i < 8; i++) begin
      inserted = inserted + {2'b00, insert[i]};
      place[i] = 4'(i) + {1'b0, inserted};
    end
    for (int j = 0; j < 12; j++) begin
      lane_byte = 8'h00;
      for (int i = 0; i < 8; i++) begin
        if (place[i] == 4'(j)) begin
          lane_byte = stream[8*i +: 8];
        end
        if (insert[i] && place[i] == 4'(j + 1)) begin
          lane_byte = 8'h03;
        end
      end
      lanes[8*j +: 8] = lane_byte;
    end
    return {inserted, lanes};
  endfunction

  function automatic logic [15:0] lane_mask(input logic [4:0] count);
    logic [15:0] mask;
    for (int k = 0; k < 16; k++) begin
      mask[k] = (5'(k) < count);
    end
    return mask;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [3:0] count);
    logic [127:0] mask;
    for (int k = 0; k < 16; k++) begin
      mask[8*k +: 8] = {8{5'(k) < {1'b0, count}}};
    end
    return mask;
  endfunction

  // ==========================================================================
  // Service arbitration and partition handshake
  // ==========================================================================

  // Each buffer holds four services of up to 64 beats. New services go to
  // the fill buffer while the other one drains. Once every queued service
  // sits in the fill buffer, the buffers swap at the next service boundary.
  logic        fill_buffer;
  logic [2:0]  fill_slot;
  logic        swap_now;

  logic        service_active;
  logic [1:0]  service_part;
  logic [2:0]  service_region;
  logic [1:0]  last_part;
  logic [10:0] counted;
  logic        close_pending;

  logic [3:0]  services;
  logic [2:0]  service_head;
  logic [2:0]  service_tail;
  logic [2:0]  service_close;
  logic [2:0]  queued_region [8];
  logic [1:0]  queued_dest   [8];
  logic [6:0]  queued_beats  [8];
  logic [4:0]  queued_bytes  [8];
  logic        queued_last   [8];
  logic        head_buffer;

  logic transfer;
  logic keep_going;
  logic end_now;

  assign transfer   = |(bs_valid & bs_ready);
  assign keep_going = transfer && !(|(bs_last & bs_ready)) && counted <= SERVICE_LIMIT && !bist_active;
  assign end_now    = service_active && !keep_going;

  assign head_buffer = queued_region[service_head][2];
  assign swap_now    = !transfer && services != 4'd0 && head_buffer == fill_buffer;

  logic [7:0]  valid_twice;
  logic [2:0]  rotated;
  logic [1:0]  first_offset;
  logic [1:0]  grant;
  logic        start;

  assign valid_twice  = {bs_valid, bs_valid};
  assign rotated      = valid_twice[{1'b0, last_part} + 3'd1 +: 3];
  assign first_offset = rotated[0] ? 2'd0 :
                        rotated[1] ? 2'd1 :
                        rotated[2] ? 2'd2 :
                                     2'd3;
  assign grant        = last_part + 2'd1 + first_offset;
  // A cycle without a transfer ends any service, so a new one may start in
  // it. After a final word the start waits a cycle, which leaves the close
  // token its own pipeline slot.
  assign start        = !transfer && (|bs_valid) && !bist_active && (swap_now || fill_slot != 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      service_active <= 1'b0;
      bs_ready       <= '0;
      last_part      <= 2'd3;
      close_pending  <= 1'b0;
      fill_buffer    <= 1'b0;
      fill_slot      <= '0;
    end else begin
      close_pending <= end_now && transfer;
      if (swap_now) begin
        fill_buffer <= !fill_buffer;
        fill_slot   <= {2'b00, start};
      end else if (start) begin
        fill_slot <= fill_slot + 3'd1;
      end
      if (start) begin
        service_active <= 1'b1;
        bs_ready       <= 4'b0001 << grant;
        last_part      <= grant;
      end else if (end_now) begin
        service_active <= 1'b0;
        bs_ready       <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      service_part   <= grant;
      service_region <= swap_now ? {!fill_buffer, 2'd0} : {fill_buffer, fill_slot[1:0]};
    end
  end

  // ==========================================================================
  // Stage A: word capture
  // ==========================================================================

  // A close token follows the last word of every service in its own slot.
  logic        a_word;
  logic        a_close;
  logic [63:0] a_data;
  logic [3:0]  a_bytes;
  logic        a_last;
  logic [1:0]  a_part;
  logic [2:0]  a_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_word  <= 1'b0;
      a_close <= 1'b0;
    end else begin
      a_word  <= transfer;
      a_close <= (end_now && !transfer) || close_pending;
    end
  end

  always_ff @(posedge clk) begin
    a_data   <= bs_data[64*service_part +: 64];
    a_bytes  <= bs_bytes[4*service_part +: 4];
    a_last   <= bs_last[service_part];
    a_part   <= service_part;
    a_region <= service_region;
  end

  // ==========================================================================
  // Stage B: insertion flags for each incoming zero count
  // ==========================================================================

  logic [63:0] a_stream;
  logic [7:0]  a_zero;
  logic [7:0]  a_low;
  logic [7:0]  a_active;

  for (genvar i = 0; i < 8; i++) begin : g_byte
    assign a_active[i]        = (4'(i) < a_bytes);
    assign a_stream[8*i +: 8] = a_active[i] ? a_data[63-8*i -: 8] : 8'h00;
    assign a_zero[i]          = (a_stream[8*i +: 8] == 8'h00);
    assign a_low[i]           = (a_stream[8*i +: 8] <= 8'h03);
  end

  // Both halves for every zero count, then joined
  logic [17:0] first_half;
  logic [17:0] second_half;
  logic [29:0] a_variants;

  for (genvar zc = 0; zc < 3; zc++) begin : g_variant
    logic [5:0] joined;

    assign first_half[6*zc +: 6]  = prevent_half(2'(zc), a_zero[3:0], a_low[3:0], a_active[3:0]);
    assign second_half[6*zc +: 6] = prevent_half(2'(zc), a_zero[7:4], a_low[7:4], a_active[7:4]);
    assign joined = (first_half[6*zc+4 +: 2] == 2'd0) ? second_half[5:0] :
                    (first_half[6*zc+4 +: 2] == 2'd1) ? second_half[11:6] :
                                                        second_half[17:12];
    assign a_variants[10*zc +: 10] = {joined, first_half[6*zc +: 4]};
  end

  logic        b_word;
  logic        b_close;
  logic [63:0] b_stream;
  logic [3:0]  b_bytes;
  logic        b_last;
  logic [1:0]  b_part;
  logic [2:0]  b_region;
  logic [29:0] b_variants;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_word  <= 1'b0;
      b_close <= 1'b0;
    end else begin
      b_word  <= a_word;
      b_close <= a_close;
    end
  end

  always_ff @(posedge clk) begin
    b_stream   <= a_stream;
    b_bytes    <= a_bytes;
    b_last     <= a_last;
    b_part     <= a_part;
    b_region   <= a_region;
    b_variants <= a_variants;
  end

  // ==========================================================================
  // Stage C: zero count of the partition
  // ==========================================================================

  logic [7:0] zero_count;
  logic [1:0] b_zero_count;
  logic [9:0] b_selected;

  assign b_zero_count = zero_count[2*b_part +: 2];
  assign b_selected   = (b_zero_count == 2'd0) ? b_variants[9:0] :
                        (b_zero_count == 2'd1) ? b_variants[19:10] :
                                                 b_variants[29:20];

  for (genvar part = 0; part < 4; part++) begin : g_zero_count
    always_ff @(posedge clk) begin
      if (rst) begin
        zero_count[2*part +: 2] <= 2'd0;
      end else if (b_word && b_part == 2'(part)) begin
        zero_count[2*part +: 2] <= b_last ? 2'd0 : b_selected[9:8];
      end
    end
  end

  logic        c_word;
  logic        c_close;
  logic [63:0] c_stream;
  logic [3:0]  c_bytes;
  logic        c_last;
  logic [2:0]  c_region;
  logic [7:0]  c_insert;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_word  <= 1'b0;
      c_close <= 1'b0;
    end else begin
      c_word  <= b_word;
      c_close <= b_close;
    end
  end

  always_ff @(posedge clk) begin
    c_stream <= b_stream;
    c_bytes  <= b_bytes;
    c_last   <= b_last;
    c_region <= b_region;
    c_insert <= b_selected[7:0];
  end

  // ==========================================================================
  // Stage D: expansion to lanes
  // ==========================================================================

  logic [98:0] c_expanded;

  assign c_expanded = expand(c_stream, c_insert);

  logic        d_word;
  logic        d_close;
  logic [95:0] d_lanes;
  logic [3:0]  d_count;
  logic        d_last;
  logic [2:0]  d_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_word  <= 1'b0;
      d_close <= 1'b0;
    end else begin
      d_word  <= c_word;
      d_close <= c_close;
    end
  end

  always_ff @(posedge clk) begin
    d_lanes  <= c_expanded[95:0];
    d_count  <= c_bytes + {1'b0, c_expanded[98:96]};
    d_last   <= c_last;
    d_region <= c_region;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      counted <= '0;
    end else if (d_word && d_region == service_region) begin
      counted <= counted + {7'd0, d_count};
    end
  end

  // ==========================================================================
  // Stage E: beat packing into the fill buffer
  // ==========================================================================

  logic [127:0] pack;
  logic [3:0]   pack_count;
  logic [6:0]   beat_index;
  logic         slice_last;

  logic [127:0] pack_clean;
  logic [223:0] combined;
  logic [4:0]   total;

  assign pack_clean = pack & byte_mask(pack_count);
  assign combined   = {96'd0, pack_clean} | ({128'd0, d_lanes} << (8 * pack_count));
  assign total      = {1'b0, pack_count} + {1'b0, d_count};

  logic         write_beat;
  logic [127:0] write_data;
  logic         close_beat;

  assign close_beat = d_close && pack_count != 4'd0;
  assign write_beat = (d_word && total[4]) || close_beat;
  assign write_data = d_close ? pack_clean : combined[127:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= '0;
      beat_index <= '0;
      slice_last <= 1'b0;
    end else if (d_close) begin
      pack_count <= '0;
      beat_index <= '0;
      slice_last <= 1'b0;
    end else if (d_word) begin
      pack_count <= total[3:0];
      beat_index <= beat_index + {6'd0, total[4]};
      slice_last <= d_last;
    end
  end

  always_ff @(posedge clk) begin
    if (d_word) begin
      pack <= total[4] ? {32'd0, combined[223:128]} : combined[127:0];
    end
  end


  // ==========================================================================
  // Service queue
  // ==========================================================================

  // Entries are taken at service start, completed at close and freed once
  // the last read of the service is issued.
  logic       unclosed;
  logic       drain_ready;
  logic       drain_empty;
  logic       issue;
  logic       issue_final;
  logic       release_head;
  logic [5:0] read_index;
  logic [2:0] occupancy;
  logic       pop;

  assign unclosed     = service_close != service_tail;
  assign drain_ready  = services != 4'd0 && head_buffer != fill_buffer && !bist_active &&
                        !(unclosed && queued_region[service_close][2] == head_buffer);
  assign drain_empty  = queued_beats[service_head] == 7'd0;
  assign issue        = drain_ready && !drain_empty && (occupancy != 3'd4 || pop);
  assign issue_final  = {1'b0, read_index} == queued_beats[service_head] - 7'd1;
  assign release_head = drain_ready && (drain_empty || (issue && issue_final));

  always_ff @(posedge clk) begin
    if (rst) begin
      services      <= '0;
      service_head  <= '0;
      service_tail  <= '0;
      service_close <= '0;
      read_index    <= '0;
    end else begin
      services <= services + {3'd0, start} - {3'd0, release_head};
      if (start) begin
        service_tail <= service_tail + 3'd1;
      end
      if (d_close) begin
        service_close <= service_close + 3'd1;
      end
      if (release_head) begin
        service_head <= service_head + 3'd1;
        read_index   <= '0;
      end else if (issue) begin
        read_index <= read_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      queued_region[service_tail] <= swap_now ? {!fill_buffer, 2'd0} : {fill_buffer, fill_slot[1:0]};
      queued_dest[service_tail]   <= grant;
    end
    if (d_close) begin
      queued_beats[service_close] <= beat_index + {6'd0, close_beat};
      queued_bytes[service_close] <= close_beat ? {1'b0, pack_count} : 5'd16;
      queued_last[service_close]  <= slice_last;
    end
  end

  // ==========================================================================
  // Buffer SRAMs
  // ==========================================================================

  // Reads of a buffer start only when every service in it has closed and new
  // services go to the other buffer, so no buffer is written and read in one
  // cycle.
  logic         sram_ce    [2];
  logic         sram_we    [2];
  logic [7:0]   sram_addr  [2];
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce[0] <= 1'b0;
      sram_ce[1] <= 1'b0;
      sram_we[0] <= 1'b0;
      sram_we[1] <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        sram_ce[b] <= (write_beat && d_region[2] == 1'(b)) || (issue && head_buffer == 1'(b));
        sram_we[b] <= write_beat && d_region[2] == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_beat && d_region[2] == 1'(b)) begin
        sram_addr[b] <= {d_region[1:0], beat_index[5:0]};
      end else if (issue && head_buffer == 1'(b)) begin
        sram_addr[b] <= {queued_region[service_head][1:0], read_index};
      end
    end
    sram_wdata <= write_data;
  end

  sram_sp_256x128 u_sram0 (
    .clk        (clk),
    .ce         (sram_ce[0]),
    .we         (sram_we[0]),
    .addr       (sram_addr[0]),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata[0]),
    .bist_en    (bist0_en),
    .bist_ce    (bist0_ce),
    .bist_we    (bist0_we),
    .bist_addr  (bist0_addr),
    .bist_wdata (bist0_wdata),
    .bist_rdata (bist0_rdata)
  );

  sram_sp_256x128 u_sram1 (
    .clk        (clk),
    .ce         (sram_ce[1]),
    .we         (sram_we[1]),
    .addr       (sram_addr[1]),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata[1]),
    .bist_en    (bist1_en),
    .bist_ce    (bist1_ce),
    .bist_we    (bist1_we),
    .bist_addr  (bist1_addr),
    .bist_wdata (bist1_wdata),
    .bist_rdata (bist1_rdata)
  );

  // ==========================================================================
  // Read tokens and output queue
  // ==========================================================================

  // Token fields: {buffer, last, dest[1:0], count[4:0]}
  logic [1:0] token_valid;
  logic [8:0] token_issued;
  logic [8:0] token_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    token_issued <= {head_buffer,
                     issue_final && queued_last[service_head],
                     queued_dest[service_head],
                     issue_final ? queued_bytes[service_head] : 5'd16};
    token_read   <= token_issued;
  end

  // Beat queue entry: {last, dest[1:0], count[4:0], data[127:0]}
  logic [135:0] beat_queue [3];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [1:0]   queue_count;
  logic         push;
  logic         load;

  assign push      = token_valid[1];
  assign pop       = axis_tvalid && axis_tready;
  assign load      = queue_count != 2'd0 && (!axis_tvalid || axis_tready);
  assign occupancy = {2'b00, axis_tvalid} + {1'b0, queue_count} + {2'b00, token_valid[0]} + {2'b00, token_valid[1]};

  always_ff @(posedge clk) begin
    if (push) begin
      beat_queue[queue_write] <= {token_read[7:0], token_read[8] ? sram_rdata[1] : sram_rdata[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (load) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, load};
    end
  end

  // ==========================================================================
  // AXI4-Stream output register
  // ==========================================================================

  logic [135:0] queue_head;

  assign queue_head = beat_queue[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      axis_tvalid <= 1'b0;
      axis_tlast  <= 1'b0;
      axis_tdest  <= '0;
      axis_tkeep  <= '0;
    end else if (load) begin
      axis_tvalid <= 1'b1;
      axis_tlast  <= queue_head[135];
      axis_tdest  <= queue_head[134:133];
      axis_tkeep  <= lane_mask(queue_head[132:128]);
    end else if (axis_tready) begin
      axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      axis_tdata <= queue_head[127:0];
    end
  end

endmodule
