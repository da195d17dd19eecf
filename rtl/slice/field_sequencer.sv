// Field sequencer
// A generator turns each job into groups of LANES consecutive fields, running
// across record ends, and steps the record's payload offset and struct address
// by multiples of the record size and stride instead of multiplying. While a
// layout is still loading, a group's leading lanes leave as their fields arrive.
// The groups pass a descriptor read stage and an address stage, and the issue
// stage hands each lane to the extractor once its bytes are in the window, in
// lane order.
// The same stages carry markers that retire descriptor writes and run flushes in
// message order. The sequencer also runs the window's fetches from the ring.
module field_sequencer
  import scatter_pkg::*;
#(
  parameter int DEST_OFFSET_W = $clog2((LANES + 1) * 65536)
)
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    bist_active,

  // Jobs from the table loader
  input  logic                    job_valid,
  output logic                    job_ready,
  input  logic [1:0]              job_kind,
  input  logic [2:0]              job_slot,
  input  logic                    job_file,
  input  logic [15:0]             job_count,
  input  logic [ADDR_W-1:0]       job_base,
  input  logic [7:0]              job_start,
  input  logic [7:0]              job_limit,
  output logic                    file_release,
  output logic                    release_file,

  // Descriptor write in the loader
  input  logic                    load_desc,
  input  logic [7:0]              load_entry,

  // Layout of the generator's file
  output logic                    head_file,
  input  logic [5:0]              head_fields,
  input  logic [2:0]              head_lane_mod,
  input  logic [2:0]              head_lane_div,
  input  logic [LANES*5-1:0]      job_init_field,
  input  logic [LANES*3-1:0]      job_init_step,
  input  logic [LANES-1:0]        job_init_carry,
  input  logic [(LANES+1)*12-1:0] head_size_mult,
  input  logic [(LANES+1)*19-1:0] head_stride_mult,
  output logic                    lane_file,
  output logic [LANES*5-1:0]      lane_index,
  input  logic [5:0]              lane_loaded,
  input  logic [LANES*32-1:0]     lane_entry,

  // Message queue
  input  logic [7:0]              msg_complete,
  input  logic [8*25-1:0]         msg_length,
  input  logic [8*8-1:0]          msg_end,
  output logic                    msg_retire,

  // Staging ring
  input  logic [7:0]              stage_written,
  input  logic                    stage_write,
  output logic [7:0]              stage_tail,
  output logic                    fetch_valid,
  output logic [STAGE_ADDR_W-1:0] fetch_entry,
  input  logic                    fetch_grant,

  // Issued fields
  input  logic                    advance,
  output logic [LANES-1:0]        issue_valid,
  output logic [LANES*6-1:0]      issue_offset,
  output logic [LANES*3-1:0]      issue_size,
  output logic [LANES*2-1:0]      issue_dst,
  output logic [LANES-1:0]        issue_swap,
  output logic [LANES-1:0]        issue_sign,
  output logic [ADDR_W-1:0]       issue_dest_base,
  output logic [LANES*DEST_OFFSET_W-1:0] issue_dest_offset,
  output logic                    issue_end,

  // Flush
  input  logic                    pack_idle,
  output logic                    wc_flush,
  input  logic                    wc_flush_done
);

  localparam logic [1:0] KIND_DATA = OP_DATA[1:0];
  localparam logic [1:0] KIND_DESC = OP_DESC[1:0];
  localparam logic [1:0] KIND_FLUSH = OP_FLUSH[1:0];

  // Generator
  logic              gen_active;
  logic [1:0]        gen_kind;
  logic [2:0]        gen_slot;
  logic              gen_file;
  logic [1:0]        gen_tag;
  logic [16:0]       gen_count;
  logic [16:0]       gen_record;
  logic [4:0]        gen_field [LANES];
  logic [2:0]        gen_step [LANES];
  logic [24:0]       gen_pay;
  logic [11:0]       gen_stage;
  logic              gen_head_file;
  logic [ADDR_W-1:0] gen_dest;
  logic [1:0]        next_tag;
  logic              job_take;
  logic [LANES-1:0]  gen_carry;
  logic [4:0]        next_field [LANES];

  logic [2:0]        records_step;
  logic [11:0]       size_step;
  logic [18:0]       stride_step;
  logic [11:0]       lane_size_step [LANES];
  logic [18:0]       lane_stride_step [LANES];
  logic [LANES-1:0]  next_carry;
  logic [2:0]        next_step [LANES];
  logic [2:0]        step_index;
  logic [2:0]        lane_step_index [LANES];
  logic [11:0]       size_step_next;
  logic [18:0]       stride_step_next;
  logic [11:0]       lane_size_next [LANES];
  logic [18:0]       lane_stride_next [LANES];
  logic [16:0]       next_record;
  logic              gen_last;
  logic [LANES-1:0]  gen_lanes;

  // Descriptor stage
  logic              desc_valid;
  logic [1:0]        desc_kind;
  logic [2:0]        desc_slot;
  logic              desc_file;
  logic [1:0]        desc_tag;
  logic              desc_last;
  logic [ADDR_W-1:0] desc_dest;
  logic [LANES-1:0]  desc_lanes;
  logic [31:0]       desc_entry [LANES];
  logic [24:0]       desc_record [LANES];
  logic [11:0]       desc_stage [LANES];
  logic [18:0]       desc_stride_off [LANES];

  // Address stage, where lanes are issued
  logic              addr_valid;
  logic [1:0]        addr_kind;
  logic [2:0]        addr_slot;
  logic              addr_file;
  logic [1:0]        addr_tag;
  logic              addr_last;
  logic [LANES-1:0]  addr_pending;
  logic [11:0]       addr_pos [LANES];
  logic [7:0]        addr_last_entry [LANES];
  logic [24:0]       addr_pay_last [LANES];
  logic [ADDR_W-1:0] addr_dest_base;
  logic [DEST_OFFSET_W-1:0] addr_dest_offset [LANES];
  logic [6:0]        addr_control [LANES];

  // Issue
  logic              complete;
  logic [24:0]       length;
  logic [2:0]        slot_next;
  logic              slot_complete;
  logic [7:0]        slot_end;
  logic [LANES-1:0]  resident;
  logic [LANES-1:0]  outside;
  logic [LANES-1:0]  issue_mask;
  logic              abort;
  logic              addr_done;
  logic              message_end;
  logic              flush_wait;
  logic              flush_finish;
  logic              pipe_empty;
  logic              extract_busy_1;
  logic              extract_busy_2;
  logic [7:0]        issue_entry [LANES];

  logic              addr_free;
  logic              desc_move;
  logic              desc_free;
  logic              kill_desc;
  logic              kill_gen;
  logic              kill_addr;
  logic              aborted;
  logic [1:0]        aborted_tag;
  logic [LANES-1:0]  addr_outside;
  logic              desc_complete;
  logic [24:0]       desc_length;
  logic              gen_emit;
  logic              group_step;
  logic [LANES-1:0]  gen_sent;
  logic [LANES-1:0]  lane_send;
  logic              group_done;
  logic              issue_base_gclk;

  // Fetch
  logic [7:0]        fetch_ptr;
  logic [7:0]        fetch_ptr_q;
  logic [7:0]        ready_limit;
  logic              guard_valid;
  logic [7:0]        guard;
  logic              bound_valid;
  logic [2:0]        bound_slot;
  logic              bound_done;
  logic              take_data;
  logic              guard_seen;
  logic [7:0]        guard_entry;
  logic [7:0]        bound_end;
  logic [7:0]        limit;
  logic              take_written;
  logic [7:0]        guard_gap;
  logic [7:0]        ahead;
  logic              fetch_jump;
  logic              desc_retire;
  logic [7:0]        desc_end;
  logic [7:0]        desc_gap;
  logic              desc_drain;
  logic [7:0]        jump_gap;
  logic [7:0]        jump_target;
  logic [1:0]        bound_tag;
  logic              bound_behind;
  logic              bound_fetched;
  logic              desc_skip;
  logic              pipe_idle;
  logic [7:0]        follow_gap;
  logic [7:0]        follow_room;
  logic              follow;
  logic [7:0]        stall_entry;
  logic [7:0]        stall_gap;
  logic              stall_hold;
  logic              issue_stall;
  logic              gen_past;
  logic              desc_past;

  // A job is taken into the generator, which starts on it in the next cycle
  assign job_take = job_valid & job_ready;
  assign job_ready = ~gen_active & ~bist_active;
  assign next_tag = gen_tag + 2'd1;
  assign head_file = gen_active ? gen_head_file : job_file;

  // Generator step
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      gen_lanes[l] = (gen_record + 17'(gen_step[l])) < gen_count;
      if (gen_carry[l]) begin
        next_field[l] = 5'({1'b0, gen_field[l]} + {3'd0, head_lane_mod} - head_fields);
      end else begin
        next_field[l] = gen_field[l] + {2'd0, head_lane_mod};
      end
    end
    for (int l = 0; l < LANES; l++) begin
      next_carry[l] = ({1'b0, next_field[l]} + {3'd0, head_lane_mod}) >= head_fields;
      next_step[l] = gen_step[l] + 3'(gen_carry[l]) - 3'(gen_carry[0]);
    end
    records_step = head_lane_div + 3'(gen_carry[0]);
    next_record = gen_record + 17'(records_step);
    gen_last = (gen_kind != KIND_DATA) | (next_record >= gen_count);
  end

  // Multiples for the next group, looked up as the group before it leaves
  always_comb begin
    if (~gen_active) begin
      step_index = head_lane_div + 3'(job_init_carry[0]);
      for (int l = 0; l < LANES; l++) begin
        lane_step_index[l] = job_init_step[3*l +: 3];
      end
    end else begin
      step_index = head_lane_div + 3'(next_carry[0]);
      lane_step_index = next_step;
    end
    size_step_next = '0;
    stride_step_next = '0;
    for (int k = 0; k <= LANES; k++) begin
      if (step_index == 3'(k)) begin
        size_step_next = head_size_mult[12*k +: 12];
        stride_step_next = head_stride_mult[19*k +: 19];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_size_next[l] = '0;
      lane_stride_next[l] = '0;
      for (int k = 0; k <= LANES; k++) begin
        if (lane_step_index[l] == 3'(k)) begin
          lane_size_next[l] = head_size_mult[12*k +: 12];
          lane_stride_next[l] = head_stride_mult[19*k +: 19];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take | group_step) begin
      size_step <= size_step_next;
      stride_step <= stride_step_next;
      lane_size_step <= lane_size_next;
      lane_stride_step <= lane_stride_next;
    end
  end

  // Lanes whose fields have arrived
  // A lane leaves once its field is loaded and every lane before it has left or
  // leaves with it, so fields keep their order. The group steps on when its
  // last lane has gone. With the layout loaded every lane leaves at once.
  always_comb begin
    logic leading;

    leading = 1'b1;
    group_done = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      logic arrived;

      arrived = {1'b0, gen_field[l]} < lane_loaded;
      lane_send[l] = leading & ~gen_sent[l] & arrived;
      if (~gen_sent[l] & ~arrived) begin
        leading = 1'b0;
        group_done = 1'b0;
      end
    end
  end

  assign gen_emit = gen_active & desc_free & ~kill_gen & ((|lane_send) | (gen_kind != KIND_DATA));
  assign group_step = gen_emit & (group_done | (gen_kind != KIND_DATA));

  always_ff @(posedge clk) begin
    if (rst | job_take | group_step) begin
      gen_sent <= '0;
    end else if (gen_emit) begin
      gen_sent <= gen_sent | lane_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_active <= 1'b0;
      gen_tag <= '0;
    end else begin
      if (job_take) begin
        gen_tag <= next_tag;
      end
      if (job_take) begin
        gen_active <= 1'b1;
      end else if (kill_gen | (group_step & gen_last)) begin
        gen_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      gen_kind <= job_kind;
      gen_slot <= job_slot;
      gen_file <= job_file;
      gen_head_file <= job_file;
      gen_count <= {1'b0, job_count};
    end
    if (job_take) begin
      gen_record <= '0;
      gen_pay <= '0;
      gen_stage <= {job_start, 4'd0};
      gen_dest <= job_base;
      for (int l = 0; l < LANES; l++) begin
        gen_field[l] <= job_init_field[5*l +: 5];
        gen_step[l] <= job_init_step[3*l +: 3];
      end
      gen_carry <= job_init_carry;
    end else if (group_step) begin
      gen_record <= next_record;
      gen_pay <= gen_pay + 25'(size_step);
      gen_stage <= gen_stage + size_step;
      gen_dest <= gen_dest + 64'(stride_step);
      for (int l = 0; l < LANES; l++) begin
        gen_field[l] <= next_field[l];
        gen_carry[l] <= next_carry[l];
        gen_step[l] <= next_step[l];
      end
    end
  end

  // Descriptor stage
  assign lane_file = gen_file;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_index[5*l +: 5] = gen_field[l];
    end
  end

  // A message cut short by its payload drops its later groups in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      aborted <= 1'b0;
    end else begin
      aborted <= abort;
    end
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      aborted_tag <= addr_tag;
    end
  end

  assign kill_desc = aborted & desc_valid & (desc_tag == aborted_tag);
  assign kill_gen = aborted & gen_active & (gen_tag == aborted_tag);
  assign kill_addr = aborted & addr_valid & (addr_tag == aborted_tag);
  assign desc_move = desc_valid & addr_free & ~kill_desc;
  assign desc_free = ~desc_valid | desc_move | kill_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else if (gen_emit) begin
      desc_valid <= 1'b1;
    end else if (desc_free) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_emit) begin
      desc_kind <= gen_kind;
      desc_slot <= gen_slot;
      desc_file <= gen_file;
      desc_tag <= gen_tag;
      desc_last <= gen_last & (group_done | (gen_kind != KIND_DATA));
      desc_lanes <= (gen_kind == KIND_DATA) ? gen_lanes & lane_send : '0;
    end
  end

  // Descriptor stage lanes
  // These and the address stage load on the pipeline's moves, which settle too
  // late for a clock gate's enable.
  always_ff @(posedge clk) begin
    if (gen_emit) begin
      desc_dest <= gen_dest;
      for (int l = 0; l < LANES; l++) begin
        desc_entry[l] <= lane_entry[32*l +: 32];
        desc_record[l] <= gen_pay + 25'(lane_size_step[l]);
        desc_stage[l] <= gen_stage + lane_size_step[l];
        desc_stride_off[l] <= lane_stride_step[l];
      end
    end
  end

  // Address stage
  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
    end else if (desc_move) begin
      addr_valid <= 1'b1;
    end else if (addr_free) begin
      addr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_move) begin
      addr_kind <= desc_kind;
      addr_slot <= desc_slot;
      addr_file <= desc_file;
      addr_tag <= desc_tag;
      addr_last <= desc_last;
      addr_pending <= desc_lanes;
    end else begin
      addr_pending <= addr_pending & ~issue_mask;
    end
  end

  // Address stage lanes, with the struct address kept as a base and an offset a lane
  always_ff @(posedge clk) begin
    if (desc_move) begin
      addr_dest_base <= desc_dest;
      for (int l = 0; l < LANES; l++) begin
        logic [8:0] source_offset;
        logic [9:0] source_last;

        source_offset = desc_entry[l][31:23];
        source_last = {1'b0, source_offset} + {7'd0, desc_entry[l][2:0]};
        addr_pos[l] <= desc_stage[l] + {3'd0, source_offset};
        addr_last_entry[l] <= 8'((desc_stage[l] + {2'd0, source_last}) >> 4);
        addr_pay_last[l] <= desc_record[l] + 25'(source_last);
        addr_dest_offset[l] <= DEST_OFFSET_W'(desc_stride_off[l]) + DEST_OFFSET_W'(desc_entry[l][22:7]);
        addr_control[l] <= desc_entry[l][6:0];
      end
    end
  end

  // Payload end check, kept in flops
  // The message's length is known once its last chunk is written, and that entry
  // takes three cycles to reach the window, so a check a cycle old is current
  // whenever a field of that entry can issue.
  assign desc_complete = msg_complete[desc_slot];
  assign desc_length = msg_length[25*desc_slot +: 25];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (desc_move) begin
        addr_outside[l] <= desc_complete &
                           ((desc_record[l] + 25'(desc_entry[l][31:23]) + 25'(desc_entry[l][2:0])) >= desc_length);
      end else begin
        addr_outside[l] <= complete & (addr_pay_last[l] >= length);
      end
    end
  end

  // Issue check
  assign complete = msg_complete[addr_slot];
  assign length = msg_length[25*addr_slot +: 25];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] room;

      room = ready_limit - addr_last_entry[l];
      resident[l] = (room != 8'd0) & (room <= 8'd128);
      outside[l] = addr_outside[l];
    end
  end

  always_comb begin
    logic open;

    open = addr_valid & (addr_kind == KIND_DATA) & advance & ~kill_addr;
    issue_mask = '0;
    abort = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (open & addr_pending[l]) begin
        if (outside[l]) begin
          abort = 1'b1;
          open = 1'b0;
        end else if (resident[l]) begin
          issue_mask[l] = 1'b1;
        end else begin
          open = 1'b0;
        end
      end
    end
  end

  assign flush_wait = addr_valid & (addr_kind == KIND_FLUSH);
  assign flush_finish = flush_wait & wc_flush & wc_flush_done;
  assign message_end = addr_valid & (addr_kind == KIND_DATA) & advance & ~kill_addr &
                       (abort | (addr_last & ((addr_pending & ~issue_mask) == '0)));
  assign addr_done = addr_valid & (desc_retire | flush_finish | abort | kill_addr |
                                   ((addr_kind == KIND_DATA) & advance & ((addr_pending & ~issue_mask) == '0)));
  assign addr_free = ~addr_valid | addr_done;

  // Completion of the address stage's message, a cycle old
  // It only ever rises while the message is live, so a late view delays a
  // descriptor write's retirement by a cycle and never retires one early.
  assign slot_next = desc_move ? desc_slot : addr_slot;

  always_ff @(posedge clk) begin
    slot_complete <= msg_complete[slot_next];
    slot_end <= msg_end[8*slot_next +: 8];
  end

  // Retire in message order
  // A descriptor write's retirement moves the fetch past the whole write, so
  // it waits while fields of the message ahead stall in the issue register
  // (see the window guard below).
  assign desc_retire = addr_valid & (addr_kind == KIND_DESC) & slot_complete & ~issue_stall;
  assign msg_retire = message_end | desc_retire | flush_finish;
  assign file_release = message_end;
  assign release_file = addr_file;

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      issue_end <= 1'b0;
    end else if (advance) begin
      issue_valid <= issue_mask;
      issue_end <= message_end;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_issue
    logic                     lane_gclk;
    logic [5:0]               offset_q;
    logic [2:0]               size_q;
    logic [1:0]               dst_q;
    logic                     swap_q;
    logic                     sign_q;
    logic [DEST_OFFSET_W-1:0] dest_offset_q;
    logic [7:0]               entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & addr_valid & addr_pending[l]),
      .test_enable (scan_en),
      .gclk        (lane_gclk)
    );

    always_ff @(posedge lane_gclk) begin
      offset_q <= addr_pos[l][5:0];
      size_q <= addr_control[l][2:0];
      dst_q <= addr_control[l][4:3];
      swap_q <= addr_control[l][5];
      sign_q <= addr_control[l][6];
      dest_offset_q <= addr_dest_offset[l];
      entry_q <= addr_pos[l][11:4];
    end

    assign issue_offset[6*l +: 6] = offset_q;
    assign issue_size[3*l +: 3] = size_q;
    assign issue_dst[2*l +: 2] = dst_q;
    assign issue_swap[l] = swap_q;
    assign issue_sign[l] = sign_q;
    assign issue_dest_offset[DEST_OFFSET_W*l +: DEST_OFFSET_W] = dest_offset_q;
    assign issue_entry[l] = entry_q;
  end

  clock_gate u_issue_base_gate (
    .clk         (clk),
    .enable      (advance & addr_valid & (|addr_pending)),
    .test_enable (scan_en),
    .gclk        (issue_base_gclk)
  );

  always_ff @(posedge issue_base_gclk) begin
    issue_dest_base <= addr_dest_base;
  end

  // Flush handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      extract_busy_1 <= 1'b0;
      extract_busy_2 <= 1'b0;
    end else if (advance) begin
      extract_busy_1 <= (|issue_valid) | issue_end;
      extract_busy_2 <= extract_busy_1;
    end
  end

  assign pipe_empty = ~(|issue_valid) & ~issue_end & ~extract_busy_1 & ~extract_busy_2 & pack_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      wc_flush <= 1'b0;
    end else if (wc_flush & wc_flush_done) begin
      wc_flush <= 1'b0;
    end else if (flush_wait & pipe_empty) begin
      wc_flush <= 1'b1;
    end
  end

  // Groups of a message cut short lie beyond its payload, so they never hold the guard
  function automatic logic dying(input logic [1:0] tag);
    return (abort & (tag == addr_tag)) | (aborted & (tag == aborted_tag));
  endfunction

  // Groups that start past their payload
  // Their fields will never read the ring, and their entries can lie in the
  // next message, so they stay out of the guard below.
  assign gen_past = msg_complete[gen_slot] & (gen_pay >= msg_length[25*gen_slot +: 25]);
  assign desc_past = desc_complete & ((desc_record[0] + 25'(desc_entry[0][31:23])) >= desc_length);

  // Window guard: the earliest entry that a waiting field may still read
  // It is used a cycle late. A field issued in this cycle reads the window in
  // the next one unless the extractor stalls, and a fetch overwrites its slot
  // four cycles after it is decided, so issued fields leave the guard at once
  // and hold the fetch only while they stall; the guard takes them a cycle
  // later. Pointers compare within half of their 256 values, so the fetch may
  // never stand 128 or more entries past an entry that a field still reads.
  // A fetch moves one entry. The steps of more than one entry (a descriptor
  // write's retirement and drain, the follow through a write's words, the
  // jump over entries that no field reads) are taken only while no field
  // stalls in the issue register, so the entries of every field still to
  // read the window are in the guard of the cycle before the step. A job's
  // first entry is held from its take, a cycle before its generator starts.
  always_comb begin
    guard_valid = 1'b0;
    guard = '0;
    if (take_data) begin
      guard_valid = 1'b1;
      guard = job_start;
    end
    if (gen_active & (gen_kind == KIND_DATA) & ~dying(gen_tag) & ~gen_past) begin
      guard_valid = 1'b1;
      guard = gen_stage[11:4];
    end
    if (desc_valid & (desc_kind == KIND_DATA) & ~dying(desc_tag) & ~desc_past) begin
      guard_valid = 1'b1;
      guard = 8'((desc_stage[0] + {3'd0, desc_entry[0][31:23]}) >> 4);
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (addr_valid & addr_pending[l] & ~issue_mask[l] & ~addr_outside[l] & ~dying(addr_tag)) begin
        guard_valid = 1'b1;
        guard = addr_pos[l][11:4];
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (issue_valid[l] & ~advance) begin
        guard_valid = 1'b1;
        guard = issue_entry[l];
      end
    end
  end

  // Fetch pointer
  // The bound message's queue slot can be reused once it retires, so its end
  // entry is kept here as soon as it is known, from the take on where the
  // message is already complete. The fetch then never runs into the message behind.
  // A job taken while its message still arrives may fetch the entry written in
  // the same cycle, since the read reaches the macro a cycle after the write.
  // The case is decided beside the pointer arithmetic, from flops, to keep it
  // off the fetch's longest path.
  assign take_data = job_take & (job_kind == KIND_DATA);
  assign take_written = take_data & stage_write & ~msg_complete[job_slot] & (job_limit == fetch_ptr);
  assign limit = take_data ? job_limit : (bound_done ? bound_end : stage_written);
  assign ahead = limit - fetch_ptr;
  always_ff @(posedge clk) begin
    if (rst) begin
      guard_seen <= 1'b0;
      guard_entry <= '0;
    end else begin
      guard_seen <= guard_valid;
      guard_entry <= guard;
    end
  end

  // Fields that stall in the issue register read the window late, so they hold
  // the fetch at once. The registered guard takes them from the next cycle on.
  always_comb begin
    stall_entry = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (issue_valid[l]) begin
        stall_entry = issue_entry[l];
      end
    end
  end

  assign stall_gap = fetch_ptr - stall_entry;
  assign issue_stall = ~advance & (|issue_valid);
  assign stall_hold = issue_stall & (stall_gap > 8'd3);

  assign guard_gap = fetch_ptr - guard_entry;
  assign fetch_jump = guard_seen & guard_gap[7] & ~issue_stall;
  assign jump_gap = limit - guard_entry;

  // Skip only what has been written, so the tail never passes the head
  assign jump_target = (jump_gap >= 8'd128) ? limit : guard_entry;
  assign fetch_valid = (((bound_valid | take_data) & (ahead != 8'd0) & ~ahead[7]) | take_written) & ~fetch_jump &
                       (~guard_seen | (guard_gap <= 8'd3)) & ~stall_hold & ~bist_active;
  assign fetch_entry = fetch_ptr[STAGE_ADDR_W-1:0];
  assign stage_tail = fetch_ptr;

  // A descriptor write whose words are all in the table gives up the rest of
  // its payload as it arrives, so a long one cannot fill the ring.
  assign desc_drain = addr_valid & (addr_kind == KIND_DESC) & ~slot_complete & ~(|issue_valid);
  assign desc_end = slot_end;
  assign desc_gap = desc_end - fetch_ptr;

  // With nothing ahead of a descriptor write left in the sequencer, the tail
  // follows the loader through the write's words, but never past the head.
  assign pipe_idle = ~job_valid & ~gen_active & ~desc_valid & ~addr_valid & ~(|issue_valid) & ~guard_seen;
  assign follow_gap = load_entry - fetch_ptr;
  assign follow_room = stage_written - load_entry;
  assign follow = load_desc & pipe_idle & (follow_gap != 8'd0) & ~follow_gap[7] & ~follow_room[7];

  // A bound ends once its last entry is fetched, or once a descriptor write
  // behind its message moves the tail past it. Kept longer, its end would fall
  // more than half the ring behind the tail and read as ahead of it again.
  assign bound_behind = (gen_active & (gen_tag == bound_tag)) | (desc_valid & (desc_tag == bound_tag));
  assign bound_fetched = bound_done & (ahead == 8'd0) & ~take_data;
  assign desc_skip = ((desc_retire & (desc_gap != 8'd0) & ~desc_gap[7]) | desc_drain) & ~bound_behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ptr <= '0;
      fetch_ptr_q <= '0;
      ready_limit <= '0;
      bound_valid <= 1'b0;
      bound_slot <= '0;
      bound_tag <= '0;
      bound_done <= 1'b0;
      bound_end <= '0;
    end else begin
      fetch_ptr_q <= fetch_ptr;
      ready_limit <= fetch_ptr_q;
      if (desc_retire & (desc_gap != 8'd0) & ~desc_gap[7]) begin
        fetch_ptr <= desc_end;
      end else if (desc_drain) begin
        fetch_ptr <= stage_written;
      end else if (follow) begin
        fetch_ptr <= load_entry;
      end else if (fetch_jump) begin
        fetch_ptr <= jump_target;
      end else if (fetch_grant) begin
        fetch_ptr <= fetch_ptr + 8'd1;
      end
      if (take_data) begin
        bound_valid <= 1'b1;
        bound_slot <= job_slot;
        bound_tag <= next_tag;
        bound_done <= msg_complete[job_slot];
        bound_end <= msg_end[8*job_slot +: 8];
      end else if (bound_fetched | desc_skip | follow) begin
        bound_valid <= 1'b0;
      end else if (bound_valid & ~bound_done & msg_complete[bound_slot]) begin
        bound_done <= 1'b1;
        bound_end <= msg_end[8*bound_slot +: 8];
      end
    end
  end

endmodule
