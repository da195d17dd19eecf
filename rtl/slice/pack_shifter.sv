// Pack shifter
// Converted fields wait in a two-group queue, then merge into a window of two
// half-lines (H and H+1) held circularly by byte address modulo 64, so a field's
// bytes land at its own address bits 5:0 and only the half numbers are compared.
// A group that reaches half H+2 emits H and slides the window in the same cycle.
// A field outside the window makes the window emit and move on. The end of a
// message drains both halves.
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

  // Group queue, entry 0 at the head
  logic [1:0]              queue_count;
  logic [LANES-1:0]        queue_pending [2];
  logic [LANES*64-1:0]     queue_value [2];
  logic [LANES*ADDR_W-1:0] queue_addr [2];
  logic [LANES*2-1:0]      queue_dst [2];
  logic                    queue_end [2];
  logic                    queue_first [2];
  logic                    group_flush;
  logic                    starting;

  // Window
  logic [HALF_ADDR_W-1:0]  window_half;
  logic [HALF_ADDR_W-1:0]  window_half_1;
  logic [HALF_ADDR_W-1:0]  window_half_2;
  logic [LINE_W-1:0]       window_data;
  logic [LINE_BYTES-1:0]   window_mask;
  logic                    draining;

  logic                    push;
  logic                    pop;
  logic                    into_head;
  logic                    into_tail;
  logic [LANES*ADDR_W-1:0] lane_addr;
  logic                    out_gclk;
  logic [LANES*64-1:0]     head_value;
  logic [LANES*ADDR_W-1:0] head_addr;
  logic [LANES*2-1:0]      head_dst;
  logic                    head_end;
  logic                    head_first;
  logic [LANES*64-1:0]     tail_value;
  logic [LANES*ADDR_W-1:0] tail_addr;
  logic [LANES*2-1:0]      tail_dst;
  logic                    tail_end;
  logic                    tail_first;
  logic                    head_valid;
  logic                    out_free;
  logic                    low_slot;
  logic [HALF_BYTES-1:0]   low_mask;
  logic [HALF_BYTES-1:0]   high_mask;

  logic [HALF_ADDR_W-1:0]  field_half [LANES];
  logic [5:0]              field_pos [LANES];
  logic [LANES-1:0]        spill;
  logic [LANES-1:0]        at_half_0;
  logic [LANES-1:0]        at_half_1;
  logic [LANES-1:0]        at_half_2;
  logic [LANES-1:0]        fits;
  logic [LANES-1:0]        reaches_next;
  logic [LANES-1:0]        accept;
  logic [7:0]              rotated [LANES][8];
  logic [15:0]             spread [LANES];

  logic                    slide;
  logic                    blocked;
  logic                    move;
  logic [HALF_ADDR_W-1:0]  first_half;
  logic                    all_taken;

  logic [LINE_W-1:0]       merged_data;
  logic [LINE_BYTES-1:0]   merged_mask;
  logic [LINE_W-1:0]       next_data;
  logic [LINE_BYTES-1:0]   next_mask;

  logic                    emit;
  logic                    emit_high;
  logic [HALF_W-1:0]       emit_data;
  logic [HALF_BYTES-1:0]   emit_mask;

  assign in_ready = (queue_count != 2'd2);
  assign push = in_ready & ((|lane_valid) | lane_end);
  assign head_valid = (queue_count != 2'd0) & ~draining;
  assign out_free = ~hl_valid | hl_ready;

  assign low_slot = window_half[0];
  assign low_mask = low_slot ? window_mask[63:32] : window_mask[31:0];
  assign high_mask = low_slot ? window_mask[31:0] : window_mask[63:32];

  // Where each field falls
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] bytes;
      logic [7:0] pattern;
      logic [63:0] value;

      bytes = 4'd1 << queue_dst[0][2*l +: 2];
      pattern = 8'((9'd1 << bytes) - 9'd1);
      value = queue_value[0][64*l +: 64];
      field_half[l] = queue_addr[0][ADDR_W*l + 5 +: HALF_ADDR_W];
      field_pos[l] = queue_addr[0][ADDR_W*l +: 6];
      spill[l] = ({1'b0, field_pos[l][4:0]} + {2'b00, bytes}) > 6'd32;
      at_half_0[l] = (field_half[l] == window_half);
      at_half_1[l] = (field_half[l] == window_half_1);
      at_half_2[l] = (field_half[l] == window_half_2);
      reaches_next[l] = (at_half_1[l] & spill[l]) | at_half_2[l];
      fits[l] = at_half_0[l] | at_half_1[l] | (at_half_2[l] & ~spill[l]);
      spread[l] = {8'h00, pattern} << field_pos[l][2:0];
      for (int b = 0; b < 8; b++) begin
        logic [2:0] source_byte;

        source_byte = 3'(b) - field_pos[l][2:0];
        rotated[l][b] = value[8*source_byte +: 8];
      end
    end
  end

  // Accepted prefix of the head group
  always_comb begin
    logic open;

    open = head_valid;
    blocked = 1'b0;
    accept = '0;
    for (int l = 0; l < LANES; l++) begin
      if (open & queue_pending[0][l]) begin
        if (fits[l] & (out_free | ~reaches_next[l])) begin
          accept[l] = 1'b1;
        end else begin
          open = 1'b0;
          blocked = fits[l];
        end
      end
    end
  end

  assign all_taken = head_valid & ((queue_pending[0] & ~accept) == '0);

  // Besides reaching H+2, a full low half slides the window, so a half leaves
  // as soon as nothing more can be added to it. The last group of a message
  // drains the window, and its first group sends the low half at once to bound
  // the latency of the first field.
  assign group_flush = all_taken & (queue_end[0] | queue_first[0]);
  assign slide = (|(accept & reaches_next)) |
                 (out_free & ~draining & ((low_mask == '1) | group_flush));

  // A field that fits nowhere moves the window once nothing was taken
  assign move = head_valid & (accept == '0) & ~all_taken & ~blocked & ~slide & (out_free | (low_mask == '0));

  always_comb begin
    first_half = field_half[LANES-1];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (queue_pending[0][l]) begin
        first_half = field_half[l];
      end
    end
  end

  // Byte merge, the later lane winning
  always_comb begin
    merged_data = window_data;
    merged_mask = window_mask;
    next_data = '0;
    next_mask = '0;
    for (int b = 0; b < LINE_BYTES; b++) begin
      for (int l = 0; l < LANES; l++) begin
        logic hit;
        logic in_low;

        hit = ((3'(b / 8) == field_pos[l][5:3]) & spread[l][b % 8]) |
              ((3'(b / 8) == 3'(field_pos[l][5:3] + 3'd1)) & spread[l][8 + b % 8]);
        in_low = ((b / 32) == 32'(low_slot));
        if (accept[l] & hit) begin
          if (in_low ? at_half_0[l] : (at_half_0[l] | at_half_1[l])) begin
            merged_data[8*b +: 8] = rotated[l][b % 8];
            merged_mask[b] = 1'b1;
          end
          if (in_low & (at_half_1[l] | at_half_2[l])) begin
            next_data[8*b +: 8] = rotated[l][b % 8];
            next_mask[b] = 1'b1;
          end
        end
      end
    end
  end

  // What leaves this cycle
  always_comb begin
    emit = 1'b0;
    emit_high = 1'b0;
    if (slide) begin
      emit = 1'b1;
    end else if (move) begin
      emit = (low_mask != '0);
    end else if (draining & out_free) begin
      emit = (window_mask != '0);
      emit_high = (low_mask == '0);
    end
  end

  always_comb begin
    if (low_slot ^ emit_high) begin
      emit_data = merged_data[511:256];
      emit_mask = merged_mask[63:32];
    end else begin
      emit_data = merged_data[255:0];
      emit_mask = merged_mask[31:0];
    end
  end

  // Half-line output
  always_ff @(posedge clk) begin
    if (rst) begin
      hl_valid <= 1'b0;
    end else if (emit & (emit_mask != '0)) begin
      hl_valid <= 1'b1;
    end else if (hl_ready) begin
      hl_valid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    hl_addr <= emit_high ? window_half_1 : window_half;
    hl_data <= emit_data;
    hl_mask <= emit_mask;
  end

  // Window update
  always_ff @(posedge clk) begin
    if (rst) begin
      window_mask <= '0;
      draining <= 1'b0;
    end else if (slide) begin
      window_mask <= low_slot ? {next_mask[63:32], merged_mask[31:0]}
                              : {merged_mask[63:32], next_mask[31:0]};
      draining <= all_taken & queue_end[0];
    end else if (move) begin
      if (high_mask == '0) begin
        window_mask <= '0;
      end else begin
        window_mask <= low_slot ? {32'h0, window_mask[31:0]} : {window_mask[63:32], 32'h0};
      end
    end else if (draining) begin
      if (emit & emit_high) begin
        window_mask <= '0;
      end else if (emit) begin
        window_mask <= low_slot ? {32'h0, window_mask[31:0]} : {window_mask[63:32], 32'h0};
      end
      draining <= ~(emit & (emit_high | (high_mask == '0))) & (window_mask != '0);
    end else begin
      window_mask <= merged_mask;
      draining <= all_taken & queue_end[0];
    end
  end

  always_ff @(posedge clk) begin
    if (slide) begin
      window_data <= low_slot ? {next_data[511:256], merged_data[255:0]}
                              : {merged_data[511:256], next_data[255:0]};
    end else begin
      window_data <= merged_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_half <= '0;
      window_half_1 <= HALF_ADDR_W'(1);
      window_half_2 <= HALF_ADDR_W'(2);
    end else if (move & (high_mask == '0)) begin
      window_half <= first_half;
      window_half_1 <= first_half + HALF_ADDR_W'(1);
      window_half_2 <= first_half + HALF_ADDR_W'(2);
    end else if (slide | move | (draining & emit & ~emit_high)) begin
      window_half <= window_half_1;
      window_half_1 <= window_half_2;
      window_half_2 <= window_half_2 + HALF_ADDR_W'(1);
    end
  end

  // Group queue
  assign pop = all_taken;

  // The first group with fields after an end group starts a message
  always_ff @(posedge clk) begin
    if (rst) begin
      starting <= 1'b1;
    end else if (push) begin
      starting <= lane_end | (starting & ~(|lane_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // Lane addresses from the group base
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_addr[ADDR_W*l +: ADDR_W] = lane_dest_base + ADDR_W'(lane_dest_offset[DEST_OFFSET_W*l +: DEST_OFFSET_W]);
    end
  end

  assign into_head = push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & pop));
  assign into_tail = push & ~into_head & (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (into_head) begin
      queue_pending[0] <= lane_valid;
    end else if (pop) begin
      queue_pending[0] <= queue_pending[1];
    end else begin
      queue_pending[0] <= queue_pending[0] & ~accept;
    end
    if (into_tail) begin
      queue_pending[1] <= lane_valid;
    end
  end

  // Queue entries
  // They load on the pop decision, which settles too late for a clock gate's
  // enable, so they keep plain load enables.
  always_ff @(posedge clk) begin
    if (into_head) begin
      head_value <= lane_value;
      head_addr <= lane_addr;
      head_dst <= lane_dst;
      head_end <= lane_end;
      head_first <= starting & (|lane_valid);
    end else if (pop) begin
      head_value <= tail_value;
      head_addr <= tail_addr;
      head_dst <= tail_dst;
      head_end <= tail_end;
      head_first <= tail_first;
    end
  end

  always_ff @(posedge clk) begin
    if (into_tail) begin
      tail_value <= lane_value;
      tail_addr <= lane_addr;
      tail_dst <= lane_dst;
      tail_end <= lane_end;
      tail_first <= starting & (|lane_valid);
    end
  end

  assign queue_value = '{head_value, tail_value};
  assign queue_addr = '{head_addr, tail_addr};
  assign queue_dst = '{head_dst, tail_dst};
  assign queue_end = '{head_end, tail_end};
  assign queue_first = '{head_first, tail_first};

  assign pack_idle = (queue_count == 2'd0) & ~draining & (window_mask == '0) & ~hl_valid;

endmodule
