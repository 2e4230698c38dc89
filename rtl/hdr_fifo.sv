// ============================================================================
// hdr_fifo.sv  Header beat FIFO with cut-through registers
// ============================================================================

module hdr_fifo (
  input  logic         clk,
  input  logic         rst,

  input  logic [126:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  output logic         busy,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  // A beat occupies words 2b and 2b+1. Word 2b holds bits 126:96 and 31:0
  // with bit 63 set when bits 95:32 are not all zero, in which case word
  // 2b+1 holds them. Bit 127 of a known beat kind is zero, so it is neither
  // taken in nor stored. Most header beats then take one word, and each
  // word costs a write and a read of the single port.

  // Four slots cover the read latency, so one-word beats leave the SRAM at
  // one a cycle
  localparam int SLOTS = 4;

  // Output slots
  logic [30:0]  slot_top    [SLOTS];
  logic [63:0]  slot_middle [SLOTS];
  logic [31:0]  slot_bottom [SLOTS];
  logic [6:0]   slot_beat   [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [1:0]   head_slot;
  logic [1:0]   fill_slot;
  logic [2:0]   entries;
  logic [2:0]   done_count;
  logic [2:0]   done_count_next;

  // Staging beat, words ordered for the SRAM, and SRAM state
  logic         stage_valid;
  logic         stage_second;
  logic         stage_long;
  logic [127:0] stage_data;
  logic [6:0]   write_beat;
  logic [6:0]   read_beat;
  logic [7:0]   stored;

  // Second word of a long beat still to be read
  logic         second_wait;
  logic [1:0]   second_slot;

  // SRAM port registers
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [63:0]  sram_rdata;

  // Read data tags
  logic         tag_valid_1;
  logic         tag_second_1;
  logic [1:0]   tag_slot_1;
  logic         tag_valid_2;
  logic         tag_second_2;
  logic [1:0]   tag_slot_2;

  logic         take;
  logic         pop;
  logic         direct;
  logic         in_long;
  logic         first_read;
  logic         second_read;
  logic         any_read;
  logic         write_issue;
  logic         write_last;
  logic         first_landed;
  logic         second_landed;
  logic         stage_valid_next;
  logic [7:0]   stored_next;
  logic [2:0]   entries_next;
  logic [SLOTS-1:0] done_next;
  logic         reads_next;
  logic         direct_next;
  logic         blocked;
  logic         spill;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  assign take      = in_valid & in_ready;
  assign out_valid = slot_done[head_slot];
  assign pop       = out_valid & out_ready;
  assign out_data  = {1'b0, slot_top[head_slot], slot_middle[head_slot], slot_bottom[head_slot]};
  assign in_long   = in_data[95:32] != 64'd0;

  // A beat bypasses the SRAM only while nothing older is staged, stored or
  // being read back.
  always_comb begin
    done_count      = 3'd0;
    done_count_next = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      done_count      = done_count + {2'd0, slot_done[slot]};
      done_count_next = done_count_next + {2'd0, done_next[slot]};
    end
  end

  assign direct = ~stage_valid & (stored == 8'd0) & (entries == done_count) & (entries != 3'(SLOTS));

  // ==========================================================================
  // SRAM schedule
  // ==========================================================================

  // Reads win over writes, so a backlog drains while the input waits
  assign second_read = second_wait;
  assign first_read  = ~second_wait & (stored != 8'd0) & (entries != 3'(SLOTS));
  assign any_read    = first_read | second_read;
  assign write_issue = stage_valid & ~any_read;
  assign write_last  = write_issue & (stage_second | ~stage_long);

  assign first_landed  = tag_valid_2 & ~tag_second_2;
  assign second_landed = tag_valid_2 & tag_second_2;

  assign stage_valid_next = stage_valid ? ~write_last : (take & ~direct);

  always_comb begin
    stored_next = stored;
    if (write_last) begin
      stored_next = stored_next + 8'd1;
    end
    if (first_read) begin
      stored_next = stored_next - 8'd1;
    end
  end

  always_comb begin
    done_next = slot_done;
    if (pop) begin
      done_next[head_slot] = 1'b0;
    end
    if (take & direct) begin
      done_next[fill_slot] = 1'b1;
    end
    if (first_landed & ~sram_rdata[63]) begin
      done_next[tag_slot_2] = 1'b1;
    end
    if (second_landed) begin
      done_next[tag_slot_2] = 1'b1;
    end
  end

  assign entries_next = entries + {2'd0, (take & direct) | first_read} - {2'd0, pop};
  assign reads_next   = entries_next != done_count_next;
  assign direct_next  = ~stage_valid_next & (stored_next == 8'd0) & ~reads_next & (entries_next != 3'(SLOTS));

  // Beats spill into the SRAM only after the reader has refused a beat for
  // two cycles. A reader that is merely slower than the input then throttles
  // the input instead of trading each beat for SRAM cycles.
  assign spill = out_valid & ~out_ready & blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked      <= 1'b0;
      in_ready     <= 1'b0;
      stage_valid  <= 1'b0;
      stage_second <= 1'b0;
      write_beat   <= 7'd0;
      read_beat    <= 7'd0;
      stored       <= 8'd0;
      second_wait  <= 1'b0;
      sram_ce      <= 1'b0;
      sram_we      <= 1'b0;
      tag_valid_1  <= 1'b0;
      tag_valid_2  <= 1'b0;
    end
    else begin
      blocked     <= out_valid & ~out_ready;
      in_ready    <= ~stage_valid_next & (stored_next < 8'd127) & (direct_next | spill);
      stage_valid <= stage_valid_next;
      stored      <= stored_next;
      sram_ce     <= any_read | write_issue;
      sram_we     <= write_issue;
      tag_valid_1 <= any_read;
      tag_valid_2 <= tag_valid_1;

      if (first_landed & sram_rdata[63]) begin
        second_wait <= 1'b1;
      end
      else if (second_read) begin
        second_wait <= 1'b0;
      end
      if (write_issue) begin
        stage_second <= ~write_last;
      end
      if (write_last) begin
        write_beat <= write_beat + 7'd1;
      end
      if (first_read) begin
        read_beat <= read_beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_second_1 <= second_read;
    tag_slot_1   <= second_read ? second_slot : fill_slot;
    tag_second_2 <= tag_second_1;
    tag_slot_2   <= tag_slot_1;

    if (first_landed) begin
      second_slot <= tag_slot_2;
    end

    // The low half of the staging register is the SRAM write data, one
    // cycle after the write is issued. The second word moves down when its
    // own write is issued.
    if (take & ~direct) begin
      stage_data <= {in_data[95:32], in_long, in_data[126:96], in_data[31:0]};
      stage_long <= in_long;
    end
    else if (write_issue & stage_second) begin
      stage_data[63:0] <= stage_data[127:64];
    end

    if (second_read) begin
      sram_addr <= {slot_beat[second_slot], 1'b1};
    end
    else if (first_read) begin
      sram_addr <= {read_beat, 1'b0};
    end
    else begin
      sram_addr <= {write_beat, stage_second};
    end
  end

  // ==========================================================================
  // Output slots
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= 2'd0;
      fill_slot <= 2'd0;
      entries   <= 3'd0;
      slot_done <= '0;
    end
    else begin
      if (pop) begin
        head_slot <= head_slot + 2'd1;
      end
      if ((take & direct) | first_read) begin
        fill_slot <= fill_slot + 2'd1;
      end
      entries   <= entries_next;
      slot_done <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((take & direct) & (fill_slot == 2'(slot))) begin
        slot_top[slot]    <= in_data[126:96];
        slot_middle[slot] <= in_data[95:32];
        slot_bottom[slot] <= in_data[31:0];
      end
      else if (first_landed & (tag_slot_2 == 2'(slot))) begin
        slot_top[slot]    <= sram_rdata[62:32];
        slot_middle[slot] <= 64'd0;
        slot_bottom[slot] <= sram_rdata[31:0];
      end
      else if (second_landed & (tag_slot_2 == 2'(slot))) begin
        slot_middle[slot] <= sram_rdata;
      end
      if (first_read & (fill_slot == 2'(slot))) begin
        slot_beat[slot] <= read_beat;
      end
    end
  end

  assign busy = (entries != 3'd0) | stage_valid | (stored != 8'd0);

  // ==========================================================================
  // SRAM
  // ==========================================================================

  sram_sp_256x64 u_sram (
    .clk           (clk),
    .ce            (sram_ce),
    .we            (sram_we),
    .addr          (sram_addr),
    .wdata         (stage_data[63:0]),
    .rdata         (sram_rdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

endmodule
