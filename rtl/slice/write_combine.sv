// Write-combining buffer of a slice
// Half-lines merge into the open line, and a half-line of a new line replaces it
// at once while the new line's slot is looked up behind it. A full open line
// leaves as an ordered write and never needs its slot. A partial one is parked
// whole in its slot, after reloading its own older copy from there or after
// sending another partial line from there to a merge buffer with an eviction
// read. A flush parks the open line and then evicts every slot the same way.
module write_combine
  import scatter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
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
  input  logic                   request_idle,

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
  input  logic [HALF_W-1:0]      resp_data
);

  typedef enum logic [2:0] {
    LOOKUP_FREE,
    LOOKUP_ISSUE,
    LOOKUP_SENT,
    LOOKUP_WAIT,
    LOOKUP_READY,
    LOOKUP_OTHER
  } lookup_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_SENT,
    SWEEP_WAIT,
    SWEEP_READY
  } sweep_t;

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
  logic                   s0_slot_valid;
  logic                   s0_slot_held;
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
  lookup_t                lookup;

  logic [SLOTS-1:0]       slot_valid;
  logic                   tag_match;
  logic                   lookup_hit;
  logic                   lookup_done;

  localparam int SWEEP_GROUPS = SLOTS / 8;

  sweep_t                 sweep;
  logic [SWEEP_GROUPS-1:0] group_any;
  logic [2:0]             group_low [SWEEP_GROUPS];
  logic [SLOT_W-1:0]      search_slot;
  logic                   sweep_any;
  logic [SLOT_W-1:0]      sweep_next;
  logic                   sweep_stale;

  logic                   flush_busy;
  logic                   flush_armed;
  logic                   flush_finish;

  logic                   free_any;
  logic [BUF_W-1:0]       free_index;
  logic                   all_free;

  logic                   hl_fire;
  logic                   merge_now;
  logic                   new_line;
  logic                   leave_asked;
  logic                   write_want;
  logic                   evict_want;
  logic                   sweep_want;
  logic                   leave_full;
  logic                   park_free;
  logic                   park_evict;
  logic                   park;
  logic                   promote;
  logic                   s0_take;
  logic                   sweep_evict;
  logic                   alloc;
  logic                   read_promote;
  logic                   read_issue;
  logic                   read_sweep;
  logic                   read_now;
  logic [SLOT_W-1:0]      port_slot;
  logic                   reload;
  logic                   open_load;
  logic [LINE_BYTES-1:0]  open_mask_next;
  logic                   open_full_next;
  logic                   full_merge;
  logic                   full_reload;
  logic                   full_both;

  logic                   skid_clk;
  logic                   s0_clk;
  logic                   open_addr_clk;
  logic                   open_mask_clk;
  logic [1:0]             open_half_load;
  logic [1:0]             open_half_clk;

  logic                   access_read;
  logic                   access_write;
  logic [SLOT_W-1:0]      access_slot;
  logic                   park_clk;
  logic [LINE_ADDR_W-1:0] park_addr_n;
  logic [LINE_W-1:0]      park_data_n;
  logic [LINE_BYTES-1:0]  park_mask_n;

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

  // The skid register loads with every half-line taken, and its copy is used
  // only when the input stage could not take the half-line in the same cycle.
  clock_gate u_s0_gate (
    .clk        (clk),
    .enable     (s0_load && (skid_valid || hl_valid)),
    .test_enable(scan_en),
    .gclk       (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    if (skid_valid) begin
      s0_data <= skid_data;
      s0_mask <= skid_mask;
    end else begin
      s0_data <= hl_data;
      s0_mask <= hl_mask;
    end
    s0_addr <= in_addr;
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (hl_fire),
    .test_enable(scan_en),
    .gclk       (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= hl_addr;
    skid_data <= hl_data;
    skid_mask <= hl_mask;
  end

  assign s0_line = s0_addr[HALF_ADDR_W-1:1];
  assign s0_slot = s0_addr[SLOT_W:1];
  assign s0_half = s0_addr[0];
  assign s0_line_mask = s0_half ? {s0_mask, {HALF_BYTES{1'b0}}} : {{HALF_BYTES{1'b0}}, s0_mask};

  // Input stage against the open line
  // Both flags are taken as a half-line enters the input stage, against the open
  // line and the slot valid bits as they will be in the next cycle. The open
  // line only changes when the input stage is taken, and a slot is only parked
  // in then or during a flush, so while the half-line waits only a reload of the
  // open line can empty its slot.
  always_ff @(posedge clk) begin
    if (s0_load) begin
      s0_same_line <= promote ? in_line == s0_line : in_line == open_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_load) begin
      if (park && in_slot == open_slot) begin
        s0_slot_valid <= 1'b1;
      end else if (lookup_hit && in_slot == open_slot) begin
        s0_slot_valid <= 1'b0;
      end else begin
        s0_slot_valid <= slot_valid[in_slot];
      end
    end else if (lookup_hit && s0_slot == open_slot) begin
      s0_slot_valid <= 1'b0;
    end
  end

  // The new line's slot is held if the input stage saw it valid and the old
  // line's hit does not empty it now, or if the old line is parked in it now.
  assign s0_slot_held = (s0_slot_valid && !(lookup_hit && s0_slot == open_slot)) || (park && s0_slot == open_slot);

  assign merge_now = run && s0_valid && open_valid && s0_same_line && !open_full;
  assign new_line = run && s0_valid && !(open_valid && s0_same_line && !open_full);

  // Slot status of the open line
  // A slot is read only when it is held, and nothing but the open line's own
  // reload empties it while the line is open, so the lookup needs no valid bit.
  assign open_slot = open_addr[SLOT_W-1:0];
  assign open_partial = open_valid && !open_full;
  assign tag_match = tag_rdata == {{(64 - LINE_ADDR_W){1'b0}}, open_addr};
  assign lookup_hit = lookup == LOOKUP_READY && tag_match;
  assign lookup_done = lookup == LOOKUP_FREE || lookup == LOOKUP_OTHER || lookup == LOOKUP_READY;

  // Leaving the open line
  // A full line may leave once its lookup is back, because an older copy of it
  // in the slot must be dropped. A partial line leaves only when a new line or a
  // flush asks, and only from a settled lookup, which keeps the tag comparison
  // off the macro enables and the input stage.
  assign leave_asked = new_line || (flush_busy && !s0_valid);
  assign write_want = run && open_valid && open_full && lookup_done;
  assign evict_want = run && open_partial && lookup == LOOKUP_OTHER && leave_asked && free_any;
  assign sweep_want = run && sweep == SWEEP_READY && free_any;

  assign leave_full = write_want && ord_ready;
  assign park_free = run && open_partial && lookup == LOOKUP_FREE && leave_asked;
  assign park_evict = evict_want && ord_ready;
  assign park = park_free || park_evict;
  assign sweep_evict = sweep_want && ord_ready;
  assign alloc = park_evict || sweep_evict;

  assign promote = new_line && (!open_valid || leave_full || park);
  assign s0_take = merge_now || promote;
  // A full line that leaves in the cycle its lookup hits must not reload its
  // own older copy, or it stays open and full and is sent a second time.
  assign reload = lookup_hit && !promote && !leave_full;

  // Ordered stream
  assign ord_valid = write_want || evict_want || sweep_want;
  assign ord_read = !write_want;
  assign ord_addr = write_want ? open_addr : tag_rdata[LINE_ADDR_W-1:0];
  assign ord_tag = free_index;
  assign ord_data = open_data;

  // Slot lookup
  // A new line reads its slot in the cycle it enters the open line, unless the
  // old line is parked in that cycle, in which case it reads in the next. A
  // slot written in one cycle therefore always reads back new. Every access
  // reaches the macros a cycle after it is decided here, so the data is back
  // three cycles after the decision (states sent, wait, ready). The read may be
  // issued for a slot that the old line's reload empties in that cycle, and its
  // data is then not used, since the lookup starts free. The read data of
  // the open line's lookup is held in the wrapper until the line leaves, since
  // no other read is issued meanwhile.
  assign read_promote = promote && s0_slot_valid && !park;
  assign read_issue = run && lookup == LOOKUP_ISSUE;
  assign read_now = read_promote || read_issue || read_sweep;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup <= LOOKUP_FREE;
    end else if (promote) begin
      if (!s0_slot_held) begin
        lookup <= LOOKUP_FREE;
      end else if (park) begin
        lookup <= LOOKUP_ISSUE;
      end else begin
        lookup <= LOOKUP_SENT;
      end
    end else if (read_issue) begin
      lookup <= LOOKUP_SENT;
    end else if (lookup == LOOKUP_SENT) begin
      lookup <= LOOKUP_WAIT;
    end else if (lookup == LOOKUP_WAIT) begin
      lookup <= LOOKUP_READY;
    end else if (lookup == LOOKUP_READY) begin
      lookup <= tag_match ? LOOKUP_FREE : LOOKUP_OTHER;
    end
  end

  // Memory ports
  // The port address is chosen from flops alone. A partial open line is the only
  // one that parks or issues a delayed read, and otherwise a read is for the
  // input stage or, with both empty, for the sweep.
  assign port_slot = open_partial ? open_slot : (s0_valid ? s0_slot : sweep_next);

  // Accesses are registered here and drive the macros in the next cycle, since
  // the macros stand at the far ends of the slice's side edges. A parked line
  // is copied whole as it parks, because the open line takes the new line in
  // the same cycle. The copy is held inverted: the kit's scan flops have only an
  // inverted output, so the copy then needs no inverter on either side.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_read <= read_now;
      access_write <= park;
    end
  end

  always_ff @(posedge clk) begin
    access_slot <= port_slot;
  end

  clock_gate u_park_gate (
    .clk        (clk),
    .enable     (park),
    .test_enable(scan_en),
    .gclk       (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_addr_n <= ~open_addr;
    park_data_n <= ~open_data;
    park_mask_n <= ~open_mask;
  end

  assign wcd_ce = access_read || access_write;
  assign wcd_we = access_write;
  assign wcd_addr = access_slot;
  assign wcd_wdata = ~park_data_n;

  assign tag_we = access_write;
  assign tag_waddr = access_slot;
  assign tag_wdata = {{(64 - LINE_ADDR_W){1'b0}}, ~park_addr_n};
  assign tag_re = access_read;
  assign tag_raddr = access_slot;

  assign msk_we = access_write;
  assign msk_waddr = access_slot;
  assign msk_wdata = ~park_mask_n;
  assign msk_re = access_read;
  assign msk_raddr = access_slot;

  // Port rules
  // They hold only once the reset is known, since the reset synchronizer starts
  // unknown in a four-state simulation and the state behind it with it.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park && read_now));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_want && evict_want) && !(write_want && sweep_want) && !(evict_want && sweep_want));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) lookup == LOOKUP_READY && open_valid |-> slot_valid[open_slot]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) leave_full && !promote |=> !open_valid);

  // Slot valid bits
  // An evicted line's slot stays valid, since the open line is parked in it in
  // the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (park && open_slot == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (lookup_hit && open_slot == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b0;
        end else if (read_sweep && sweep_next == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Open line
  assign open_load = merge_now || promote || reload;

  always_comb begin
    open_mask_next = open_mask;
    if (promote) begin
      open_mask_next = s0_line_mask;
    end else begin
      if (merge_now) begin
        open_mask_next = open_mask_next | s0_line_mask;
      end
      if (reload) begin
        open_mask_next = open_mask_next | msk_rdata;
      end
    end
  end

  // Full flags for each way the mask can grow, so that the late decision only
  // picks one. A promoted half-line alone is never full.
  assign full_merge = &(open_mask | s0_line_mask);
  assign full_reload = &(open_mask | msk_rdata);
  assign full_both = &(open_mask | s0_line_mask | msk_rdata);

  always_comb begin
    if (promote) begin
      open_full_next = 1'b0;
    end else if (merge_now) begin
      open_full_next = reload ? full_both : full_merge;
    end else begin
      open_full_next = full_reload;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      open_full <= 1'b0;
    end else if (open_load) begin
      open_valid <= 1'b1;
      open_full <= open_full_next;
    end else if (leave_full || park) begin
      open_valid <= 1'b0;
      open_full <= 1'b0;
    end
  end

  // On a reload the slot's copy fills only the bytes that the open line has not
  // written since it entered. After a promotion the bytes outside the half-line
  // are don't-care, since their mask bits are clear, so the reload need not
  // wait for the promotion decision.
  clock_gate u_open_addr_gate (
    .clk        (clk),
    .enable     (promote),
    .test_enable(scan_en),
    .gclk       (open_addr_clk)
  );

  always_ff @(posedge open_addr_clk) begin
    open_addr <= s0_line;
  end

  clock_gate u_open_mask_gate (
    .clk        (clk),
    .enable     (open_load),
    .test_enable(scan_en),
    .gclk       (open_mask_clk)
  );

  always_ff @(posedge open_mask_clk) begin
    open_mask <= open_mask_next;
  end

  // Each half of the line is clocked only when a half-line or a reload may
  // write it, and the bytes still choose among the half-line, the slot copy and
  // their own value.
  for (genvar h = 0; h < 2; h++) begin : g_open_half
    logic [HALF_W-1:0] data_q;

    assign open_half_load[h] = (s0_take && s0_half == 1'(h)) || lookup_hit;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (open_half_load[h]),
      .test_enable(scan_en),
      .gclk       (open_half_clk[h])
    );

    always_ff @(posedge open_half_clk[h]) begin
      for (int b = 0; b < HALF_BYTES; b++) begin
        if (s0_take && s0_line_mask[HALF_BYTES*h+b]) begin
          data_q[8*b +: 8] <= s0_data[8*b +: 8];
        end else if (lookup_hit && !open_mask[HALF_BYTES*h+b]) begin
          data_q[8*b +: 8] <= wcd_rdata[HALF_W*h+8*b +: 8];
        end
      end
    end

    assign open_data[HALF_W*h +: HALF_W] = data_q;
  end

  // Flush sweep
  // The lowest held slot is searched in groups of eight and registered, so that
  // the sweep's read address and valid clear come from flops. A swept slot is
  // cleared as it is read, since nothing else uses the slots during a flush, and
  // the search has caught up by the time that slot's eviction ends. The result is
  // stale for one cycle after a park or a reload, which the sweep waits out.
  always_comb begin
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      group_any[g] = |slot_valid[8*g +: 8];
      group_low[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (slot_valid[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    search_slot = '0;
    for (int g = SWEEP_GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        search_slot = {3'(g), group_low[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_any <= 1'b0;
      sweep_stale <= 1'b0;
    end else begin
      sweep_any <= |group_any;
      sweep_stale <= park || lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    sweep_next <= search_slot;
  end

  assign read_sweep = run && flush_busy && !s0_valid && !open_valid && !sweep_stale && sweep_any && sweep == SWEEP_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= SWEEP_IDLE;
    end else if (read_sweep) begin
      sweep <= SWEEP_SENT;
    end else if (sweep == SWEEP_SENT) begin
      sweep <= SWEEP_WAIT;
    end else if (sweep == SWEEP_WAIT) begin
      sweep <= SWEEP_READY;
    end else if (sweep_evict) begin
      sweep <= SWEEP_IDLE;
    end
  end

  assign flush_finish = run && flush_busy && !s0_valid && !open_valid && !sweep_stale && !sweep_any && sweep == SWEEP_IDLE && all_free && request_idle;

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
    .scan_en     (scan_en),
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
