// Slice ingress
// Chunks are registered at the port, the first chunk of each message is decoded
// into an eight-slot message queue and payload chunks of data messages and
// descriptor writes go to the staging ring one entry each. The table loader reads
// the queue in order, and the sequencer frees a slot when its message retires.
// A slot's length and end entry are filled in when the message's last chunk has
// been written. A header that arrives at an empty queue is shown to the loader
// straight from the port, a cycle before it is pushed.
module slice_ingress
  import scatter_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     bist_active,

  // Slice input port
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [SLICE_IN_W-1:0]    in_data,
  input  logic                     in_last,
  input  logic [SLICE_EMPTY_W-1:0] in_empty,

  // Staging ring
  output logic                     stage_write,
  output logic [SLICE_IN_W-1:0]    stage_wdata,
  input  logic [7:0]               stage_written,
  input  logic                     stage_room,

  // Queue head for the table loader
  output logic                     mq_valid,
  output logic [1:0]               mq_kind,
  output logic [2:0]               mq_slot,
  output logic [7:0]               mq_index,
  output logic [15:0]              mq_count,
  output logic [ADDR_W-1:0]        mq_base,
  output logic [7:0]               mq_start,
  input  logic                     mq_pop,

  // A message's first chunk at the port, for the loader's early head read
  output logic                     header_push,
  output logic [1:0]               header_kind,
  output logic [7:0]               header_index,

  // Completion of every slot
  output logic [7:0]               msg_complete,
  output logic [8*25-1:0]          msg_length,
  output logic [8*8-1:0]           msg_end,
  input  logic                     msg_retire
);

  logic                     chunk_valid;
  logic [SLICE_IN_W-1:0]    chunk_data;
  logic                     chunk_last;
  logic [SLICE_EMPTY_W-1:0] chunk_empty;
  logic                     chunk_known;
  logic                     chunk_short;
  logic                     chunk_flush;
  logic                     chunk_gclk;

  logic                     first;
  logic                     keep;
  logic                     track;
  logic [2:0]               current_slot;
  logic [24:0]              current_length;
  logic [24:0]              next_length;
  logic [4:0]               chunk_bytes;

  logic [3:0]               push_ptr;
  logic [3:0]               load_ptr;
  logic [3:0]               retire_ptr;
  logic [3:0]               occupancy;

  logic [1:0]               slot_kind [8];
  logic [7:0]               slot_index [8];
  logic [15:0]              slot_count [8];
  logic [ADDR_W-1:0]        slot_base [8];
  logic [7:0]               slot_start [8];

  logic                     header;
  logic                     accepted;
  logic                     push;
  logic                     first_now;
  logic                     port_header;
  logic                     port_take;
  logic                     finish;
  logic [2:0]               finish_slot;
  logic                     finish_payload;
  logic [24:0]              finish_length;
  logic [7:0]               finish_end;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= in_valid & in_ready;
    end
  end

  // The opcode checks are made on the way in, to keep them off the queue pointers
  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (in_valid & in_ready),
    .test_enable (scan_en),
    .gclk        (chunk_gclk)
  );

  always_ff @(posedge chunk_gclk) begin
    chunk_data <= in_data;
    chunk_last <= in_last;
    chunk_empty <= in_empty;
    chunk_known <= (in_data[7:0] == OP_DATA) | (in_data[7:0] == OP_DESC) | (in_data[7:0] == OP_FLUSH);
    chunk_short <= in_last & (in_empty != '0);
    chunk_flush <= (in_data[7:0] == OP_FLUSH);
  end

  // Header decode
  assign header = chunk_valid & first;
  assign accepted = chunk_known & ~chunk_short;
  assign push = header & accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b1;
      keep <= 1'b0;
      track <= 1'b0;
    end else if (chunk_valid) begin
      first <= chunk_last;
      if (header) begin
        keep <= accepted & ~chunk_flush;
        track <= accepted;
      end
    end
  end

  // Header at the port
  // A message's first chunk is known at the port, since the chunk before it
  // either ended a message or was none. The queue head takes it from the port
  // when the queue is empty and nothing is pushed in this cycle.
  assign first_now = chunk_valid ? chunk_last : first;
  assign port_header = in_valid & in_ready & first_now &
                       ((in_data[7:0] == OP_DATA) | (in_data[7:0] == OP_DESC) | (in_data[7:0] == OP_FLUSH)) &
                       ~(in_last & (in_empty != '0));
  assign port_take = port_header & ~push & (load_ptr == push_ptr);

  // The loader's early head read takes any first chunk and checks only its
  // kind, since a wrong guess costs nothing.
  assign header_push = in_valid & in_ready & first_now;
  assign header_kind = in_data[1:0];
  assign header_index = in_data[15:8];

  // Payload to the ring
  assign stage_write = chunk_valid & ~first & keep;
  assign stage_wdata = chunk_data;

  assign chunk_bytes = chunk_last ? 5'd16 - {1'b0, chunk_empty} : 5'd16;
  assign next_length = (current_length > 25'h1ff_ffef) ? 25'h1ff_ffff : current_length + 25'(chunk_bytes);
  assign finish = chunk_valid & chunk_last & (header ? accepted : track);

  always_ff @(posedge clk) begin
    if (header) begin
      current_length <= '0;
      current_slot <= push_ptr[2:0];
    end else if (chunk_valid) begin
      current_length <= next_length;
    end
  end

  // Message queue, a clock gate a slot
  for (genvar q = 0; q < 8; q++) begin : g_slot
    logic              slot_gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (push_ptr[2:0] == 3'(q))),
      .test_enable (scan_en),
      .gclk        (slot_gclk)
    );

    logic [1:0]        kind_q;
    logic [7:0]        index_q;
    logic [15:0]       count_q;
    logic [ADDR_W-1:0] base_q;
    logic [7:0]        start_q;

    always_ff @(posedge slot_gclk) begin
      kind_q <= chunk_data[1:0];
      index_q <= chunk_data[15:8];
      count_q <= chunk_data[31:16];
      base_q <= chunk_data[127:64];
      start_q <= stage_written;
    end

    // Written through a decoded enable rather than a variable part-select,
    // whose shifted form in a Yosys reading selects out of range and
    // simulates wrongly in Verilator.
    logic [24:0]       length_q;
    logic [7:0]        end_q;

    always_ff @(posedge clk) begin
      if (finish & (finish_slot == 3'(q))) begin
        length_q <= finish_length;
        end_q <= finish_end;
      end
    end

    assign msg_length[25*q +: 25] = length_q;
    assign msg_end[8*q +: 8] = end_q;

    assign slot_kind[q] = kind_q;
    assign slot_index[q] = index_q;
    assign slot_count[q] = count_q;
    assign slot_base[q] = base_q;
    assign slot_start[q] = start_q;
  end

  // A slot's completion clears as its header reaches the port, so that a queue
  // head taken from the port never shows the slot's previous message complete.
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_complete <= '0;
    end else begin
      if (push | port_header) begin
        msg_complete[push_ptr[2:0]] <= 1'b0;
      end
      if (finish) begin
        msg_complete[header ? push_ptr[2:0] : current_slot] <= 1'b1;
      end
    end
  end

  // Length and end entry of the finishing slot
  assign finish_slot = header ? push_ptr[2:0] : current_slot;
  assign finish_payload = keep & ~header;
  assign finish_length = finish_payload ? next_length : '0;
  assign finish_end = stage_written + 8'(finish_payload);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr <= '0;
      load_ptr <= '0;
      retire_ptr <= '0;
    end else begin
      push_ptr <= push_ptr + 4'(push);
      load_ptr <= load_ptr + 4'(mq_pop);
      retire_ptr <= retire_ptr + 4'(msg_retire);
    end
  end

  assign occupancy = push_ptr - retire_ptr;

  // Queue head, kept in flops for the table loader
  // A pop hides the head for one cycle while the next one is read. An empty
  // queue takes a header from the chunk register as it is pushed, or else from
  // the port. The start entry from the port counts the chunk written in the
  // same cycle, which can be the last one of the message before.
  always_ff @(posedge clk) begin
    if (rst) begin
      mq_valid <= 1'b0;
    end else begin
      mq_valid <= ~mq_pop & ((load_ptr != push_ptr) | push | port_take);
    end
  end

  always_ff @(posedge clk) begin
    mq_slot <= load_ptr[2:0];
    if ((load_ptr == push_ptr) & ~push) begin
      mq_kind <= in_data[1:0];
      mq_index <= in_data[15:8];
      mq_count <= in_data[31:16];
      mq_base <= in_data[127:64];
      mq_start <= stage_written + 8'(stage_write);
    end else if (load_ptr == push_ptr) begin
      mq_kind <= chunk_data[1:0];
      mq_index <= chunk_data[15:8];
      mq_count <= chunk_data[31:16];
      mq_base <= chunk_data[127:64];
      mq_start <= stage_written;
    end else begin
      mq_kind <= slot_kind[load_ptr[2:0]];
      mq_index <= slot_index[load_ptr[2:0]];
      mq_count <= slot_count[load_ptr[2:0]];
      mq_base <= slot_base[load_ptr[2:0]];
      mq_start <= slot_start[load_ptr[2:0]];
    end
  end

  // Ready for the next cycle
  // Three headers can be past the check when it is made, as with the ring.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~bist_active & stage_room & (occupancy <= 4'd5);
    end
  end

endmodule
