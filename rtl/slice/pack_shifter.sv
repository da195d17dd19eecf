// Pack shifter
// Converted fields wait in a two-entry group queue, then merge into a window of
// two half-lines (H and H+1) held circularly by byte address modulo 64, so a
// field's bytes land at its own address bits 5:0. Each queued field carries
// flags saying whether it falls in H, H+1 or H+2, kept up to date as the window
// moves, so no address compare sits in front of the accept decision. A group
// that reaches H+2 emits H and slides the window, a field outside the window
// makes it emit and move on, and the end of a message drains it.
module pack_shifter
  import scatter_pkg::*;
#(
  parameter int DEST_OFFSET_W = $clog2((LANES + 1) * 65536)
)
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Converted fields
  output logic                    in_ready,
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES*64-1:0]     lane_value,
  input  logic [ADDR_W-1:0]       lane_dest_base,
  input  logic [LANES*DEST_OFFSET_W-1:0] lane_dest_offset,
  input  logic [LANES*2-1:0]      lane_dst,
  input  logic                    lane_end,

  // Half-lines
  output logic                    hl_valid,
  input  logic                    hl_ready,
  output logic [HALF_ADDR_W-1:0]  hl_addr,
  output logic [HALF_W-1:0]       hl_data,
  output logic [HALF_BYTES-1:0]   hl_mask,

  output logic                    pack_idle
);

  localparam int HIGH_W = ADDR_W - DEST_OFFSET_W;
  localparam int LOW_W = DEST_OFFSET_W + 1;
  localparam int HALF_LOW_W = DEST_OFFSET_W - 5;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Group queue
  logic [1:0]              queue_count;
  logic                    write_slot;
  logic                    read_slot;
  logic [LANES-1:0]        read_copy;
  logic [LANES-1:0]        read_addr_copy;
  logic                    starting;

  logic                    push;
  logic                    pop;
  logic [LANES*LOW_W-1:0]  lane_low;
  logic [LANES-1:0]        lane_spill;
  logic [LANES-1:0]        lane_top;
  logic [PAIRS*3-1:0]      lane_relative;
  logic [HIGH_W-1:0]       base_high_next;
  logic                    place;
  logic [HALF_ADDR_W-1:0]  place_half;
  logic [3:0]              place_flags [LANES];

  // Window flags of the next cycle
  logic [HIGH_W-1:0]       window_high;
  logic [HIGH_W-1:0]       window_high_less;
  logic [HIGH_W-1:0]       window_high_more;
  logic [3:0]              window_wraps;
  logic [HALF_LOW_W-1:0]   window_low [4];
  logic [HALF_ADDR_W-1:0]  window_half_1;
  logic [LANES-1:0]        advanced_copy;
  logic [3:0]              fresh_flags [LANES];
  logic [LANES-1:0]        at_half_3;
  logic [3:0]              jump_flags [LANES];

  logic [LANES-1:0]        head_pending;
  logic [LANES*64-1:0]     head_value;
  logic [HIGH_W-1:0]       head_high;
  logic [LANES*LOW_W-1:0]  head_low;
  logic [LANES*2-1:0]      head_dst;
  logic [LANES-1:0]        head_spill;
  logic [LANES-1:0]        head_top;
  logic [2:0]              head_flags [LANES];
  logic [PAIRS*3-1:0]      head_relative;
  logic                    head_end;
  logic                    head_first;
  logic                    head_valid;

  // Window
  logic [HALF_ADDR_W-1:0]  window_half;
  logic [LINE_W-1:0]       window_data;
  logic [LINE_BYTES-1:0]   window_mask;
  logic                    draining;

  logic                    low_slot;
  logic [HALF_W-1:0]       low_data;
  logic [HALF_W-1:0]       high_data;
  logic [HALF_BYTES-1:0]   low_mask;
  logic [HALF_BYTES-1:0]   high_mask;
  logic [1:0]              slot_full;
  logic [1:0]              slot_empty;
  logic                    low_full;
  logic                    low_empty;
  logic                    high_empty;
  logic                    window_empty;
  logic                    clear_low;
  logic                    clear_high;
  logic                    out_free;

  // Field placement
  logic [5:0]              field_pos [LANES];
  logic [LANES-1:0]        at_half_0;
  logic [LANES-1:0]        at_half_1;
  logic [LANES-1:0]        at_half_2;
  logic [LANES-1:0]        fits;
  logic [LANES-1:0]        reaches_next;
  logic [LANES-1:0]        accept;
  logic [7:0]              rotated [LANES][8];
  logic [LINE_BYTES-1:0]   covers [LANES];
  logic [LINE_BYTES-1:0]   into_low [LANES];
  logic [LINE_BYTES-1:0]   into_next [LANES];

  // Decisions
  logic                    all_taken;
  logic                    first_flush;
  logic                    beyond_low;
  logic                    slide;
  logic                    move;
  logic                    jump;
  logic                    advance;
  logic                    emit;
  logic                    emit_high;
  logic                    emit_any;
  logic [HALF_ADDR_W-1:0]  first_half;
  logic [LANES-1:0]        first_lane;

  logic [LINE_W-1:0]       next_data;
  logic [LINE_BYTES-1:0]   next_mask;
  logic [LINE_BYTES-1:0]   low_written;
  logic                    drain_high;
  logic [HALF_W-1:0]       out_data;
  logic [HALF_BYTES-1:0]   out_mask;
  logic                    out_load;
  logic                    out_gclk;

  assign in_ready = (queue_count != 2'd2);
  assign push = in_ready & ((|lane_valid) | lane_end);
  assign head_valid = (queue_count != 2'd0) & ~draining;
  assign out_free = ~hl_valid | hl_ready;

  assign low_slot = window_half[0];
  assign low_data = low_slot ? window_data[511:256] : window_data[255:0];
  assign high_data = low_slot ? window_data[255:0] : window_data[511:256];
  assign low_mask = low_slot ? window_mask[63:32] : window_mask[31:0];
  assign high_mask = low_slot ? window_mask[31:0] : window_mask[63:32];

  // Slot states
  // Each slot is reduced before the low and high choice, so the choice does
  // not fan out to every mask bit first.
  assign slot_full = {&window_mask[63:32], &window_mask[31:0]};
  assign slot_empty = {~(|window_mask[63:32]), ~(|window_mask[31:0])};
  assign low_full = low_slot ? slot_full[1] : slot_full[0];
  assign low_empty = low_slot ? slot_empty[1] : slot_empty[0];
  assign high_empty = low_slot ? slot_empty[0] : slot_empty[1];
  assign window_empty = &slot_empty;

  // Lane addresses from the group base
  // The offsets are short, so an address is kept as the base's high part and
  // a low sum whose top bit is the carry into it. A field's half is then
  // compared in two parts, and the high part once for all lanes.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_low[LOW_W*l +: LOW_W] = {1'b0, lane_dest_base[DEST_OFFSET_W-1:0]} +
                                   {1'b0, lane_dest_offset[DEST_OFFSET_W*l +: DEST_OFFSET_W]};
      lane_spill[l] = ({1'b0, lane_low[LOW_W*l +: 5]} + (6'd1 << lane_dst[2*l +: 2])) > 6'd32;
      lane_top[l] = ({1'b0, lane_low[LOW_W*l +: 5]} + (6'd1 << lane_dst[2*l +: 2])) >= 6'd32;
    end
  end

  // Half distances inside a group
  // A window that jumps to a group's first field, or is placed there, takes
  // its flags from here. The distance is taken from the offsets above bit 4
  // and the carries of bits 4:0 into them, so it does not wait for the sums.
  always_comb begin
    logic [LANES-1:0] low_carry;

    for (int l = 0; l < LANES; l++) begin
      low_carry[l] = ({1'b0, lane_dest_base[4:0]} + {1'b0, lane_dest_offset[DEST_OFFSET_W*l +: 5]}) > 6'd31;
    end
    for (int l = 1; l < LANES; l++) begin
      for (int f = 0; f < l; f++) begin
        logic [LOW_W-6:0] high_difference;

        high_difference = {1'b0, lane_dest_offset[DEST_OFFSET_W*l + 5 +: DEST_OFFSET_W-5]} -
                          {1'b0, lane_dest_offset[DEST_OFFSET_W*f + 5 +: DEST_OFFSET_W-5]};
        for (int k = 0; k < 3; k++) begin
          lane_relative[3*(l*(l-1)/2+f) + k] = (high_difference == (LOW_W-5)'(k) + (LOW_W-5)'(low_carry[f]) - (LOW_W-5)'(low_carry[l]));
        end
      end
    end
  end

  // Window placed at once
  // A group that arrives at an empty queue and an empty window sets the window
  // at its first field on the way in, so a message's first group does not
  // spend a cycle on the jump.
  assign base_high_next = lane_dest_base[ADDR_W-1:DEST_OFFSET_W] + HIGH_W'(1);
  assign place = push & (queue_count == 2'd0) & window_empty & ~draining & (|lane_valid);

  always_comb begin
    logic [LOW_W-1:0] first_low;
    logic [LANES-1:0] first_valid;

    first_low = lane_low[LOW_W*(LANES-1) +: LOW_W];
    first_valid = '0;
    first_valid[LANES-1] = 1'b1;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_valid[l]) begin
        first_low = lane_low[LOW_W*l +: LOW_W];
        first_valid = '0;
        first_valid[l] = 1'b1;
      end
    end
    place_half = {first_low[LOW_W-1] ? base_high_next : lane_dest_base[ADDR_W-1:DEST_OFFSET_W], first_low[LOW_W-2:5]};
    for (int l = 0; l < LANES; l++) begin
      place_flags[l] = {3'b000, first_valid[l]};
      for (int f = 0; f < l; f++) begin
        if (first_valid[f]) begin
          place_flags[l] = {1'b0, lane_relative[3*(l*(l-1)/2+f) +: 3]};
        end
      end
    end
  end

  // Queue entries
  // The queue is a ring of two, so a pop only turns the read slot and no wide
  // bank loads on the late accept decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      read_copy <= '0;
      read_addr_copy <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      read_copy <= {LANES{read_slot ^ pop}};
      read_addr_copy <= {LANES{read_slot ^ pop}};
    end
  end

  // The first group with fields after an end group starts a message
  always_ff @(posedge clk) begin
    if (rst) begin
      starting <= 1'b1;
    end else if (push) begin
      starting <= lane_end | (starting & ~(|lane_valid));
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                    entry_push;
    logic                    entry_gclk;
    logic [LANES-1:0]        pending;
    logic [LANES*64-1:0]     value;
    logic [HIGH_W-1:0]       high;
    logic [LANES*LOW_W-1:0]  low;
    logic [LANES*2-1:0]      dst;
    logic [LANES-1:0]        spill;
    logic [LANES-1:0]        top;
    logic [PAIRS*3-1:0]      relative;
    logic [3:0]              flags [LANES];
    logic                    last;
    logic                    first;

    assign entry_push = push & (write_slot == 1'(e));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      value <= lane_value;
      high <= lane_dest_base[ADDR_W-1:DEST_OFFSET_W];
      low <= lane_low;
      dst <= lane_dst;
      spill <= lane_spill;
      top <= lane_top;
      relative <= lane_relative;
      last <= lane_end;
      first <= starting & (|lane_valid);
    end

    always_ff @(posedge clk) begin
      if (entry_push) begin
        pending <= lane_valid;
      end else if (read_slot == 1'(e)) begin
        pending <= pending & ~accept;
      end
    end

    // Flags hold the compares with H to H+3 of the window as it was, and the
    // head reads them one place up after an advance. The advance then never
    // reaches a compare. The head keeps what it read and adds H+3, an entry
    // behind it takes fresh compares, and a jump takes the lane distances.
    always_ff @(posedge clk) begin
      if (entry_push & place) begin
        flags <= place_flags;
      end else if (entry_push | (read_slot != 1'(e))) begin
        flags <= fresh_flags;
      end else if (jump) begin
        flags <= jump_flags;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          flags[l] <= {at_half_3[l], head_flags[l]};
        end
      end
    end
  end

  // Head of the queue
  // Each lane reads through its own copies of the read slot, so the wide
  // selects need no deep buffer tree.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_pending[l] = read_copy[l] ? g_entry[1].pending[l] : g_entry[0].pending[l];
      head_value[64*l +: 64] = read_copy[l] ? g_entry[1].value[64*l +: 64] : g_entry[0].value[64*l +: 64];
      head_low[LOW_W*l +: LOW_W] = read_addr_copy[l] ? g_entry[1].low[LOW_W*l +: LOW_W] : g_entry[0].low[LOW_W*l +: LOW_W];
      head_dst[2*l +: 2] = read_copy[l] ? g_entry[1].dst[2*l +: 2] : g_entry[0].dst[2*l +: 2];
      head_spill[l] = read_copy[l] ? g_entry[1].spill[l] : g_entry[0].spill[l];
      head_top[l] = read_copy[l] ? g_entry[1].top[l] : g_entry[0].top[l];
      head_flags[l] = advanced_copy[l] ? (read_copy[l] ? g_entry[1].flags[l][3:1] : g_entry[0].flags[l][3:1])
                                       : (read_copy[l] ? g_entry[1].flags[l][2:0] : g_entry[0].flags[l][2:0]);
    end
  end

  assign head_high = read_slot ? g_entry[1].high : g_entry[0].high;
  assign head_relative = read_slot ? g_entry[1].relative : g_entry[0].relative;
  assign head_end = read_slot ? g_entry[1].last : g_entry[0].last;
  assign head_first = read_slot ? g_entry[1].first : g_entry[0].first;

  // Where each field falls
  // into_low is a byte of half H, into_next a byte of H+1 or H+2, whose slots
  // differ from H's except for H+2, which only arrives with a slide.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] bytes;
      logic [7:0] pattern;
      logic [15:0] spread;
      logic [63:0] value;

      bytes = 4'd1 << head_dst[2*l +: 2];
      pattern = 8'((9'd1 << bytes) - 9'd1);
      value = head_value[64*l +: 64];
      field_pos[l] = head_low[LOW_W*l +: 6];
      at_half_0[l] = head_flags[l][0];
      at_half_1[l] = head_flags[l][1];
      at_half_2[l] = head_flags[l][2];
      reaches_next[l] = (at_half_1[l] & head_spill[l]) | at_half_2[l];
      fits[l] = at_half_0[l] | at_half_1[l] | (at_half_2[l] & ~head_spill[l]);
      spread = {8'h00, pattern} << field_pos[l][2:0];
      for (int b = 0; b < 8; b++) begin
        logic [2:0] source_byte;

        source_byte = 3'(b) - field_pos[l][2:0];
        rotated[l][b] = value[8*source_byte +: 8];
      end
      for (int b = 0; b < LINE_BYTES; b++) begin
        logic in_first;
        logic in_low;

        covers[l][b] = ((3'(b / 8) == field_pos[l][5:3]) & spread[b % 8]) |
                       ((3'(b / 8) == 3'(field_pos[l][5:3] + 3'd1)) & spread[8 + b % 8]);
        in_first = ((b / 32) == 32'(field_pos[l][5]));
        in_low = ((b / 32) == 32'(low_slot));
        into_low[l][b] = covers[l][b] & in_first & at_half_0[l];
        into_next[l][b] = covers[l][b] & (in_low ? (in_first ? at_half_2[l] : at_half_1[l])
                                                 : (in_first ? at_half_1[l] : at_half_0[l]));
      end
    end
  end

  // Accepted prefix of the head group
  // A lane passes when it is not pending or can be taken, and a pending lane
  // is taken when every lane before it passes. Written flat so that no lane
  // waits on a chain through the ones before it.
  always_comb begin
    logic [LANES-1:0] passes;

    for (int l = 0; l < LANES; l++) begin
      passes[l] = ~head_pending[l] | (fits[l] & (out_free | ~reaches_next[l]));
    end
    accept = '0;
    for (int l = 0; l < LANES; l++) begin
      logic leading;

      leading = head_valid;
      for (int m = 0; m < l; m++) begin
        leading = leading & passes[m];
      end
      accept[l] = leading & head_pending[l] & passes[l];
    end
  end

  assign all_taken = head_valid & ((head_pending & ~accept) == '0);
  assign pop = all_taken;

  // Besides reaching H+2, a full low half slides the window, so a half leaves
  // as soon as nothing more can be added to it. The last group of a message
  // drains the window.
  assign slide = (|(accept & reaches_next)) |
                 (out_free & ~draining & (low_full | (all_taken & (head_end | (head_first & beyond_low)))));

  // A message's first group sends the low half at once to bound the latency
  // of the first field. Where none of its fields reaches the top of H, the
  // window stays, so the fields after it in the same half need no jump back.
  // The half keeps its bytes and is sent again once full or when the window
  // moves on, so a half that the first group only starts still slides as soon
  // as it fills. Otherwise it slides.
  assign beyond_low = |(head_pending & (at_half_1 | at_half_2 | (at_half_0 & head_top)));
  assign first_flush = out_free & all_taken & head_first & ~beyond_low & ~slide;

  // A first pending field that fits nowhere moves the window, unless a full
  // low half slides it first. Nothing is taken then, so the move needs no
  // accept decision.
  assign move = head_valid & (|(first_lane & head_pending & ~fits)) & ~(out_free & low_full) &
                (out_free | low_empty);
  assign jump = move & high_empty;
  assign advance = slide | (move & ~jump) | (draining & emit & ~emit_high);

  always_comb begin
    logic [LOW_W-1:0] first_low;

    first_low = head_low[LOW_W*(LANES-1) +: LOW_W];
    first_lane = '0;
    first_lane[LANES-1] = 1'b1;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (head_pending[l]) begin
        first_low = head_low[LOW_W*l +: LOW_W];
        first_lane = '0;
        first_lane[l] = 1'b1;
      end
    end
    first_half = {first_low[LOW_W-1] ? head_high + HIGH_W'(1) : head_high, first_low[LOW_W-2:5]};
    for (int l = 0; l < LANES; l++) begin
      jump_flags[l] = {3'b000, first_lane[l]};
      for (int f = 0; f < l; f++) begin
        if (first_lane[f]) begin
          jump_flags[l] = {1'b0, head_relative[3*(l*(l-1)/2+f) +: 3]};
        end
      end
    end
  end

  // Compares for the next cycle
  // Only H is held. H+1 to H+3 share its high part, or carry one into it, so
  // a high part is compared with H's, one less and one more, and the low
  // parts decide the rest.
  always_ff @(posedge clk) begin
    if (rst) begin
      advanced_copy <= '0;
    end else begin
      advanced_copy <= {LANES{advance}};
    end
  end

  assign window_high = window_half[HALF_ADDR_W-1:HALF_LOW_W];
  assign window_high_less = window_high - HIGH_W'(1);
  assign window_high_more = window_high + HIGH_W'(1);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [HALF_LOW_W:0] low_sum;

      low_sum = {1'b0, window_half[HALF_LOW_W-1:0]} + (HALF_LOW_W+1)'(k);
      window_low[k] = low_sum[HALF_LOW_W-1:0];
      window_wraps[k] = low_sum[HALF_LOW_W];
    end
  end

  assign window_half_1 = {window_wraps[1] ? window_high_more : window_high, window_low[1]};

  always_comb begin
    logic [HIGH_W-1:0] source_high;
    logic              high_less;
    logic              high_same;
    logic              high_more;
    logic [3:0]        same_high;
    logic [3:0]        carry_high;
    logic              head_less;
    logic              head_same;
    logic              head_more;
    logic              head_same_high;
    logic              head_carry_high;

    source_high = push ? lane_dest_base[ADDR_W-1:DEST_OFFSET_W] : (read_slot ? g_entry[0].high : g_entry[1].high);
    high_less = (source_high == window_high_less);
    high_same = (source_high == window_high);
    high_more = (source_high == window_high_more);
    for (int k = 0; k < 4; k++) begin
      same_high[k] = window_wraps[k] ? high_more : high_same;
      carry_high[k] = window_wraps[k] ? high_same : high_less;
    end
    head_less = (head_high == window_high_less);
    head_same = (head_high == window_high);
    head_more = (head_high == window_high_more);
    head_same_high = window_wraps[3] ? head_more : head_same;
    head_carry_high = window_wraps[3] ? head_same : head_less;
    for (int l = 0; l < LANES; l++) begin
      logic [LOW_W-1:0] source_low;
      logic [LOW_W-1:0] field_low;

      source_low = push ? lane_low[LOW_W*l +: LOW_W]
                        : (read_slot ? g_entry[0].low[LOW_W*l +: LOW_W] : g_entry[1].low[LOW_W*l +: LOW_W]);
      for (int k = 0; k < 4; k++) begin
        fresh_flags[l][k] = (source_low[LOW_W-2:5] == window_low[k]) &
                            (source_low[LOW_W-1] ? carry_high[k] : same_high[k]);
      end
      field_low = head_low[LOW_W*l +: LOW_W];
      at_half_3[l] = (field_low[LOW_W-2:5] == window_low[3]) &
                     (field_low[LOW_W-1] ? head_carry_high : head_same_high);
    end
  end

  // Byte merge, the later lane winning
  // Bytes of H+2 go ahead of those of H in the low slot, since H leaves
  // through the output in the same cycle. That keeps the slide out of the
  // window's data.
  always_comb begin
    next_data = window_data;
    next_mask = '0;
    for (int b = 0; b < LINE_BYTES; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (accept[l] & into_low[l][b]) begin
          next_data[8*b +: 8] = rotated[l][b % 8];
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (accept[l] & into_next[l][b]) begin
          next_data[8*b +: 8] = rotated[l][b % 8];
          next_mask[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    window_data <= next_data;
  end

  // What leaves this cycle
  always_comb begin
    emit = 1'b0;
    emit_high = 1'b0;
    if (slide | first_flush) begin
      emit = 1'b1;
    end else if (move) begin
      emit = ~low_empty;
    end else if (draining & out_free) begin
      emit = ~window_empty;
      emit_high = low_empty;
    end
  end

  assign drain_high = draining & low_empty;

  always_comb begin
    low_written = '0;
    for (int l = 0; l < LANES; l++) begin
      if (accept[l]) begin
        low_written = low_written | into_low[l];
      end
    end
    out_data = low_data;
    for (int b = 0; b < HALF_BYTES; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (accept[l] & (low_slot ? into_low[l][32 + b] : into_low[l][b])) begin
          out_data[8*b +: 8] = rotated[l][b % 8];
        end
      end
    end
    out_mask = low_mask | (low_slot ? low_written[63:32] : low_written[31:0]);
    if (drain_high) begin
      out_data = high_data;
      out_mask = high_mask;
    end
    // A lane taken into H writes at least one of its bytes
    emit_any = emit & (drain_high ? ~high_empty : (~low_empty | (|(accept & at_half_0))));
  end

  // Half-line output
  // The output bank loads whenever it is free and the window or the queue holds
  // something, so its clock gate sees no late decision. Only hl_valid waits
  // for the emit.
  assign out_load = out_free & ((queue_count != 2'd0) | ~window_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      hl_valid <= 1'b0;
    end else if (out_free) begin
      hl_valid <= emit_any;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    hl_addr <= drain_high ? window_half_1 : window_half;
    hl_data <= out_data;
    hl_mask <= out_mask;
  end

  // Window update
  // The low half is cleared when it leaves or the window moves, the high half
  // when the window jumps or drains it. Bytes of H+2 only come with a slide.
  assign clear_low = slide | move | (draining & emit);
  assign clear_high = jump | (draining & emit & emit_high);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_mask <= '0;
    end else begin
      for (int b = 0; b < LINE_BYTES; b++) begin
        logic keep;

        keep = ((b / 32) == 32'(low_slot)) ? ~clear_low : ~clear_high;
        window_mask[b] <= (keep & (window_mask[b] | low_written[b])) | next_mask[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
    end else if (draining) begin
      draining <= ~(emit & (emit_high | high_empty)) & ~window_empty;
    end else if (~move) begin
      draining <= all_taken & head_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_half <= '0;
    end else if (place) begin
      window_half <= place_half;
    end else if (jump) begin
      window_half <= first_half;
    end else if (advance) begin
      window_half <= window_half_1;
    end
  end

  assign pack_idle = (queue_count == 2'd0) & ~draining & window_empty & ~hl_valid;

endmodule
