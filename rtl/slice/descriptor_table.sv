// Field-descriptor table and the two layout register files
// A loader walks the message queue in order. A data message gets a layout file
// that already holds its layout, or a free one that is loaded from the table one
// word a cycle. Its job goes to the sequencer as soon as the head is in, and the
// fields follow behind it. A descriptor write copies its words from the staging
// ring into the table and clears every file whose layout it touches. Each stored
// field also keeps its offset in the record.
module descriptor_table
  import scatter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    bist_active,

  // Table macro
  output logic                    tbl_ce,
  output logic                    tbl_we,
  output logic [TABLE_ADDR_W-1:0] tbl_addr,
  output logic [31:0]             tbl_wdata,
  input  logic [31:0]             tbl_rdata,

  // Message queue
  input  logic                    mq_valid,
  input  logic [1:0]              mq_kind,
  input  logic [2:0]              mq_slot,
  input  logic [7:0]              mq_index,
  input  logic [15:0]             mq_count,
  input  logic [ADDR_W-1:0]       mq_base,
  input  logic [7:0]              mq_start,
  output logic                    mq_pop,
  input  logic [7:0]              msg_complete,
  input  logic [8*25-1:0]         msg_length,
  input  logic [8*8-1:0]          msg_end,
  input  logic                    stage_write,

  // A message's first chunk at the ingress port, for the early head read
  input  logic                    header_push,
  input  logic [1:0]              header_kind,
  input  logic [7:0]              header_index,

  // Descriptor words from the staging ring
  input  logic [7:0]              stage_written,
  output logic                    word_read,
  output logic [STAGE_ADDR_W-1:0] word_entry,
  input  logic                    word_valid,
  input  logic [SLICE_IN_W-1:0]   read_data,
  output logic                    load_desc,
  output logic [7:0]              load_entry,

  // Jobs for the sequencer
  output logic                    job_valid,
  input  logic                    job_ready,
  output logic [1:0]              job_kind,
  output logic [2:0]              job_slot,
  output logic                    job_file,
  output logic [15:0]             job_count,
  output logic [ADDR_W-1:0]       job_base,
  output logic [7:0]              job_start,
  output logic [7:0]              job_limit,
  output logic [LANES*5-1:0]      job_init_field,
  output logic [LANES*3-1:0]      job_init_step,
  output logic [LANES-1:0]        job_init_carry,
  input  logic                    file_release,
  input  logic                    release_file,

  // Layout head of one file
  input  logic                    head_file,
  output logic [5:0]              head_fields,
  output logic [2:0]              head_lane_mod,
  output logic [2:0]              head_lane_div,
  output logic [(LANES+1)*12-1:0] head_size_mult,
  output logic [(LANES+1)*19-1:0] head_stride_mult,

  // Field entries for the lanes
  input  logic                    lane_file,
  input  logic [LANES*5-1:0]      lane_index,
  output logic [5:0]              lane_loaded,
  output logic [LANES*32-1:0]     lane_entry
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DESC_READ,
    DESC_WAIT,
    DESC_WRITE
  } state_t;

  state_t            state;

  // Tag of a head read ahead of the queue, above every field tag
  localparam logic [5:0] PREFETCH_TAG = 6'd63;

  // Layout files
  logic [31:0]       file_entry [2][MAX_FIELDS];
  logic [1:0]        file_valid;
  logic [7:0]        file_index [2];
  logic [5:0]        file_fields [2];
  logic [2:0]        file_lane_mod [2];
  logic [2:0]        file_lane_div [2];
  logic [LANES*5-1:0] file_init_field [2];
  logic [LANES*3-1:0] file_init_step [2];
  logic [LANES-1:0]   file_init_carry [2];
  logic [(LANES+1)*12-1:0] file_size_mult [2];
  logic [(LANES+1)*19-1:0] file_stride_mult [2];
  logic [1:0]        file_pins [2];

  // Loader
  logic              load_file;
  logic [5:0]        read_count;
  logic              head_seen;
  logic [15:0]       head_stride;
  logic [8:0]        head_record;
  logic [5:0]        head_count;
  logic              head_return;
  logic              load_start;
  logic              prefetch;
  logic              prefetched;
  logic              prefetch_hit;
  logic [7:0]        prefetch_index;
  logic              prefetch_taken;
  logic              load_done;
  logic              job_given;
  logic [5:0]        file_loaded [2];
  logic              field_arriving;
  logic [31:0]       arriving_entry;
  logic              field_return;
  logic [8:0]        record_offset;
  logic [2:0]        read_pipe;
  logic [5:0]        read_tag [3];
  logic [5:0]        field_slot;
  logic [5:0]        slot_next;
  logic [5:0]        fields_next;

  logic [15:0]       word_count;
  logic [127:0]      word_data;
  logic [24:0]       desc_length;
  logic              desc_complete;
  logic [7:0]        desc_entry;
  logic [7:0]        entry_lag;
  logic [1:0]        pin_add [2];
  logic [1:0]        pin_drop [2];
  logic              entry_ready;
  logic              word_outside;

  logic [1:0]        match;
  logic              free_0;
  logic              free_1;
  logic              give_job;
  logic [7:0]        limit_queue;
  logic              job_free;
  logic [7:0]        limit_job;
  logic [7:0]        limit_written;
  logic              word_start;
  logic              table_read;
  logic              table_write;
  logic [7:0]        write_addr;

  assign match[0] = file_valid[0] & (file_index[0] == mq_index);
  assign match[1] = file_valid[1] & (file_index[1] == mq_index);
  assign free_0 = (file_pins[0] == 2'd0);
  assign free_1 = (file_pins[1] == 2'd0);

  // Descriptor word position
  assign desc_length = msg_length[25*mq_slot +: 25];
  assign desc_complete = msg_complete[mq_slot];
  assign desc_entry = mq_start + 8'(word_count[15:2]);
  assign entry_lag = stage_written - desc_entry;
  assign entry_ready = (entry_lag != 8'd0) & (entry_lag <= 8'd128);
  assign word_outside = desc_complete & ({7'd0, word_count, 2'b00} + 25'd4 > desc_length);

  // Layout load
  // The head is read in the cycle that the loader takes the message, and the
  // job leaves in the cycle that the head returns. The fields keep loading
  // behind it, and the sequencer waits on the count of fields loaded.
  assign load_start = (state == IDLE) & mq_valid & (~job_valid | job_ready) & ~bist_active &
                      (mq_kind == OP_DATA[1:0]) & (match == 2'b00) & (free_0 | free_1);
  assign load_done = (state == LOAD) & read_pipe[2] & head_seen & (field_slot + 6'd1 == file_fields[load_file]);

  // A message's first chunk at the port that may be a data header has its
  // layout head read while the loader is idle, a cycle before the queue shows
  // it. The read is a guess: it carries its own tag and counts as the head only
  // if the next cycle starts a load of the same index, which may be an older
  // message's if the queue was not empty.
  assign prefetch = (state == IDLE) & ~mq_valid & header_push & (header_kind == OP_DATA[1:0]) & ~bist_active;
  assign prefetch_hit = load_start & prefetched & (prefetch_index == mq_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetched <= 1'b0;
    end else begin
      prefetched <= prefetch;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_index <= header_index;
  end

  // Table port
  assign table_read = load_start | prefetch |
                      ((state == LOAD) & (read_count <= 6'd32) & (~head_seen | (read_count <= file_fields[load_file])));
  assign table_write = (state == DESC_WRITE) & ~word_outside & (word_count != mq_count);
  assign write_addr = mq_index + word_count[7:0];

  // The table port is driven from flops, so a read returns three cycles after it is decided
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ce <= 1'b0;
      tbl_we <= 1'b0;
    end else begin
      tbl_ce <= (table_read | table_write) & ~bist_active;
      tbl_we <= table_write & ~bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      tbl_addr <= write_addr;
    end else if (state == IDLE) begin
      tbl_addr <= mq_valid ? mq_index + 8'(prefetch_hit) : header_index;
    end else begin
      tbl_addr <= file_index[load_file] + 8'(read_count);
    end
    tbl_wdata <= word_data[32*word_count[1:0] +: 32];
  end

  assign word_start = (state == DESC_READ) & (word_count != mq_count) & entry_ready & ~word_outside & ~bist_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_read <= 1'b0;
    end else begin
      word_read <= word_start;
    end
  end

  always_ff @(posedge clk) begin
    word_entry <= desc_entry[STAGE_ADDR_W-1:0];
  end

  // Ring entries behind the one being read are used up
  // A descriptor write can span more entries than the ring holds, so the ring's
  // tail follows the loader through it once nothing ahead of the write is left.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_desc <= 1'b0;
    end else begin
      load_desc <= (state == DESC_READ) | (state == DESC_WAIT) | (state == DESC_WRITE);
    end
    load_entry <= desc_entry;
  end

  // Loader state
  always_ff @(posedge clk) begin
    if (rst | bist_active) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (mq_valid & (~job_valid | job_ready)) begin
            if (mq_kind == OP_DESC[1:0]) begin
              state <= DESC_READ;
            end else if ((mq_kind == OP_DATA[1:0]) & (match == 2'b00) & (free_0 | free_1)) begin
              state <= LOAD;
            end
          end
        end
        LOAD: begin
          if (load_done) begin
            state <= IDLE;
          end
        end
        DESC_READ: begin
          if ((word_count == mq_count) | word_outside) begin
            if (~job_valid | job_ready) begin
              state <= IDLE;
            end
          end else if (word_start) begin
            state <= DESC_WAIT;
          end
        end
        DESC_WAIT: begin
          if (word_valid) begin
            state <= DESC_WRITE;
          end
        end
        DESC_WRITE: begin
          if (~table_write | (word_count[1:0] == 2'd3) | (word_count + 16'd1 == mq_count)) begin
            state <= DESC_READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      word_count <= '0;
      read_count <= load_start ? (prefetch_hit ? 6'd2 : 6'd1) : 6'd0;
      prefetch_taken <= prefetch_hit;
      head_seen <= 1'b0;
      job_given <= 1'b0;
      load_file <= free_0 ? 1'b0 : 1'b1;
    end else begin
      if (give_job) begin
        job_given <= 1'b1;
      end
      if (table_write) begin
        word_count <= word_count + 16'd1;
      end
      if (table_read & ~bist_active) begin
        read_count <= read_count + 6'd1;
      end
      if (head_return) begin
        head_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      word_data <= read_data;
    end
  end

  // Table read returns
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], table_read & ~bist_active};
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & ~mq_valid) begin
      read_tag[0] <= PREFETCH_TAG;
    end else if (load_start) begin
      read_tag[0] <= 6'(prefetch_hit);
    end else begin
      read_tag[0] <= read_count;
    end
    read_tag[1] <= read_tag[0];
    read_tag[2] <= read_tag[1];
  end

  assign head_return = read_pipe[2] & ((read_tag[2] == 6'd0) | (prefetch_taken & (read_tag[2] == PREFETCH_TAG)));

  // A field's return is known a cycle ahead, from the tag one stage back and
  // the field count as it will stand, and is registered, so that the lanes and
  // the entries' clock gates see it from flops.
  assign slot_next = read_tag[1] - 6'd1;
  assign fields_next = head_return ? head_count : file_fields[load_file];

  always_ff @(posedge clk) begin
    if (rst) begin
      field_return <= 1'b0;
    end else begin
      field_return <= read_pipe[1] & (state != IDLE) & (head_seen | head_return) & (slot_next < fields_next);
    end
  end

  always_ff @(posedge clk) begin
    field_slot <= slot_next;
  end

  always_ff @(posedge clk) begin
    if (head_return) begin
      record_offset <= '0;
    end else if (field_return) begin
      record_offset <= record_offset + {5'd0, tbl_rdata[2:0]} + 9'd1;
    end
  end

  // Head fields as read
  assign head_stride = tbl_rdata[15:0];
  assign head_record = (tbl_rdata[24:16] == 9'd0) ? 9'd256 : tbl_rdata[24:16];
  assign head_count = {1'b0, tbl_rdata[29:25]} + 6'd1;

  // Layout files, each entry and each head behind a clock gate of its own
  for (genvar f = 0; f < 2; f++) begin : g_file
    logic                    head_gclk;
    logic [5:0]              fields_q;
    logic [(LANES+1)*12-1:0] size_mult_q;
    logic [(LANES+1)*19-1:0] stride_mult_q;
    logic [2:0]              lane_mod_q;
    logic [2:0]              lane_div_q;
    logic [LANES*5-1:0]      init_field_q;
    logic [LANES*3-1:0]      init_step_q;
    logic [LANES-1:0]        init_carry_q;

    // The multiples and the lane start pattern are derived from the head as it
    // is read, so that the job can leave in the same cycle.
    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_return & (load_file == 1'(f))),
      .test_enable (scan_en),
      .gclk        (head_gclk)
    );

    always_ff @(posedge head_gclk) begin
      fields_q <= head_count;
      for (int k = 0; k <= LANES; k++) begin
        size_mult_q[12*k +: 12] <= 12'(k) * {3'd0, head_record};
        stride_mult_q[19*k +: 19] <= 19'(k) * {3'd0, head_stride};
      end
      lane_mod_q <= 3'(LANES);
      lane_div_q <= 3'd0;
      for (int i = 0; i < LANES; i++) begin
        init_field_q[5*i +: 5] <= 5'(i);
        init_step_q[3*i +: 3] <= 3'd0;
        init_carry_q[i] <= (6'(i + LANES) >= head_count);
      end
      for (int n = 1; n <= LANES; n++) begin
        if (head_count == 6'(n)) begin
          lane_mod_q <= 3'(LANES % n);
          lane_div_q <= 3'(LANES / n);
          for (int i = 0; i < LANES; i++) begin
            init_field_q[5*i +: 5] <= 5'(i % n);
            init_step_q[3*i +: 3] <= 3'(i / n);
            init_carry_q[i] <= ((i % n) + (LANES % n)) >= n;
          end
        end
      end
    end

    assign file_fields[f] = fields_q;
    assign file_size_mult[f] = size_mult_q;
    assign file_stride_mult[f] = stride_mult_q;
    assign file_lane_mod[f] = lane_mod_q;
    assign file_lane_div[f] = lane_div_q;
    assign file_init_field[f] = init_field_q;
    assign file_init_step[f] = init_step_q;
    assign file_init_carry[f] = init_carry_q;

    for (genvar e = 0; e < MAX_FIELDS; e++) begin : g_entry
      logic        entry_gclk;
      logic [31:0] entry_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (field_return & (load_file == 1'(f)) & (field_slot[4:0] == 5'(e))),
        .test_enable (scan_en),
        .gclk        (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        entry_q <= arriving_entry;
      end

      assign file_entry[f][e] = entry_q;
    end
  end

  // Job out
  assign give_job = ((state == IDLE) & mq_valid & (~job_valid | job_ready) & ~bist_active &
                     ((mq_kind == OP_FLUSH[1:0]) | ((mq_kind == OP_DATA[1:0]) & (match != 2'b00)))) |
                    ((state == LOAD) & head_return & ~job_given) |
                    ((state == DESC_READ) & ((word_count == mq_count) | word_outside) & (~job_valid | job_ready));

  assign mq_pop = give_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (give_job) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  // A free job register follows the queue head, so the late job decision only
  // sets job_valid instead of loading a hundred flops.
  assign job_free = ~job_valid | job_ready;

  always_ff @(posedge clk) begin
    if (job_free) begin
      job_kind <= mq_kind;
      job_slot <= mq_slot;
      job_file <= (state == LOAD) ? load_file : match[1];
      job_count <= mq_count;
      job_base <= mq_base;
      job_start <= mq_start;
    end
  end

  // Entries of the job's message written so far, as of the end of this cycle
  assign limit_written = stage_written + 8'(stage_write);
  assign limit_queue = msg_complete[mq_slot] ? msg_end[8*mq_slot +: 8] : limit_written;
  assign limit_job = msg_complete[job_slot] ? msg_end[8*job_slot +: 8] : limit_written;

  always_ff @(posedge clk) begin
    job_limit <= job_free ? limit_queue : limit_job;
  end

  // File ownership
  always_ff @(posedge clk) begin
    if (rst | bist_active) begin
      file_valid <= '0;
    end else begin
      if (load_start) begin
        file_valid[free_0 ? 0 : 1] <= 1'b0;
        file_index[free_0 ? 0 : 1] <= mq_index;
      end
      if (load_done) begin
        file_valid[load_file] <= 1'b1;
      end
      for (int f = 0; f < 2; f++) begin
        if (table_write & (8'(write_addr - file_index[f]) <= {2'b00, file_fields[f]})) begin
          file_valid[f] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      pin_add[f] = {1'b0, give_job & (mq_kind == OP_DATA[1:0]) & (((state == LOAD) ? load_file : match[1]) == 1'(f))};
      pin_drop[f] = {1'b0, file_release & (release_file == 1'(f))};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      file_pins[0] <= '0;
      file_pins[1] <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        file_pins[f] <= file_pins[f] + pin_add[f] - pin_drop[f];
      end
    end
  end

  // Fields loaded in each file
  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (load_start & ((free_0 ? 1'b0 : 1'b1) == 1'(f))) begin
        file_loaded[f] <= '0;
      end else if (field_return & (load_file == 1'(f))) begin
        file_loaded[f] <= file_loaded[f] + 6'd1;
      end
    end
  end

  // The field returning this cycle already counts, and the lane read ports
  // take it straight from the read data.
  assign field_arriving = field_return & (load_file == lane_file);
  assign arriving_entry = {record_offset, tbl_rdata[23:8], tbl_rdata[6:0]};
  assign lane_loaded = file_loaded[lane_file] + 6'(field_arriving);

  // Lane start pattern of the job's file
  assign job_init_field = file_init_field[job_file];
  assign job_init_step = file_init_step[job_file];
  assign job_init_carry = file_init_carry[job_file];

  // Head of the sequencer's file
  assign head_fields = file_fields[head_file];
  assign head_lane_mod = file_lane_mod[head_file];
  assign head_lane_div = file_lane_div[head_file];
  assign head_size_mult = file_size_mult[head_file];
  assign head_stride_mult = file_stride_mult[head_file];

  // Lane read ports
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (field_arriving & (field_slot[4:0] == lane_index[5*l +: 5])) begin
        lane_entry[32*l +: 32] = arriving_entry;
      end else begin
        lane_entry[32*l +: 32] = file_entry[lane_file][lane_index[5*l +: 5]];
      end
    end
  end

endmodule
