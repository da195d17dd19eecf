// Host request merge, lock table and response fan-out
// Every slice stream beat enters a queue of its own, and each column offers
// one write line and one read from its queue heads. The centre picks one offer
// of each kind, checks it a cycle later against the lock table (a read also
// against the writes in flight) and grants it in the cycle after the check.
// A granted line crosses from its column in two half-line beats and is
// assembled in front of the host write register, while a granted read goes
// straight to the host read register and locks its line.
module host_merge
  import scatter_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // Slice request streams
  input  logic [SLICES-1:0]                  req_valid,
  input  logic [SLICES-1:0]                  req_merge,
  input  logic [SLICES-1:0]                  req_read,
  input  logic [SLICES-1:0]                  req_high,
  input  logic [SLICES-1:0][LINE_ADDR_W-1:0] req_addr,
  input  logic [SLICES-1:0][BUF_W-1:0]       req_tag,
  input  logic [SLICES-1:0][HALF_W-1:0]      req_data,
  output logic [SLICES-1:0][1:0]             req_credit,

  // Slice responses
  output logic [SLICES-1:0]                  rsp_valid,
  output logic [SLICES-1:0][BUF_W-1:0]       rsp_tag,
  output logic [SLICES-1:0]                  rsp_high,
  output logic [SLICES-1:0][HALF_W-1:0]      rsp_data,

  // Host write channel
  output logic                               host_wr_valid,
  input  logic                               host_wr_ready,
  output logic [LINE_ADDR_W-1:0]             host_wr_addr,
  output logic [LINE_W-1:0]                  host_wr_data,
  output logic [LINE_BYTES-1:0]              host_wr_be,

  // Host read requests
  output logic                               host_rd_valid,
  input  logic                               host_rd_ready,
  output logic [LINE_ADDR_W-1:0]             host_rd_addr,
  output logic [TAG_W-1:0]                   host_rd_tag,

  // Host read responses
  input  logic                               host_rsp_valid,
  output logic                               host_rsp_ready,
  input  logic [LINE_W-1:0]                  host_rsp_data,
  input  logic [TAG_W-1:0]                   host_rsp_tag,
  output logic                               host_rsp_stray,

  // Flush completion
  input  logic [SLICES-1:0]                  flush_done,
  output logic                               flush_complete
);

  // Reset, registered on entry
  // Each unit takes the top's reset through a register of its own, which
  // splits the reset net, so the unit enters and leaves reset a cycle after
  // the ports close and reopen.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  localparam int STREAMS = 2 * SLICES;
  localparam int STREAM_W = 4;
  localparam int COLUMNS = 3;
  localparam int COLUMN_W = 2;
  localparam int TAGS = SLICES * MERGE_BUFFERS;
  localparam int LOCK_COPIES = 4;
  localparam int READ_W = LINE_ADDR_W + TAG_W;
  localparam int LINE_WORD_W = LINE_ADDR_W + 1 + TAG_W + LINE_W;
  localparam int HEAD_COPIES = 8;
  localparam int HEAD_GROUP = LINE_WORD_W / HEAD_COPIES;
  localparam int COPY_TAGS = TAGS / LOCK_COPIES;

  // Lines granted and not yet seen accepted. Six keep a line a cycle going
  // over the four-cycle grant-to-output latency plus the registered accept.
  // The output pair and the host write register hold three of them, and the
  // line buffer the rest.
  localparam int LINE_SLOTS = 6;
  localparam int PAIR_LINES = 2;
  localparam int BUFFER_LINES = LINE_SLOTS - PAIR_LINES - 1;
  localparam int BUFFER_W = 2;
  localparam int SLOT_COUNT_W = 3;

  function automatic logic [COLUMN_W-1:0] stream_column(int stream);
    return COLUMN_W'((stream / 2) % COLUMNS);
  endfunction

  // First eligible entry after the last one chosen, else the first one
  function automatic logic [1:0] round_robin(logic [3:0] eligible, logic [1:0] last);
    logic [1:0] first;
    logic [1:0] later;
    logic       later_found;
    first = '0;
    later = '0;
    later_found = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[i]) begin
        first = 2'(i);
        if (i > int'(last)) begin
          later = 2'(i);
          later_found = 1'b1;
        end
      end
    end
    return later_found ? later : first;
  endfunction

  // Stream queues
  logic [STREAMS-1:0]                  head_valid;
  logic [STREAMS-1:0]                  head_read;
  logic [STREAMS-1:0][LINE_ADDR_W-1:0] head_addr;
  logic [STREAMS-1:0][BUF_W-1:0]       head_tag;
  logic [STREAMS-1:0]                  head_line;
  logic [STREAMS-1:0][HALF_W-1:0]      head_data;
  logic [STREAMS-1:0]                  pop;
  logic [STREAMS-1:0]                  credit;

  // Candidates
  logic [STREAMS-1:0]                  write_eligible;
  logic                                write_found;
  logic [STREAM_W-1:0]                 write_pick;
  logic [COLUMN_W-1:0]                 write_last;
  logic [COLUMN_W-1:0]                 write_column;
  logic [COLUMNS-1:0]                  offer_found;
  logic [COLUMNS-1:0][STREAM_W-1:0]    offer_stream;
  logic [COLUMNS-1:0][LINE_ADDR_W-1:0] offer_addr;
  logic [COLUMNS-1:0][BUF_W-1:0]       offer_tag;
  logic [LINE_ADDR_W-1:0]              write_pick_addr;
  logic [BUF_W-1:0]                    write_pick_tag;
  logic                                write_cand_valid;
  logic [COLUMNS-1:0]                  write_cand_held;
  logic [STREAM_W-1:0]                 write_cand_stream;
  logic [COLUMN_W-1:0]                 write_cand_column;
  logic                                write_cand_merge;
  logic [LINE_ADDR_W-1:0]              write_cand_addr;
  logic [LOCK_COPIES-1:0][LINE_ADDR_W-1:0] write_lock_addr;
  logic [TAG_W-1:0]                    write_cand_tag;
  logic                                write_checked_valid;
  logic [STREAMS-1:0]                  write_checked_held;
  logic [STREAM_W-1:0]                 write_checked_stream;
  logic [COLUMN_W-1:0]                 write_checked_column;
  logic                                write_checked_merge;
  logic [LINE_ADDR_W-1:0]              write_checked_addr;
  logic [TAG_W-1:0]                    write_checked_tag;
  logic                                write_checked_hit;
  logic                                write_late_hit;

  logic [SLICES-1:0]                   read_eligible;
  logic                                read_found;
  logic [SLICE_BITS-1:0]               read_pick;
  logic [COLUMN_W-1:0]                 read_last;
  logic [COLUMN_W-1:0]                 read_column;
  logic [COLUMNS-1:0]                  read_offer_found;
  logic [COLUMNS-1:0][SLICE_BITS-1:0]  read_offer_slice;
  logic [COLUMNS-1:0][LINE_ADDR_W-1:0] read_offer_addr;
  logic [COLUMNS-1:0][BUF_W-1:0]       read_offer_tag;
  logic [LINE_ADDR_W-1:0]              read_pick_addr;
  logic [BUF_W-1:0]                    read_pick_tag;
  logic                                read_cand_valid;
  logic [SLICES-1:0]                   read_cand_held;
  logic [SLICE_BITS-1:0]               read_cand_slice;
  logic [LINE_ADDR_W-1:0]              read_cand_addr;
  logic [LOCK_COPIES-1:0][LINE_ADDR_W-1:0] read_lock_addr;
  logic [LINE_ADDR_W-1:0]              read_flight_addr;
  logic [TAG_W-1:0]                    read_cand_tag;
  logic                                read_checked_valid;
  logic [SLICES-1:0]                   read_checked_held;
  logic [SLICE_BITS-1:0]               read_checked_slice;
  logic [LINE_ADDR_W-1:0]              read_checked_addr;
  logic [TAG_W-1:0]                    read_checked_tag;
  logic                                read_checked_hit;
  logic                                read_checked_busy;
  logic [2**TAG_W-1:0]                 lock_staying;
  logic                                read_late_hit;
  logic                                read_granted;
  logic [LINE_ADDR_W-1:0]              read_granted_addr;

  // Grants
  logic [TAGS-1:0]                     lock_valid;
  logic [LINE_ADDR_W-1:0]              lock_addr [TAGS];
  logic [TAGS-1:0]                     read_outstanding;
  logic [2**TAG_W-1:0]                 lock_valid_padded;
  logic [2**TAG_W-1:0]                 outstanding_padded;
  logic [TAGS-1:0]                     write_lock_hit;
  logic [TAGS-1:0]                     read_lock_hit;
  logic [TAGS-1:0]                     lock_leaving;
  logic                                read_inflight_hit;
  logic                                write_grant;
  logic                                read_grant;
  logic [STREAMS-1:0]                  write_grant_q;
  logic [STREAMS-1:0]                  write_grant_qq;
  logic [STREAMS-1:0]                  read_grant_q;
  logic [STREAMS-1:0]                  busy;
  logic                                write_checked_locked;
  logic                                read_checked_conflict;
  logic [STREAMS-1:0]                  write_blocked;
  logic [SLICES-1:0]                   read_blocked;
  logic [SLOT_COUNT_W-1:0]             line_count;

  // Write path
  logic [COLUMNS-1:0][HALF_W-1:0]      column_data;
  logic [2:0]                          pipe_valid;
  logic [LINE_ADDR_W-1:0]              pipe_addr [3];
  logic                                pipe_merge [3];
  logic [TAG_W-1:0]                    pipe_tag [3];
  logic [COLUMN_W-1:0]                 pipe_column [3];
  logic [HALF_W-1:0]                   low_source;
  logic [HALF_W-1:0]                   high_source;
  logic [HALF_W-1:0]                   low_half;
  logic                                low_clk;
  logic [LINE_WORD_W-1:0]              write_word;
  logic                                write_load;
  (* keep *) logic [1:0][LINE_WORD_W-1:0] write_next;
  logic                                intake_clk;
  logic                                beat_clk;
  logic                                landing;
  logic [LINE_W-1:0]                   landing_data;

  logic [LINE_WORD_W-1:0]              landing_word;
  logic [BUFFER_LINES-1:0]             buffer_valid;
  logic [BUFFER_LINES-1:0]             buffer_valid_next;
  logic [LINE_WORD_W-1:0]              buffer_word [BUFFER_LINES];
  logic [BUFFER_W-1:0]                 buffer_read_ptr;
  logic [HEAD_COPIES-1:0][BUFFER_LINES-1:0] buffer_head_select;
  logic [LINE_WORD_W-1:0]              buffer_head_word;
  logic [BUFFER_W-1:0]                 buffer_write_ptr;
  logic                                buffer_empty;
  logic                                buffer_push;
  logic                                buffer_pop;

  logic [PAIR_LINES-1:0]               pair_full;
  logic [1:0][PAIR_LINES-1:0]          pair_full_next;
  logic                                pair_head;
  logic [1:0]                          pair_head_next;
  logic                                pair_tail;
  logic                                pair_space;
  logic                                pair_fill;
  logic [1:0]                          pair_free;
  logic [HEAD_COPIES-1:0]              pair_from_buffer;
  logic [LINE_WORD_W-1:0]              pair_source;
  logic [LINE_WORD_W-1:0]              pair_word [PAIR_LINES];
  logic [LINE_ADDR_W-1:0]              pair_addr [PAIR_LINES];
  logic [PAIR_LINES-1:0]               out_from_pair;
  logic                                out_from_landing;
  logic [LINE_WORD_W-1:0]              out_word;

  logic                                write_merge;
  logic [TAG_W-1:0]                    write_tag;
  logic                                write_free;
  logic                                accepted_q;
  logic                                accepted_merge_q;
  logic [TAG_W-1:0]                    accepted_tag_q;

  // Read path
  logic                                read_free;
  logic                                read_skid_valid;
  logic                                read_skid_steer;
  logic                                read_skid_clk;
  logic [READ_W-1:0]                   read_next;
  logic [READ_W-1:0]                   read_skid_word;
  logic [READ_W-1:0]                   read_checked_word;
  logic [LINE_ADDR_W-1:0]              read_skid_addr;
  logic [TAG_W-1:0]                    read_skid_tag;

  // Responses
  logic                                intake_valid;
  logic                                intake_high;
  logic [LINE_W-1:0]                   intake_data;
  logic [TAG_W-1:0]                    intake_tag;
  logic                                intake_stray;
  logic                                emit_low;
  logic                                emit_high;
  logic                                beat_valid;
  logic [SLICE_BITS-1:0]               beat_slice;
  logic [BUF_W-1:0]                    beat_tag;
  logic                                beat_high;
  logic [HALF_W-1:0]                   beat_data;
  logic [COLUMNS-1:0][1:0]             column_rsp_valid;
  logic [COLUMNS-1:0][BUF_W-1:0]       column_rsp_tag;
  logic [COLUMNS-1:0]                  column_rsp_high;
  logic [COLUMNS-1:0][HALF_W-1:0]      column_rsp_data;

  // Flush
  logic                                idle;
  logic [SLICES-1:0]                   flush_done_q;
  logic [SLICES-1:0]                   flush_seen;

  // Stream queues
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    for (genvar m = 0; m < 2; m++) begin : gen_stream
      merge_stream_queue u_queue (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (req_valid[s] && req_merge[s] == 1'(m)),
        .push_read (req_read[s]),
        .push_high (req_high[s]),
        .push_addr (req_addr[s]),
        .push_tag  (req_tag[s]),
        .push_data (req_data[s]),
        .head_valid(head_valid[2*s+m]),
        .head_read (head_read[2*s+m]),
        .head_addr (head_addr[2*s+m]),
        .head_tag  (head_tag[2*s+m]),
        .head_line (head_line[2*s+m]),
        .head_data (head_data[2*s+m]),
        .pop       (pop[2*s+m]),
        .credit    (credit[2*s+m])
      );
    end

    assign req_credit[s] = {credit[2*s+1], credit[2*s]};
  end

  // Write candidate
  // A column sends a line in two cycles, so the candidate's column sits out
  // the next pick whether or not the candidate is granted. The held flags
  // are one-hot copies of the candidates' column and slice.
  always_comb begin
    for (int k = 0; k < STREAMS; k++) begin
      write_eligible[k] = head_line[k] && !busy[k] && !write_blocked[k]
                        && !write_cand_held[stream_column(k)] && !write_checked_held[k];
    end
  end

  // Each column offers one of its four streams and the centre takes one of
  // the three offers, so only three headers cross the north band.
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_write_offer
    localparam int STREAM0 = 2 * c;
    localparam int STREAM2 = 2 * (c + COLUMNS);

    logic [3:0] eligible;
    logic [1:0] choice;
    logic [1:0] last;

    assign eligible = {write_eligible[STREAM2+1], write_eligible[STREAM2],
                       write_eligible[STREAM0+1], write_eligible[STREAM0]};
    assign choice = round_robin(eligible, last);
    assign offer_found[c] = eligible != '0;
    assign offer_stream[c] = choice[1] ? STREAM_W'(STREAM2 + int'(choice[0])) : STREAM_W'(STREAM0 + int'(choice[0]));
    always_comb begin
      case (choice)
        2'd0: begin
          offer_addr[c] = head_addr[STREAM0];
          offer_tag[c] = head_tag[STREAM0];
        end
        2'd1: begin
          offer_addr[c] = head_addr[STREAM0+1];
          offer_tag[c] = head_tag[STREAM0+1];
        end
        2'd2: begin
          offer_addr[c] = head_addr[STREAM2];
          offer_tag[c] = head_tag[STREAM2];
        end
        default: begin
          offer_addr[c] = head_addr[STREAM2+1];
          offer_tag[c] = head_tag[STREAM2+1];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        last <= 2'd3;
      end else if (write_found && write_column == COLUMN_W'(c)) begin
        last <= choice;
      end
    end
  end

  assign write_found = offer_found != '0;
  assign write_column = round_robin({1'b0, offer_found}, write_last);
  always_comb begin
    write_pick = offer_stream[0];
    write_pick_addr = offer_addr[0];
    write_pick_tag = offer_tag[0];
    for (int c = 1; c < COLUMNS; c++) begin
      if (write_column == COLUMN_W'(c)) begin
        write_pick = offer_stream[c];
        write_pick_addr = offer_addr[c];
        write_pick_tag = offer_tag[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_cand_valid <= 1'b0;
      write_cand_held <= '0;
      write_last <= COLUMN_W'(COLUMNS - 1);
    end else begin
      write_cand_valid <= write_found;
      write_cand_held <= write_found ? COLUMNS'(1) << write_column : '0;
      if (write_found) begin
        write_last <= write_column;
      end
    end
  end

  // The candidate loads every cycle, since nothing reads it while
  // write_cand_valid is low, which keeps write_found off its 300 flops.
  always_ff @(posedge clk) begin
    write_cand_stream <= write_pick;
    write_cand_column <= write_column;
    write_cand_merge <= write_pick[0];
    write_cand_addr <= write_pick_addr;
    write_lock_addr <= {LOCK_COPIES{write_pick_addr}};
    write_cand_tag <= {write_pick[STREAM_W-1:1], write_pick_tag};
  end

  // Read candidate
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_eligible[s] = head_valid[2*s] && head_read[2*s] && !busy[2*s] && !read_blocked[s]
                       && !read_cand_held[s] && !read_checked_held[s]
                       && !lock_valid_padded[s*MERGE_BUFFERS + int'(head_tag[2*s])];
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_read_offer
    logic choice;
    logic last;

    // Choice 1 is the north slice of the column
    assign choice = last ? !read_eligible[c] : read_eligible[c + COLUMNS];
    assign read_offer_found[c] = read_eligible[c] || read_eligible[c + COLUMNS];
    assign read_offer_slice[c] = choice ? SLICE_BITS'(c + COLUMNS) : SLICE_BITS'(c);
    assign read_offer_addr[c] = choice ? head_addr[2*(c + COLUMNS)] : head_addr[2*c];
    assign read_offer_tag[c] = choice ? head_tag[2*(c + COLUMNS)] : head_tag[2*c];

    always_ff @(posedge clk) begin
      if (rst_q) begin
        last <= 1'b1;
      end else if (read_found && read_column == COLUMN_W'(c)) begin
        last <= choice;
      end
    end
  end

  assign read_found = read_offer_found != '0;
  assign read_column = round_robin({1'b0, read_offer_found}, read_last);
  always_comb begin
    read_pick = read_offer_slice[0];
    read_pick_addr = read_offer_addr[0];
    read_pick_tag = read_offer_tag[0];
    for (int c = 1; c < COLUMNS; c++) begin
      if (read_column == COLUMN_W'(c)) begin
        read_pick = read_offer_slice[c];
        read_pick_addr = read_offer_addr[c];
        read_pick_tag = read_offer_tag[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_cand_valid <= 1'b0;
      read_cand_held <= '0;
      read_last <= COLUMN_W'(COLUMNS - 1);
    end else begin
      read_cand_valid <= read_found;
      read_cand_held <= read_found ? SLICES'(1) << read_pick : '0;
      if (read_found) begin
        read_last <= read_column;
      end
    end
  end

  // Loaded every cycle, as the write candidate is
  always_ff @(posedge clk) begin
    read_cand_slice <= read_pick;
    read_cand_addr <= read_pick_addr;
    read_lock_addr <= {LOCK_COPIES{read_pick_addr}};
    read_flight_addr <= read_pick_addr;
    read_cand_tag <= {read_pick, read_pick_tag};
  end

  // Lock and in-flight checks
  // The candidates' addresses are registered in copies that split the
  // comparators' load, since these compares set the grant paths. Each lock
  // copy serves six entries.
  always_comb begin
    for (int e = 0; e < TAGS; e++) begin
      lock_leaving[e] = accepted_q && accepted_merge_q && accepted_tag_q == TAG_W'(e);
      write_lock_hit[e] = lock_valid[e] && !lock_leaving[e] && lock_addr[e] == write_lock_addr[e / COPY_TAGS];
      read_lock_hit[e] = lock_valid[e] && !lock_leaving[e] && lock_addr[e] == read_lock_addr[e / COPY_TAGS];
    end
  end

  // A read waits for every write of its line from candidate to acceptance:
  // both write candidate stages, the grant pipeline, the line buffer, the
  // output pair and the host write register.
  always_comb begin
    read_inflight_hit = (write_cand_valid && write_cand_addr == read_flight_addr)
                      || (write_checked_valid && write_checked_addr == read_flight_addr);
    for (int p = 0; p < 3; p++) begin
      if (pipe_valid[p] && pipe_addr[p] == read_flight_addr) begin
        read_inflight_hit = 1'b1;
      end
    end
    for (int b = 0; b < BUFFER_LINES; b++) begin
      if (buffer_valid[b] && buffer_word[b][LINE_WORD_W-1 -: LINE_ADDR_W] == read_flight_addr) begin
        read_inflight_hit = 1'b1;
      end
    end
    for (int x = 0; x < PAIR_LINES; x++) begin
      if (pair_full[x] && pair_addr[x] == read_flight_addr) begin
        read_inflight_hit = 1'b1;
      end
    end
    if (host_wr_valid && host_wr_addr == read_flight_addr) begin
      read_inflight_hit = 1'b1;
    end
  end

  // Read check stage
  // Both kinds of candidate are checked against the locks (and a read also
  // against the writes in flight) and granted a cycle later, so the wide
  // compares end in a register. The grant then only adds the lock of the
  // read granted in the cycle before. A write granted in the same cycle as a
  // read was a candidate when the read's check began, so it is already in
  // that check. Lock entries that leave while a candidate is checked are left
  // out, so that no candidate sits out the picks behind a lock that is gone.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_checked_valid <= 1'b0;
      read_checked_held <= '0;
      read_granted <= 1'b0;
    end else begin
      read_checked_valid <= read_cand_valid;
      read_checked_held <= read_cand_held;
      read_granted <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_checked_slice <= read_cand_slice;
    read_checked_addr <= read_cand_addr;
    read_checked_tag <= read_cand_tag;
    read_checked_hit <= read_lock_hit != '0 || read_inflight_hit;
    read_checked_busy <= lock_staying[read_cand_tag];
    read_granted_addr <= read_checked_addr;
  end

  assign read_late_hit = read_granted && read_granted_addr == read_checked_addr;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_checked_valid <= 1'b0;
      write_checked_held <= '0;
    end else begin
      write_checked_valid <= write_cand_valid;
      write_checked_held <= write_cand_valid ? STREAMS'(1) << write_cand_stream : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_checked_stream <= write_cand_stream;
    write_checked_column <= write_cand_column;
    write_checked_merge <= write_cand_merge;
    write_checked_addr <= write_cand_addr;
    write_checked_tag <= write_cand_tag;
    write_checked_hit <= !write_cand_merge && write_lock_hit != '0;
  end

  assign write_late_hit = !write_checked_merge && read_granted && read_granted_addr == write_checked_addr;

  // Grants
  // Tags 24 to 31 are never issued, and read as having no lock and no read.
  assign lock_valid_padded = {{(2**TAG_W-TAGS){1'b0}}, lock_valid};
  assign lock_staying = {{(2**TAG_W-TAGS){1'b0}}, lock_valid & ~lock_leaving};
  assign outstanding_padded = {{(2**TAG_W-TAGS){1'b0}}, read_outstanding};

  assign write_checked_locked = write_checked_hit || write_late_hit;
  assign read_checked_conflict = read_checked_hit || read_late_hit;

  assign write_grant = write_checked_valid
                     && !write_checked_locked
                     && line_count < SLOT_COUNT_W'(LINE_SLOTS);

  assign read_grant = read_checked_valid
                    && !read_checked_conflict
                    && !read_checked_busy
                    && !read_skid_valid;

  // A candidate stopped by a lock or a write in flight sits out the picks
  // until the next host write is accepted, because only that can free it.
  // Without this, two stopped candidates can take every pick in turn.
  always_ff @(posedge clk) begin
    if (rst_q || accepted_q) begin
      write_blocked <= '0;
      read_blocked <= '0;
    end else begin
      for (int k = 0; k < STREAMS; k++) begin
        if (write_checked_valid && write_checked_locked && write_checked_stream == STREAM_W'(k)) begin
          write_blocked[k] <= 1'b1;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (read_checked_valid && read_checked_conflict && read_checked_slice == SLICE_BITS'(s)) begin
          read_blocked[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_grant_q <= '0;
      write_grant_qq <= '0;
      read_grant_q <= '0;
    end else begin
      write_grant_q <= write_grant ? STREAMS'(1) << write_checked_stream : '0;
      write_grant_qq <= write_grant_q;
      read_grant_q <= read_grant ? STREAMS'(1) << (2 * int'(read_checked_slice)) : '0;
    end
  end

  // A granted write pops its low half and then its high half, and a read pops once.
  assign pop = write_grant_q | write_grant_qq | read_grant_q;
  assign busy = pop;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      line_count <= '0;
    end else begin
      line_count <= line_count + SLOT_COUNT_W'(write_grant) - SLOT_COUNT_W'(accepted_q);
    end
  end

  // Lock table and read tags
  always_ff @(posedge clk) begin
    if (rst_q) begin
      lock_valid <= '0;
      read_outstanding <= '0;
    end else begin
      for (int e = 0; e < TAGS; e++) begin
        if (read_grant && read_checked_tag == TAG_W'(e)) begin
          lock_valid[e] <= 1'b1;
          read_outstanding[e] <= 1'b1;
        end else begin
          if (accepted_q && accepted_merge_q && accepted_tag_q == TAG_W'(e)) begin
            lock_valid[e] <= 1'b0;
          end
          if (emit_low && intake_tag == TAG_W'(e)) begin
            read_outstanding[e] <= 1'b0;
          end
        end
      end
    end
  end

  // A free entry takes the address of a candidate with its tag as the check
  // starts, which keeps the grant off the address flops. No other candidate
  // can bring that tag before the grant, since it belongs to one slice.
  for (genvar e = 0; e < TAGS; e++) begin : gen_lock
    logic                   lock_clk;
    logic [LINE_ADDR_W-1:0] addr_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (read_cand_valid && read_cand_tag == TAG_W'(e) && !lock_valid[e]),
      .test_enable(scan_en),
      .gclk       (lock_clk)
    );

    always_ff @(posedge lock_clk) begin
      addr_q <= read_cand_addr;
    end

    assign lock_addr[e] = addr_q;
  end

  // Column half-line registers
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic [STREAMS-1:0] sending;
    logic [HALF_W-1:0]  source;
    logic               column_clk;
    logic [HALF_W-1:0]  data_q;

    always_comb begin
      source = '0;
      for (int k = 0; k < STREAMS; k++) begin
        sending[k] = stream_column(k) == COLUMN_W'(c) && (write_grant_q[k] || write_grant_qq[k]);
        source = source | ({HALF_W{sending[k]}} & head_data[k]);
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (sending != '0),
      .test_enable(scan_en),
      .gclk       (column_clk)
    );

    always_ff @(posedge column_clk) begin
      data_q <= source;
    end

    assign column_data[c] = data_q;
  end

  // Grant pipeline
  // The low half reaches the centre two cycles after the grant and the high
  // half one cycle later, whatever the column.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], write_grant};
    end
  end

  always_ff @(posedge clk) begin
    pipe_addr[0] <= write_checked_addr;
    pipe_merge[0] <= write_checked_merge;
    pipe_tag[0] <= write_checked_tag;
    pipe_column[0] <= write_checked_column;
    for (int p = 1; p < 3; p++) begin
      pipe_addr[p] <= pipe_addr[p-1];
      pipe_merge[p] <= pipe_merge[p-1];
      pipe_tag[p] <= pipe_tag[p-1];
      pipe_column[p] <= pipe_column[p-1];
    end
  end

  always_comb begin
    low_source = '0;
    high_source = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (pipe_column[1] == COLUMN_W'(c)) begin
        low_source = column_data[c];
      end
      if (pipe_column[2] == COLUMN_W'(c)) begin
        high_source = column_data[c];
      end
    end
  end

  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (pipe_valid[1]),
    .test_enable(scan_en),
    .gclk       (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= low_source;
  end

  assign landing = pipe_valid[2];
  assign landing_data = {high_source, low_half};

  // Line buffer
  // A landing line waits here only while the output pair is full or older
  // lines wait ahead of it. Nothing in the buffer depends on host_wr_ready.
  assign landing_word = {pipe_addr[2], pipe_merge[2], pipe_tag[2], landing_data};
  assign buffer_empty = buffer_valid == '0;
  assign buffer_pop = !buffer_empty && pair_space;
  assign buffer_push = landing && !(buffer_empty && pair_space);

  always_comb begin
    for (int b = 0; b < BUFFER_LINES; b++) begin
      if (buffer_push && buffer_write_ptr == BUFFER_W'(b)) begin
        buffer_valid_next[b] = 1'b1;
      end else if (buffer_pop && buffer_read_ptr == BUFFER_W'(b)) begin
        buffer_valid_next[b] = 1'b0;
      end else begin
        buffer_valid_next[b] = buffer_valid[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      buffer_valid <= '0;
      buffer_read_ptr <= '0;
      buffer_write_ptr <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
      if (buffer_push) begin
        buffer_write_ptr <= buffer_write_ptr == BUFFER_W'(BUFFER_LINES - 1) ? '0 : buffer_write_ptr + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read_ptr <= buffer_read_ptr == BUFFER_W'(BUFFER_LINES - 1) ? '0 : buffer_read_ptr + 1'b1;
      end
    end
  end

  for (genvar b = 0; b < BUFFER_LINES; b++) begin : gen_buffer
    logic                   buffer_clk;
    logic [LINE_WORD_W-1:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (buffer_push && buffer_write_ptr == BUFFER_W'(b)),
      .test_enable(scan_en),
      .gclk       (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word_q <= landing_word;
    end

    assign buffer_word[b] = word_q;
  end

  // Buffer head
  // Eight one-hot copies of the read pointer each steer 72 bits of the
  // 576-bit head mux.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      buffer_head_select <= {HEAD_COPIES{BUFFER_LINES'(1)}};
    end else if (buffer_pop) begin
      for (int g = 0; g < HEAD_COPIES; g++) begin
        buffer_head_select[g] <= {buffer_head_select[g][BUFFER_LINES-2:0], buffer_head_select[g][BUFFER_LINES-1]};
      end
    end
  end

  always_comb begin
    buffer_head_word = '0;
    for (int b = 0; b < BUFFER_LINES; b++) begin
      for (int i = 0; i < LINE_WORD_W; i++) begin
        buffer_head_word[i] = buffer_head_word[i] | (buffer_head_select[i / HEAD_GROUP][b] & buffer_word[b][i]);
      end
    end
  end

  // Output pair
  // Two lines stand ready behind the host write register, so that the cycle
  // after an accept loads the other entry. host_wr_ready reaches only the
  // pair's full bits and head, the write register's valid bit and clock gate,
  // and the registered accept, which must all stand next to the pin. A pair
  // entry is filled from registered state alone, one cycle after it empties.
  assign pair_space = !(pair_full[0] && pair_full[1]);
  assign pair_tail = pair_full[pair_head] ? !pair_head : pair_head;
  assign pair_fill = pair_space && (!buffer_empty || landing);

  // Eight copies of the buffer's fill state steer the pair's input, each
  // over 72 bits, as the head select copies do.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pair_from_buffer <= '0;
    end else begin
      pair_from_buffer <= {HEAD_COPIES{buffer_valid_next != '0}};
    end
  end

  always_comb begin
    for (int i = 0; i < LINE_WORD_W; i++) begin
      pair_source[i] = pair_from_buffer[i / HEAD_GROUP] ? buffer_head_word[i] : landing_word[i];
    end
  end

  // A line that lands while the pair is empty goes straight to the write
  // register when it is free. The pair entry loads it all the same and is
  // left empty, unless the write register is empty and so certain to take
  // it, which saves the load between bursts.
  assign write_free = !host_wr_valid || host_wr_ready;

  // The pair's next state is worked out for both values of host_wr_ready,
  // which then selects between them as the last gate before the flops.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pair_free[r] = r == 1 || !host_wr_valid;
      for (int x = 0; x < PAIR_LINES; x++) begin
        if (pair_fill && pair_tail == 1'(x) && !(pair_free[r] && !pair_full[pair_head])) begin
          pair_full_next[r][x] = 1'b1;
        end else if (pair_free[r] && pair_full[pair_head] && pair_head == 1'(x)) begin
          pair_full_next[r][x] = 1'b0;
        end else begin
          pair_full_next[r][x] = pair_full[x];
        end
      end
      pair_head_next[r] = pair_head ^ (pair_free[r] && pair_full[pair_head]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pair_full <= '0;
      pair_head <= 1'b0;
    end else begin
      pair_full <= pair_full_next[host_wr_ready];
      pair_head <= pair_head_next[host_wr_ready];
    end
  end

  for (genvar x = 0; x < PAIR_LINES; x++) begin : gen_pair
    logic                   pair_clk;
    logic [LINE_WORD_W-1:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (pair_fill && pair_tail == 1'(x) && host_wr_valid),
      .test_enable(scan_en),
      .gclk       (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      word_q <= pair_source;
    end

    assign pair_word[x] = word_q;
    assign pair_addr[x] = word_q[LINE_WORD_W-1 -: LINE_ADDR_W];
  end

  // Lines leave the buffer only into an empty pair entry, and the pair
  // empties only into the write register.

  // Host write register
  assign out_from_pair[0] = pair_full[0] && !pair_head;
  assign out_from_pair[1] = pair_full[1] && pair_head;
  assign out_from_landing = !pair_full[pair_head];

  always_comb begin
    for (int i = 0; i < LINE_WORD_W; i++) begin
      out_word[i] = (out_from_pair[0] & pair_word[0][i])
                  | (out_from_pair[1] & pair_word[1][i])
                  | (out_from_landing & landing_word[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      host_wr_valid <= 1'b0;
    end else if (write_free) begin
      host_wr_valid <= pair_full[pair_head] || landing;
    end
  end

  // The write register loads through a multiplexer rather than a clock
  // gate. host_wr_ready comes at 65% of the period, and the tree stands any
  // gate of these 576 flops 190 to 260 ps ahead of them, which left the
  // ready no time to reach the gate's enable. Its next value is worked out
  // from registered state for both values of host_wr_ready, which then
  // selects between them as the last gate before each flop, so that the
  // ready drives only a buffer tree into 576 selects.
  assign write_load = pair_full[pair_head] || landing;

  always_comb begin
    write_next[1] = write_load ? out_word : write_word;
    write_next[0] = !host_wr_valid && write_load ? out_word : write_word;
  end

  always_ff @(posedge clk) begin
    write_word <= write_next[host_wr_ready];
  end

  assign {host_wr_addr, write_merge, write_tag, host_wr_data} = write_word;

  assign host_wr_be = '1;

  // The accept is registered before it frees a slot or a lock, to keep the
  // host ready input off those paths.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= host_wr_valid && host_wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_merge_q <= write_merge;
    accepted_tag_q <= write_tag;
  end

  // Host read register and skid
  assign read_free = !host_rd_valid || host_rd_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      host_rd_valid <= 1'b0;
      read_skid_valid <= 1'b0;
      read_skid_steer <= 1'b0;
    end else if (read_free) begin
      host_rd_valid <= read_skid_valid || read_grant;
      read_skid_valid <= 1'b0;
      read_skid_steer <= 1'b0;
    end else begin
      read_skid_valid <= read_skid_valid || read_grant;
      read_skid_steer <= read_skid_valid || read_grant;
    end
  end

  // The address and tag load whenever the register is free, and only the
  // valid bit waits on the grant. host_rd_ready reaches only this load
  // enable and three flops, which must stand next to the pin, and it loads
  // through a multiplexer for the same reason as the write register. A copy
  // of the skid's valid bit steers the 63 bits and the skid's clock gate,
  // and its tree has the whole next cycle.

  assign read_skid_word = {read_skid_tag, read_skid_addr};
  assign read_checked_word = {read_checked_tag, read_checked_addr};

  always_comb begin
    for (int i = 0; i < READ_W; i++) begin
      read_next[i] = read_skid_steer ? read_skid_word[i] : read_checked_word[i];
    end
  end

  always_ff @(posedge clk) begin
    if (read_free) begin
      {host_rd_tag, host_rd_addr} <= read_next;
    end
  end


  // An empty skid follows the candidate in every cycle, so it already holds
  // a read that is granted while the host register is busy.
  clock_gate u_read_skid_gate (
    .clk        (clk),
    .enable     (!read_skid_steer),
    .test_enable(scan_en),
    .gclk       (read_skid_clk)
  );

  always_ff @(posedge read_skid_clk) begin
    read_skid_addr <= read_checked_addr;
    read_skid_tag <= read_checked_tag;
  end

  // Response intake
  // The intake register loads whenever host_rsp_ready is high, so the host's
  // valid input steers only the valid bit. A response is taken at most every
  // other cycle because its fan-out takes two.
  assign intake_stray = intake_valid && !intake_high
                      && !outstanding_padded[intake_tag];
  assign emit_low = intake_valid && !intake_high && !intake_stray;
  assign emit_high = intake_valid && intake_high;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      host_rsp_ready <= 1'b0;
      intake_valid <= 1'b0;
      intake_high <= 1'b0;
      host_rsp_stray <= 1'b0;
    end else begin
      host_rsp_ready <= !host_rsp_ready || !host_rsp_valid;
      intake_valid <= host_rsp_ready ? host_rsp_valid : emit_low;
      intake_high <= !host_rsp_ready;
      host_rsp_stray <= host_rsp_stray || intake_stray;
    end
  end

  clock_gate u_intake_gate (
    .clk        (clk),
    .enable     (host_rsp_ready),
    .test_enable(scan_en),
    .gclk       (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_data <= host_rsp_data;
    intake_tag <= host_rsp_tag;
  end

  // Response fan-out
  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit_low || emit_high;
    end
  end

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (emit_low || emit_high),
    .test_enable(scan_en),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_slice <= intake_tag[TAG_W-1:BUF_W];
    beat_tag <= intake_tag[BUF_W-1:0];
    beat_high <= emit_high;
    beat_data <= emit_high ? intake_data[LINE_W-1:HALF_W] : intake_data[HALF_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      column_rsp_valid <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        column_rsp_valid[c][0] <= beat_valid && beat_slice == SLICE_BITS'(c);
        column_rsp_valid[c][1] <= beat_valid && beat_slice == SLICE_BITS'(c + COLUMNS);
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column_rsp
    logic column_rsp_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (beat_valid && (beat_slice == SLICE_BITS'(c) || beat_slice == SLICE_BITS'(c + COLUMNS))),
      .test_enable(scan_en),
      .gclk       (column_rsp_clk)
    );

    always_ff @(posedge column_rsp_clk) begin
      column_rsp_tag[c] <= beat_tag;
      column_rsp_high[c] <= beat_high;
      column_rsp_data[c] <= beat_data;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_rsp
    assign rsp_valid[s] = column_rsp_valid[s % COLUMNS][s / COLUMNS];
    assign rsp_tag[s] = column_rsp_tag[s % COLUMNS];
    assign rsp_high[s] = column_rsp_high[s % COLUMNS];
    assign rsp_data[s] = column_rsp_data[s % COLUMNS];
  end

  // Idle for flush completion
  // Every stage from the queues to the host registers counts, so that a line
  // is seen from its first beat's arrival until the host has accepted it.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      idle <= 1'b0;
    end else begin
      idle <= head_valid == '0
           && pop == '0
           && !write_cand_valid
           && !write_checked_valid
           && !read_cand_valid
           && !read_checked_valid
           && pipe_valid == '0
           && buffer_empty
           && pair_full == '0
           && line_count == '0
           && !host_wr_valid
           && !host_rd_valid
           && !read_skid_valid
           && lock_valid == '0
           && read_outstanding == '0
           && !intake_valid
           && !beat_valid
           && column_rsp_valid == '0;
    end
  end

  // Flush completion
  // A slice's done pulse follows its last request beat through the same
  // relay, so once all six are seen that beat is already counted in idle.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush_done_q <= '0;
      flush_seen <= '0;
      flush_complete <= 1'b0;
    end else begin
      flush_done_q <= flush_done;
      flush_seen <= flush_complete ? '0 : flush_seen | flush_done_q;
      flush_complete <= !flush_complete && flush_seen == '1 && idle;
    end
  end

endmodule
