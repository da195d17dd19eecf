// Write-combining buffer of a slice
// Half-lines wait in an input stage while the slot of their line is looked up,
// then merge into the open line. A full open line leaves as an ordered write, and
// a partial one is parked whole in its direct-mapped slot. A line that finds its
// own copy in the slot reloads it, and one that finds another partial line sends
// that line to a merge buffer with an eviction read. A flush empties everything.
module write_combine
  import scatter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   bist_active,

  // Half-lines from the packer
  input  logic                   hl_valid,
  output logic                   hl_ready,
  input  logic [HALF_ADDR_W-1:0] hl_addr,
  input  logic [HALF_W-1:0]      hl_data,
  input  logic [HALF_BYTES-1:0]  hl_mask,

  // Flush
  input  logic                   wc_flush,
  output logic                   wc_flush_done,

  // Slot data
  output logic                   wcd_ce,
  output logic                   wcd_we,
  output logic [SLOT_W-1:0]      wcd_addr,
  output logic [LINE_W-1:0]      wcd_wdata,
  input  logic [LINE_W-1:0]      wcd_rdata,

  // Slot tags
  output logic                   tag_we,
  output logic [SLOT_W-1:0]      tag_waddr,
  output logic [63:0]            tag_wdata,
  output logic                   tag_re,
  output logic [SLOT_W-1:0]      tag_raddr,
  input  logic [63:0]            tag_rdata,

  // Slot masks
  output logic                   msk_we,
  output logic [SLOT_W-1:0]      msk_waddr,
  output logic [LINE_BYTES-1:0]  msk_wdata,
  output logic                   msk_re,
  output logic [SLOT_W-1:0]      msk_raddr,
  input  logic [LINE_BYTES-1:0]  msk_rdata,

  // Ordered stream
  output logic                   ord_valid,
  input  logic                   ord_ready,
  output logic                   ord_read,
  output logic [LINE_ADDR_W-1:0] ord_addr,
  output logic [BUF_W-1:0]       ord_tag,
  output logic [LINE_W-1:0]      ord_data,

  // Merge stream
  output logic                   mrg_valid,
  input  logic                   mrg_ready,
  output logic                   mrg_high,
  output logic [LINE_ADDR_W-1:0] mrg_addr,
  output logic [BUF_W-1:0]       mrg_tag,
  output logic [HALF_W-1:0]      mrg_data,

  // Read responses
  input  logic                   resp_valid,
  input  logic [BUF_W-1:0]       resp_tag,
  input  logic                   resp_high,
  input  logic [HALF_W-1:0]      resp_data,

  input  logic                   req_idle
);

  logic                   run;

  logic                   skid_valid;
  logic [HALF_ADDR_W-1:0] skid_addr;
  logic [HALF_W-1:0]      skid_data;
  logic [HALF_BYTES-1:0]  skid_mask;

  logic                   s0_valid;
  logic [HALF_ADDR_W-1:0] s0_addr;
  logic [HALF_W-1:0]      s0_data;
  logic [HALF_BYTES-1:0]  s0_mask;
  logic [LINE_ADDR_W-1:0] s0_line;
  logic [SLOT_W-1:0]      s0_slot;
  logic                   s0_half;
  logic [LINE_BYTES-1:0]  s0_line_mask;
  logic                   s0_same_line;
  logic                   s0_same_slot;
  logic                   s0_slot_valid;
  logic                   s0_load;
  logic [HALF_ADDR_W-1:0] in_addr;
  logic [LINE_ADDR_W-1:0] in_line;
  logic [SLOT_W-1:0]      in_slot;

  logic                   open_valid;
  logic                   open_full;
  logic [LINE_ADDR_W-1:0] open_addr;
  logic [LINE_W-1:0]      open_data;
  logic [LINE_BYTES-1:0]  open_mask;
  logic [SLOT_W-1:0]      open_slot;
  logic                   open_partial;

  logic [SLOTS-1:0]       slot_valid;

  logic                   lookup_wait;
  logic                   lookup_ready;
  logic                   lookup_sweep;
  logic [SLOT_W-1:0]      lookup_slot;
  logic                   tag_hit;

  logic                   flush_busy;
  logic                   flush_armed;
  logic                   flush_input_empty;
  logic                   sweep_any;
  logic [SLOT_W-1:0]      sweep_slot;

  logic                   free_any;
  logic [BUF_W-1:0]       free_index;
  logic                   all_free;

  logic                   hl_fire;
  logic                   same_line;
  logic                   merge_now;
  logic                   new_line;
  logic                   slot_clash;
  logic                   slot_clear;
  logic                   open_vacant;
  logic                   write_want;
  logic                   evict_s0_want;
  logic                   evict_sweep_want;
  logic                   open_leave;
  logic                   promote_empty;
  logic                   promote_reload;
  logic                   promote_evict;
  logic                   promote;
  logic                   s0_take;
  logic                   retire_s0;
  logic                   retire_flush;
  logic                   park;
  logic                   sweep_evict;
  logic                   alloc;
  logic                   read_s0;
  logic                   read_sweep;
  logic                   read_now;
  logic                   read_side;
  logic [SLOT_W-1:0]      read_slot;
  logic                   flush_finish;
  logic                   open_load;
  logic [LINE_BYTES-1:0]  open_mask_next;

  assign run = !bist_active;

  // Input stage and skid
  // hl_ready comes from flops only, so a half-line that arrives while the input
  // stage stalls waits in the skid register.
  assign hl_ready = !skid_valid && !flush_busy && run && !rst;
  assign hl_fire = hl_valid && hl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (s0_load) begin
      s0_valid <= skid_valid || hl_fire;
      skid_valid <= 1'b0;
    end else if (hl_fire) begin
      skid_valid <= 1'b1;
    end
  end

  assign s0_load = !s0_valid || s0_take;
  assign in_addr = skid_valid ? skid_addr : hl_addr;
  assign in_line = in_addr[HALF_ADDR_W-1:1];
  assign in_slot = in_addr[SLOT_W:1];

  always_ff @(posedge clk) begin
    if (s0_load && (skid_valid || hl_valid)) begin
      if (skid_valid) begin
        s0_data <= skid_data;
        s0_mask <= skid_mask;
      end else begin
        s0_data <= hl_data;
        s0_mask <= hl_mask;
      end
      s0_addr <= in_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (hl_fire && s0_valid && !s0_take) begin
      skid_addr <= hl_addr;
      skid_data <= hl_data;
      skid_mask <= hl_mask;
    end
  end

  assign s0_line = s0_addr[HALF_ADDR_W-1:1];
  assign s0_slot = s0_addr[SLOT_W:1];
  assign s0_half = s0_addr[0];
  assign s0_line_mask = s0_half ? {s0_mask, {HALF_BYTES{1'b0}}} : {{HALF_BYTES{1'b0}}, s0_mask};

  // Input stage against the open line
  // The comparisons are made as a half-line enters the input stage, against the
  // open line as it will be in the next cycle, and the slot's valid bit follows
  // the writes and evictions of that cycle. The open line only changes when the
  // input stage is taken, so the flags hold while it waits.
  always_ff @(posedge clk) begin
    if (s0_load) begin
      s0_same_line <= open_load ? in_line == s0_line : in_line == open_addr;
      s0_same_slot <= open_load ? in_slot == s0_slot : in_slot == open_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_load) begin
      if (park && in_slot == open_slot) begin
        s0_slot_valid <= 1'b1;
      end else if (slot_clear && in_slot == s0_slot) begin
        s0_slot_valid <= 1'b0;
      end else begin
        s0_slot_valid <= slot_valid[in_slot];
      end
    end else if (park && s0_slot == open_slot) begin
      s0_slot_valid <= 1'b1;
    end
  end

  // Line status
  assign open_slot = open_addr[SLOT_W-1:0];
  assign open_partial = open_valid && !open_full;
  assign same_line = open_valid && s0_same_line;
  assign tag_hit = tag_rdata == {{(64 - LINE_ADDR_W){1'b0}}, s0_line};

  // The open line never has its own slot valid, so a half-line of another line
  // that maps to the same slot first parks the open line there and then looks
  // the slot up like any other.
  assign merge_now = run && s0_valid && same_line && !open_full;
  assign new_line = run && s0_valid && !(same_line && !open_full);
  assign slot_clash = open_partial && s0_same_slot;

  // Ordered stream
  // A full open line leaves ahead of an eviction read, which waits a cycle.
  assign write_want = run && open_valid && open_full;
  assign evict_s0_want = new_line && !slot_clash && lookup_ready && !lookup_sweep && !tag_hit && free_any && !write_want;
  assign evict_sweep_want = run && lookup_ready && lookup_sweep && free_any && !write_want;

  assign ord_valid = write_want || evict_s0_want || evict_sweep_want;
  assign ord_read = !write_want;
  assign ord_addr = write_want ? open_addr : tag_rdata[LINE_ADDR_W-1:0];
  assign ord_tag = free_index;
  assign ord_data = open_data;

  assign open_leave = write_want && ord_ready;

  // Moving the input stage into the open line
  // A partial open line goes to its slot in the same cycle, which never is the
  // slot that the new line reads.
  assign open_vacant = !open_valid || open_partial || open_leave;
  assign promote_empty = new_line && !slot_clash && !s0_slot_valid && open_vacant;
  assign promote_reload = new_line && !slot_clash && lookup_ready && !lookup_sweep && tag_hit && open_vacant;
  assign promote_evict = evict_s0_want && ord_ready;
  assign promote = promote_empty || promote_reload || promote_evict;
  assign s0_take = merge_now || promote;

  assign retire_s0 = new_line && slot_clash;
  assign retire_flush = run && flush_busy && !s0_valid && open_partial;
  assign park = retire_s0 || retire_flush || (promote && open_partial);

  assign sweep_evict = evict_sweep_want && ord_ready;
  assign slot_clear = promote_reload || promote_evict;
  assign alloc = promote_evict || sweep_evict;

  // Slot reads
  // Reads are issued only from the registered input stage or the sweep, never
  // in a cycle that writes a slot, so a slot written in one cycle reads back new
  // in the next and no bypass is needed.
  assign read_s0 = new_line && !slot_clash && s0_slot_valid && !lookup_wait && !lookup_ready;
  assign read_sweep = run && flush_input_empty && !open_valid && sweep_any && !lookup_wait && !lookup_ready;
  assign read_now = read_s0 || read_sweep;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_wait <= 1'b0;
      lookup_ready <= 1'b0;
      lookup_sweep <= 1'b0;
    end else begin
      lookup_wait <= read_now;
      if (lookup_wait) begin
        lookup_ready <= 1'b1;
      end else if (promote || sweep_evict) begin
        lookup_ready <= 1'b0;
      end
      if (read_now) begin
        lookup_sweep <= read_sweep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      lookup_slot <= read_slot;
    end
  end

  // Memory ports
  // The data address is chosen by a short condition under which no slot can be
  // written, rather than by the read decision itself, which is too late for the
  // macro's setup.
  assign read_slot = s0_valid ? s0_slot : sweep_slot;
  assign read_side = !lookup_wait && !lookup_ready && (s0_valid ? s0_slot_valid : !open_valid);

  assign wcd_ce = park || read_now;
  assign wcd_we = park;
  assign wcd_addr = read_side ? read_slot : open_slot;
  assign wcd_wdata = open_data;

  assign tag_we = park;
  assign tag_waddr = open_slot;
  assign tag_wdata = {{(64 - LINE_ADDR_W){1'b0}}, open_addr};
  assign tag_re = read_now;
  assign tag_raddr = read_slot;

  assign msk_we = park;
  assign msk_waddr = open_slot;
  assign msk_wdata = open_mask;
  assign msk_re = read_now;
  assign msk_raddr = read_slot;

  // Slot valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (park && open_slot == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_clear && s0_slot == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b0;
        end else if (sweep_evict && lookup_slot == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Open line
  assign open_load = merge_now || promote;

  always_comb begin
    if (merge_now) begin
      open_mask_next = open_mask | s0_line_mask;
    end else if (promote_reload) begin
      open_mask_next = msk_rdata | s0_line_mask;
    end else begin
      open_mask_next = s0_line_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      open_full <= 1'b0;
    end else if (open_load) begin
      open_valid <= 1'b1;
      open_full <= &open_mask_next;
    end else if (open_leave || retire_s0 || retire_flush) begin
      open_valid <= 1'b0;
      open_full <= 1'b0;
    end
  end

  // Bytes that the half-line does not write keep the old open line, or take the
  // slot's copy on a reload. After a plain promotion they are don't-care, since
  // their mask bits are clear.
  always_ff @(posedge clk) begin
    if (open_load) begin
      open_addr <= s0_line;
      open_mask <= open_mask_next;
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (s0_line_mask[b]) begin
          open_data[8*b +: 8] <= s0_data[8*(b % HALF_BYTES) +: 8];
        end else if (promote_reload) begin
          open_data[8*b +: 8] <= wcd_rdata[8*b +: 8];
        end
      end
    end
  end

  // Flush sweep
  always_comb begin
    sweep_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid[s]) begin
        sweep_slot = SLOT_W'(s);
      end
    end
  end

  assign sweep_any = |slot_valid;
  assign flush_input_empty = flush_busy && !s0_valid;
  assign flush_finish = run && flush_input_empty && !open_valid && !sweep_any && !lookup_wait && !lookup_ready && all_free && req_idle;

  // A flush is taken once per rise of wc_flush, so a request still held in the
  // cycle after wc_flush_done does not start a second one.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_busy <= 1'b0;
      flush_armed <= 1'b1;
      wc_flush_done <= 1'b0;
    end else begin
      wc_flush_done <= flush_finish;
      if (flush_finish) begin
        flush_busy <= 1'b0;
        flush_armed <= 1'b0;
      end else if (run && wc_flush && flush_armed) begin
        flush_busy <= 1'b1;
      end else if (!wc_flush) begin
        flush_armed <= 1'b1;
      end
    end
  end

  // Merge buffers
  wc_merge_buffers u_merge (
    .clk         (clk),
    .rst         (rst),
    .alloc_valid (alloc),
    .alloc_addr  (tag_rdata[LINE_ADDR_W-1:0]),
    .alloc_data  (wcd_rdata),
    .alloc_mask  (msk_rdata),
    .free_any    (free_any),
    .free_index  (free_index),
    .all_free    (all_free),
    .resp_valid  (resp_valid),
    .resp_tag    (resp_tag),
    .resp_high   (resp_high),
    .resp_data   (resp_data),
    .mrg_valid   (mrg_valid),
    .mrg_ready   (mrg_ready),
    .mrg_high    (mrg_high),
    .mrg_addr    (mrg_addr),
    .mrg_tag     (mrg_tag),
    .mrg_data    (mrg_data)
  );

endmodule
