// Beat FIFO, 512-to-128 serializer and output register of one slice feed
// Beats wait in a four-entry FIFO and leave it as 16-byte chunks in byte
// order, skipping chunks that lie wholly in the empty bytes of a last beat.
// The slice input is driven from a register backed by a one-chunk skid, so
// the serializer advances on registered state alone and never looks at the
// slice's in_ready.
module dispatch_slice_fifo
  import scatter_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Beats from the dispatch stage
  input  logic                     push,
  input  logic [IN_W-1:0]          push_data,
  input  logic                     push_last,
  input  logic [IN_EMPTY_W-1:0]    push_empty,
  output logic                     empty,
  output logic [2:0]               level,
  output logic                     room,

  // Slice input
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [SLICE_IN_W-1:0]    out_data,
  output logic                     out_last,
  output logic [SLICE_EMPTY_W-1:0] out_empty
);


  localparam int DEPTH = 4;
  localparam int CHUNKS = IN_W / SLICE_IN_W;

  logic                     rst_q;
  logic [IN_W-1:0]          beat_data [DEPTH];
  logic                     beat_last [DEPTH];
  logic [SLICE_EMPTY_W-1:0] beat_empty [DEPTH];
  logic [1:0]               write_ptr;
  logic [1:0]               read_ptr;
  logic [2:0]               count;
  logic [2:0]               count_kept;
  logic                     occupied;
  logic                     at_depth;
  logic [DEPTH*CHUNKS-1:0]  next_entry;
  logic [DEPTH*CHUNKS-1:0]  select_next;
  logic [DEPTH*CHUNKS-1:0]  select;

  logic                     head_last;
  logic [SLICE_EMPTY_W-1:0] head_empty;
  logic [1:0]               push_last_chunk;
  logic [DEPTH*CHUNKS-1:0]  ends_here;
  logic                     chunk_is_last;
  logic                     emit;
  logic                     pop;
  logic [SLICE_IN_W-1:0]    emit_data;
  logic                     emit_last;
  logic [SLICE_EMPTY_W-1:0] emit_empty;

  logic                     skid_valid;
  logic [SLICE_IN_W-1:0]    skid_data;
  logic                     skid_last;
  logic [SLICE_EMPTY_W-1:0] skid_empty;
  logic                     out_free;
  logic                     out_clk;
  logic                     skid_clk;

  // Reset, registered on entry
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Registered occupancy flags keep the count compare off the dispatch path
  // A full FIFO that pops this cycle still takes a beat, but only its own
  // message's next beat uses that, to keep the pop off the broadcast path.
  assign empty = !occupied;
  assign level = count;
  assign room = !at_depth || pop;

  // A last beat with E empty bytes ends in chunk 3 - E/16, and that chunk
  // has E mod 16 empty bytes.
  assign push_last_chunk = push_last ? ~push_empty[5:4] : 2'(CHUNKS - 1);

  // Beat storage
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic                  entry_clk;
    logic [IN_W-1:0]       data_q;
    logic                  last_q;
    logic [SLICE_EMPTY_W-1:0] empty_q;
    logic [1:0]            last_chunk_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_ptr == 2'(e)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      last_q <= push_last;
      empty_q <= push_empty[SLICE_EMPTY_W-1:0];
      last_chunk_q <= push_last_chunk;
    end

    assign beat_data[e] = data_q;
    assign beat_last[e] = last_q;
    assign beat_empty[e] = empty_q;

    for (genvar c = 0; c < CHUNKS; c++) begin : gen_chunk
      assign ends_here[e*CHUNKS + c] = last_chunk_q == 2'(c);
    end
  end

  // Occupancy
  // push comes late from the dispatch choice, so it only picks between
  // results prepared from the pop.
  assign count_kept = count - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      occupied <= 1'b0;
      at_depth <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr <= read_ptr + 2'(pop);
      count <= push ? count_kept + 3'd1 : count_kept;
      occupied <= push || count_kept != 3'd0;
      at_depth <= push ? count_kept == 3'(DEPTH - 1) : count_kept == 3'(DEPTH);
    end
  end

  // Chunk selection
  // A one-hot select of entry and chunk steps to the next chunk, or to the
  // first chunk of the next entry after a beat's last one.
  assign next_entry = (DEPTH*CHUNKS)'(1) << {read_ptr + 2'd1, 2'd0};
  assign select_next = !emit ? select : chunk_is_last ? next_entry : select << 1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      select <= (DEPTH*CHUNKS)'(1);
    end else begin
      select <= select_next;
    end
  end

  always_comb begin
    emit_data = '0;
    for (int i = 0; i < DEPTH * CHUNKS; i++) begin
      emit_data = emit_data | ({SLICE_IN_W{select[i]}} & beat_data[i / CHUNKS][(i % CHUNKS)*SLICE_IN_W +: SLICE_IN_W]);
    end
  end

  assign head_last = beat_last[read_ptr];
  assign head_empty = beat_empty[read_ptr];

  assign chunk_is_last = (select & ends_here) != '0;

  assign emit = !empty && !skid_valid;
  assign pop = emit && chunk_is_last;
  assign emit_last = head_last && chunk_is_last;
  assign emit_empty = emit_last ? head_empty : '0;

  // Output register and skid
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || emit;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || emit;
    end
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_free && (skid_valid || emit)),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
      out_empty <= skid_empty;
    end else begin
      out_data <= emit_data;
      out_last <= emit_last;
      out_empty <= emit_empty;
    end
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!out_free && emit),
    .test_enable(scan_en),
    .gclk       (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= emit_data;
    skid_last <= emit_last;
    skid_empty <= emit_empty;
  end

endmodule
