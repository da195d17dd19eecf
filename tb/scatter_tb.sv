`timescale 1ns / 1ps

// Self-checking testbench of the scatter engine
module scatter_tb;
  import scatter_pkg::*;

  localparam int MAX_BEATS = 2048;
  localparam int MAX_RULES = 4096;
  localparam int MAX_ROUNDS = 8;
  localparam int TAGS = 32;
  localparam int ISSUED_TAGS = SLICES * MERGE_BUFFERS;
  localparam int IDLE_LIMIT = 6000;
  localparam int CYCLE_LIMIT = 200000;
  localparam real TCK_HALF_NS = 10.0;

  // trst_n part: trst_n rises this close to a rising tck edge. With tms high through the
  // first edge after it, a scan of MBIST_STATUS can capture no earlier than the 14th.
  localparam real TRST_MARGIN_NS = 0.005;
  localparam int TRST_CAPTURE_EDGE = 14;

  // Held write: host_wr_ready stays low from the marked message's first beat until HOLD_CYCLES
  // after its line appears on host_wr_valid, and the read that waited behind it must follow
  // within HOLD_READ_LIMIT cycles of the write's acceptance.
  localparam int HOLD_CYCLES = 300;
  localparam int HOLD_READ_LIMIT = 16;

  // Cycles from a line's completion in the open line to host_wr_valid of that line, with no
  // contention, as the specification states it. Both latency figures are the port latency
  // less this depth, so they count to the completion of the message's first line. A
  // first-field sample's line is complete but for the bytes of its field 0, so there the
  // completion is that field's arrival.
  localparam int OPEN_LINE_TO_HOST = 11;

  // First-field limit, in cycles from the first beat's handshake, with no contention
  localparam int FIRST_FIELD_LIMIT = 18;

  // Flush run: in_flush_done within FLUSH_DONE_LIMIT cycles of the flush's last beat
  // handshake, and in_ready high within REOPEN_LIMIT cycles after it. Both bounds are
  // ours. In_ready can come a cycle late, since in_flush_done may come while the flush's
  // own last beats still wait in the ingress register for room in the FIFOs.
  localparam int FLUSH_DONE_LIMIT = 100;
  localparam int REOPEN_LIMIT = 8;

  // Steady state of a round: the beats after the first RATE_WARM_BEATS, up to the first beat
  // of a message at RATE_WARM_BEATS + RATE_WINDOW_BEATS or later, counted across its passes.
  // Every cycle of that window must take a beat.
  localparam int RATE_WARM_BEATS = 400;
  localparam int RATE_WINDOW_BEATS = 6000;

  // Case file layout
  localparam int BEAT_W = 552;
  localparam int RULE_W = 728;
  localparam logic [7:0] FLUSH_LAST = 8'h01;
  localparam logic [7:0] SEGMENT_START = 8'h02;
  localparam logic [7:0] MEASURE = 8'h04;
  localparam logic [7:0] WAIT_QUIET = 8'h08;
  localparam logic [7:0] HOLD_WRITES = 8'h10;
  localparam logic [7:0] FIRST_FIELD = 8'h20;
  localparam logic [7:0] HELD_LAYOUT = 8'h40;
  localparam logic [7:0] RESET_INSIDE = 8'h80;
  localparam logic [15:0] NO_DUE = 16'hFFFF;

  // Bit of every beat of a round, beside the control byte
  localparam int ROUND = 519;

  // Host hold: host writes and reads are held low from the handshake of a first beat with
  // HOLD_HOST set, and released the number of cycles in the release field after the
  // handshake of a beat where that field is not zero.
  localparam int HOLD_HOST = 528;
  localparam int RELEASE_LSB = 536;

  // Slow release (write_behind): from each release the host takes writes in 30% of cycles
  // and reads in 50%, with responses 1 to 8 cycles after the read, for SLOW_CYCLES, and then
  // both in every cycle. A flush must be done within RELEASE_DONE_LIMIT cycles of the
  // release. The bound is ours, about five times what a round takes, so a slice that stops
  // taking beats fails here well before the idle watchdog.
  localparam int SLOW_WRITE_PCT = 30;
  localparam int SLOW_READ_PCT = 50;
  localparam int SLOW_LATENCY_MAX = 8;
  localparam int SLOW_CYCLES = 200;
  localparam int RELEASE_DONE_LIMIT = 2000;

  // Design ports
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          in_valid = 1'b0;
  logic                          in_ready;
  logic [IN_W-1:0]               in_data = '0;
  logic                          in_last = 1'b0;
  logic [IN_EMPTY_W-1:0]         in_empty = '0;
  logic                          in_flush_done;
  logic                          host_wr_valid;
  logic                          host_wr_ready = 1'b0;
  logic [LINE_ADDR_W-1:0]        host_wr_addr;
  logic [LINE_W-1:0]             host_wr_data;
  logic [LINE_BYTES-1:0]         host_wr_be;
  logic                          host_rd_valid;
  logic                          host_rd_ready = 1'b0;
  logic [LINE_ADDR_W-1:0]        host_rd_addr;
  logic [TAG_W-1:0]              host_rd_tag;
  logic                          host_rsp_valid = 1'b0;
  logic                          host_rsp_ready;
  logic [LINE_W-1:0]             host_rsp_data = '0;
  logic [TAG_W-1:0]              host_rsp_tag = '0;
  logic                          host_rsp_stray;
  logic                          tck = 1'b0;
  logic                          trst_n = 1'b0;
  logic                          tms = 1'b1;
  logic                          tdi = 1'b0;
  logic                          tdo;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;
  logic                          scan_en = 1'b0;
  logic                          test_mode = 1'b0;

  // Inputs reach the pins a little after the clock edge. A flop on a gated clock would
  // otherwise take the value driven at the same edge, in RTL as in a netlist.
  localparam real INPUT_DELAY_NS = 0.1;

  wire                   rst_n_pin;
  wire                   in_valid_pin;
  wire [IN_W-1:0]        in_data_pin;
  wire                   in_last_pin;
  wire [IN_EMPTY_W-1:0]  in_empty_pin;
  wire                   host_wr_ready_pin;
  wire                   host_rd_ready_pin;
  wire                   host_rsp_valid_pin;
  wire [LINE_W-1:0]      host_rsp_data_pin;
  wire [TAG_W-1:0]       host_rsp_tag_pin;

  assign #(INPUT_DELAY_NS) rst_n_pin = rst_n;
  assign #(INPUT_DELAY_NS) in_valid_pin = in_valid;
  assign #(INPUT_DELAY_NS) in_data_pin = in_data;
  assign #(INPUT_DELAY_NS) in_last_pin = in_last;
  assign #(INPUT_DELAY_NS) in_empty_pin = in_empty;
  assign #(INPUT_DELAY_NS) host_wr_ready_pin = host_wr_ready;
  assign #(INPUT_DELAY_NS) host_rd_ready_pin = host_rd_ready;
  assign #(INPUT_DELAY_NS) host_rsp_valid_pin = host_rsp_valid;
  assign #(INPUT_DELAY_NS) host_rsp_data_pin = host_rsp_data;
  assign #(INPUT_DELAY_NS) host_rsp_tag_pin = host_rsp_tag;

  scatter_engine dut (
    .clk            (clk),
    .rst_n          (rst_n_pin),
    .in_valid       (in_valid_pin),
    .in_ready       (in_ready),
    .in_data        (in_data_pin),
    .in_last        (in_last_pin),
    .in_empty       (in_empty_pin),
    .in_flush_done  (in_flush_done),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready_pin),
    .host_wr_addr   (host_wr_addr),
    .host_wr_data   (host_wr_data),
    .host_wr_be     (host_wr_be),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready_pin),
    .host_rd_addr   (host_rd_addr),
    .host_rd_tag    (host_rd_tag),
    .host_rsp_valid (host_rsp_valid_pin),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data_pin),
    .host_rsp_tag   (host_rsp_tag_pin),
    .host_rsp_stray (host_rsp_stray),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Clocks
  real period_ns = 0.64;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.64;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(TCK_HALF_NS) tck = ~tck;
    end
  end

  // Case and knobs
  string test_name = "random";
  int    seed = 1;
  string case_name = "random1";

  int valid_pct = 100;
  int wr_ready_pct = 100;
  int rd_ready_pct = 100;
  int rsp_gap_pct = 0;
  int latency_min = 2;
  int latency_max = 6;
  bit wr_windows = 1'b0;

  logic [BEAT_W-1:0] beats [MAX_BEATS];
  logic [RULE_W-1:0] rules [MAX_RULES];
  logic [31:0]       info [8 + 2 * MAX_ROUNDS];
  int                beat_count = 0;
  int                rule_count = 0;
  int                flush_total = 0;
  int                flush_ordinal [MAX_BEATS];

  int rule_first [logic [LINE_ADDR_W-1:0]];
  int rule_lines [logic [LINE_ADDR_W-1:0]];

  // Rounds: runs of beats sent once for each pass, with the addresses of pass p moved on by
  // p * round_step lines. The lines of later passes are checked against those of the first.
  int                     round_count = 0;
  int                     round_first_beat [MAX_ROUNDS];
  int                     round_last_beat [MAX_ROUNDS];
  int                     round_passes [MAX_ROUNDS];
  logic [LINE_ADDR_W-1:0] round_step [MAX_ROUNDS];
  logic [LINE_ADDR_W-1:0] round_first_line [MAX_ROUNDS];

  // Bench state
  int unsigned cycle = 0;
  int          errors = 0;
  bit          checking = 1'b0;
  bit          hold_transport = 1'b1;

  int  beat_index = 0;
  bit  mid_message = 1'b0;
  int  flush_queue [$];
  int unsigned flush_taken [$];
  bit  flush_timed = 1'b0;
  int  reopen_wait = -1;
  int  flushes_sent = 0;
  int  flushes_done = 0;
  int  flushes_cancelled = 0;
  int  messages_started = 0;
  int  segments_started = 0;
  int  segments_allowed = 1000;

  // Parts of the run: the case's own traffic, the segments after it, and the trst_n part
  string later_parts [$];
  bit    trst_part = 1'b0;
  string part_names [$];
  int    part_errors [$];
  bit    part_ended [$];

  logic [LINE_W-1:0] memory [logic [LINE_ADDR_W-1:0]];
  int  writes_seen = 0;
  int  reads_seen = 0;
  int  line_writes [logic [LINE_ADDR_W-1:0]];

  bit                     pending [TAGS];
  bit                     presented [TAGS];
  bit                     answered [TAGS];
  logic [LINE_ADDR_W-1:0] pending_line [TAGS];
  logic [LINE_W-1:0]      pending_data [TAGS];
  int unsigned            pending_due [TAGS];
  bit                     rsp_holding = 1'b0;
  bit                     live;
  bit                     steady;
  int                     rmw_tag [logic [LINE_ADDR_W-1:0]];

  int  low_run = 0;
  int  high_run = 0;
  bit  reset_armed = 1'b0;
  bit  quiet;

  bit          stray_expected = 1'b0;
  int unsigned stray_presented = 0;
  int          stray_injections = 0;
  int          stray_rises = 0;
  logic        stray_before = 1'b0;
  int          held_tag = -1;

  int unsigned idle_cycles = 0;
  int unsigned stall_cycles = 0;

  logic                   wr_waiting = 1'b0;
  logic [LINE_ADDR_W-1:0] wr_addr_before = '0;
  logic [LINE_W-1:0]      wr_data_before = '0;
  logic                   rd_waiting = 1'b0;
  logic [LINE_ADDR_W-1:0] rd_addr_before = '0;
  logic [TAG_W-1:0]       rd_tag_before = '0;

  // Measured messages, in the order of their counts in the case file
  typedef enum int {SAMPLE_FIRST_LINE, SAMPLE_LOADED, SAMPLE_HELD} sample_t;
  localparam string SAMPLE_NAMES [3] = '{"first line", "first field, loaded layout", "first field, held layout"};

  int unsigned measure_start = 0;
  bit          measuring = 1'b0;
  logic [LINE_ADDR_W-1:0] measure_line = '0;
  sample_t     measure_kind = SAMPLE_FIRST_LINE;
  int          measure_message = 0;
  int          worst_first_line = -1;
  int          worst_first_field = -1;
  int          samples [3] = '{0, 0, 0};

  int unsigned rate_start = 0;
  int unsigned rate_end = 0;
  int          rate_beats = 0;
  int          rate_first = 16;
  int          rate_last = 80;

  typedef enum {WINDOW_BEFORE, WINDOW_OPEN, WINDOW_CLOSED} window_t;
  int          round_pass = 0;
  int          round_beats = 0;
  window_t     window_state = WINDOW_BEFORE;
  int unsigned window_start = 0;
  int unsigned window_end = 0;
  int          window_beats = 0;

  int unsigned workload_start = 0;
  int unsigned workload_end = 0;

  int unsigned wr_window_left = 0;
  bit          wr_window_low = 1'b0;

  typedef enum {HOLD_NONE, HOLD_ARMED, HOLD_ON, HOLD_RELEASED, HOLD_READ_DUE, HOLD_DONE} hold_t;
  hold_t                  hold_state = HOLD_NONE;
  logic [LINE_ADDR_W-1:0] hold_line = '0;
  int unsigned            hold_left = 0;
  int unsigned            hold_accepted = 0;

  bit          host_held = 1'b0;
  int unsigned release_left = 0;
  bit          slow_release = 1'b0;
  int unsigned slow_left = 0;
  int unsigned release_due = 0;
  int unsigned release_cycle = 0;
  int unsigned last_beat_cycle = 0;

  // Errors, the first 20 of each part printed
  int part_shown = 0;

  function automatic void fail(string text);
    errors++;
    part_shown++;
    if (part_shown <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Parts
  function automatic void begin_part(string name);
    part_names.push_back(name);
    part_errors.push_back(errors);
    part_ended.push_back(1'b0);
    part_shown = 0;
    $display("part %s started at cycle %0d", name, cycle);
  endfunction

  function automatic void end_part();
    int last;
    last = part_names.size() - 1;
    part_errors[last] = errors - part_errors[last];
    part_ended[last] = 1'b1;
    $display("part %s %s at cycle %0d", part_names[last], part_errors[last] == 0 ? "passed" : "failed", cycle);
  endfunction

  function automatic int segment_count();
    int count;
    count = 0;
    for (int i = 0; i < beat_count; i++) begin
      if ((beats[i][527:520] & SEGMENT_START) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Host memory before the run, as the model computes it
  function automatic logic [7:0] initial_byte(logic [63:0] address);
    logic [63:0] mixed;
    mixed = address ^ (address >> 8) ^ (address >> 19) ^ (address >> 37);
    return 8'(mixed[7:0] * 167 + 91);
  endfunction

  function automatic logic [LINE_W-1:0] initial_line(logic [LINE_ADDR_W-1:0] line);
    logic [LINE_W-1:0] data;
    for (int b = 0; b < LINE_BYTES; b++) begin
      data[8*b +: 8] = initial_byte({line, 6'(b)});
    end
    return data;
  endfunction

  function automatic logic [LINE_W-1:0] memory_line(logic [LINE_ADDR_W-1:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_line(line);
  endfunction

  // Rule fields
  function automatic logic [LINE_W-1:0] rule_data(int i);
    return rules[i][511:0];
  endfunction

  function automatic logic [63:0] rule_allowed(int i);
    return rules[i][575:512];
  endfunction

  function automatic logic [63:0] rule_final(int i);
    return rules[i][639:576];
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] rule_line(int i);
    return rules[i][640 +: LINE_ADDR_W];
  endfunction

  function automatic logic [15:0] rule_due(int i);
    return rules[i][719:704];
  endfunction

  function automatic bit rule_loose(int i);
    return rules[i][720];
  endfunction

  // A write may carry, for each byte, the value before the run or any value a field gives it
  function automatic bit byte_allowed(int first, int count, int b, logic [7:0] value, logic [63:0] address);
    if (value == initial_byte(address)) begin
      return 1'b1;
    end
    for (int i = first; i < first + count; i++) begin
      if (rule_allowed(i)[b] && rule_data(i)[8*b +: 8] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The line whose rules hold a line's values: the line itself, or its copy in the first pass
  // of a round
  function automatic logic [LINE_ADDR_W-1:0] rule_line_of(logic [LINE_ADDR_W-1:0] line);
    logic [LINE_ADDR_W-1:0] offset;
    for (int n = 0; n < round_count; n++) begin
      offset = line - round_first_line[n];
      if (offset >= round_step[n] && offset < round_step[n] * LINE_ADDR_W'(round_passes[n])) begin
        return round_first_line[n] + offset % round_step[n];
      end
    end
    return line;
  endfunction

  function automatic void check_write(logic [LINE_ADDR_W-1:0] line, logic [LINE_W-1:0] data);
    logic [LINE_ADDR_W-1:0] source;
    int                     first;
    int                     count;
    source = rule_line_of(line);
    if (!rule_first.exists(source)) begin
      fail($sformatf("write of line %h, which no message touches", line));
      return;
    end
    first = rule_first[source];
    count = rule_lines[source];
    for (int b = 0; b < LINE_BYTES; b++) begin
      if (!byte_allowed(first, count, b, data[8*b +: 8], {line, 6'(b)})) begin
        fail($sformatf("write of line %h byte %0d is %h, which no field gives it", line, b, data[8*b +: 8]));
        return;
      end
    end
  endfunction

  // Final content: one of the values the model allows, or the old byte where nothing wrote
  function automatic void check_final(int first, logic [LINE_ADDR_W-1:0] line);
    logic [LINE_W-1:0]      data;
    int                     count;
    bit                     has_final;
    bit                     matched;
    bit                     touched;
    count = rule_lines[rule_line(first)];
    data = memory_line(line);
    for (int b = 0; b < LINE_BYTES; b++) begin
      has_final = 1'b0;
      matched = 1'b0;
      touched = 1'b0;
      for (int i = first; i < first + count; i++) begin
        touched |= rule_allowed(i)[b];
        if (rule_final(i)[b]) begin
          has_final = 1'b1;
          matched |= rule_data(i)[8*b +: 8] == data[8*b +: 8];
        end
      end
      if (has_final && !matched) begin
        fail($sformatf("line %h byte %0d ends as %h, not as the model gives", line, b, data[8*b +: 8]));
        return;
      end
      if (!touched && data[8*b +: 8] != initial_byte({line, 6'(b)})) begin
        fail($sformatf("line %h byte %0d changed to %h, though no field writes it", line, b, data[8*b +: 8]));
        return;
      end
    end
  endfunction

  // A line of the rules, and its copies where it lies in the first pass of a round
  function automatic void check_copies(int first);
    logic [LINE_ADDR_W-1:0] line;
    line = rule_line(first);
    check_final(first, line);
    for (int n = 0; n < round_count; n++) begin
      if (line - round_first_line[n] < round_step[n]) begin
        for (int p = 1; p < round_passes[n]; p++) begin
          check_final(first, line + LINE_ADDR_W'(p) * round_step[n]);
        end
      end
    end
  endfunction

  function automatic void check_due(int ordinal);
    for (int i = 0; i < rule_count; i++) begin
      if (rule_first[rule_line(i)] == i && !rule_loose(i) && rule_due(i) == 16'(ordinal)) begin
        check_copies(i);
      end
    end
  endfunction

  // Transport
  // A quiet beat also waits in a cycle with a handshake, which the idle count only
  // shows a cycle later, so that it never follows the beat before it at once. In a part
  // with a slow release it also waits until the host takes every request again, because
  // a held host leaves the engine idle.
  function automatic bit beat_waits(bit moving = 1'b0);
    logic [7:0] control;
    control = beats[beat_index][527:520];
    if (hold_transport || beat_index >= beat_count) begin
      return 1'b1;
    end
    if (!mid_message && (control & SEGMENT_START) != 0 && segments_started >= segments_allowed) begin
      return 1'b1;
    end
    if (!mid_message && (control & WAIT_QUIET) != 0) begin
      return moving || flush_queue.size() != 0 || idle_cycles < 40 || (slow_release && (host_held || slow_left != 0));
    end
    return 1'b0;
  endfunction

  function automatic void skip_to_segment();
    if (!mid_message && beat_index < beat_count && (beats[beat_index][527:520] & SEGMENT_START) != 0) begin
      return;
    end
    beat_index++;
    while (beat_index < beat_count && (beats[beat_index][527:520] & SEGMENT_START) == 0) begin
      beat_index++;
    end
    mid_message = 1'b0;
    round_pass = 0;
  endfunction

  // Rounds
  function automatic int round_at(int beat);
    for (int n = 0; n < round_count; n++) begin
      if (beat >= round_first_beat[n] && beat <= round_last_beat[n]) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic void next_pass();
    int n;
    n = round_at(beat_index - 1);
    if (n < 0 || beat_index - 1 != round_last_beat[n]) begin
      return;
    end
    if (round_pass + 1 < round_passes[n]) begin
      round_pass++;
      beat_index = round_first_beat[n];
    end
    else begin
      round_pass = 0;
    end
  endfunction

  function automatic void take_round_beat();
    if (!mid_message && window_state == WINDOW_OPEN && round_beats >= RATE_WARM_BEATS + RATE_WINDOW_BEATS) begin
      window_state = WINDOW_CLOSED;
      window_end = cycle;
    end
    if (!mid_message && window_state == WINDOW_BEFORE && round_beats >= RATE_WARM_BEATS) begin
      window_state = WINDOW_OPEN;
      window_start = cycle;
    end
    if (window_state == WINDOW_OPEN) begin
      window_beats++;
    end
    round_beats++;
  endfunction

  function automatic bit segment_has_round();
    for (int i = beat_index; i < beat_count; i++) begin
      if (i > beat_index && (beats[i][527:520] & SEGMENT_START) != 0) begin
        break;
      end
      if (beats[i][ROUND]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_window(string name);
    int cycles;
    if (window_state != WINDOW_CLOSED) begin
      fail($sformatf("%s ended before the steady state was measured (%0d beats)", name, round_beats));
      return;
    end
    cycles = int'(window_end - window_start);
    $display("line rate of %s: %0d beats in %0d cycles, %0.2f%%", name, window_beats, cycles,
             100.0 * real'(window_beats) / real'(cycles));
    if (window_beats != cycles) begin
      fail($sformatf("%s took %0d beats in %0d cycles of the steady state", name, window_beats, cycles));
    end
  endfunction

  // Reset window: the logic is in reset from a few cycles after the pin falls to a few after it rises
  always @(posedge clk) begin
    if (!rst_n) begin
      low_run <= low_run + 1;
      high_run <= 0;
    end
    else begin
      high_run <= high_run + 1;
      low_run <= 0;
    end
  end

  always_comb begin
    quiet = (!rst_n && low_run >= 4) || (rst_n && reset_armed && high_run < 3);
  end

  // The design's own assertions wait for the first reset. A netlist run starts
  // every register, the slices' reset synchronizers too, from a random value,
  // and the state behind a synchronizer that starts released breaks the port
  // rules until the reset has reached it.
  initial begin
    $assertoff(0, dut);
    wait (low_run >= 4);
    $asserton(0, dut);
  end

  // Host and transport, one step a cycle
  always @(posedge clk) begin
    logic [LINE_ADDR_W-1:0] line;
    logic [IN_W-1:0] beat_data;
    bit progress;
    int choice;
    int ready_count;
    cycle <= cycle + 1;
    progress = 1'b0;

    if (!rst_n && low_run >= 3) begin
      reset_armed <= 1'b1;
      checking <= 1'b1;
    end
    else if (rst_n && high_run >= 3) begin
      reset_armed <= 1'b0;
    end

    // Nothing moves in reset
    if (checking && quiet) begin
      if (in_ready) fail("in_ready high in reset");
      if (host_rsp_ready) fail("host_rsp_ready high in reset");
      if (host_wr_valid) fail("host_wr_valid high in reset");
      if (host_rd_valid) fail("host_rd_valid high in reset");
      if (in_flush_done) fail("in_flush_done high in reset");
    end

    // Handshakes are taken up to the first cycle of a reset, and checked only outside it
    live = checking && !quiet && (rst_n || low_run == 0);
    steady = live && rst_n;

    if (live) begin
      // Ingress
      if (in_valid && in_ready) begin
        logic [7:0] control;
        progress = 1'b1;
        control = beats[beat_index][527:520];
        if (flush_queue.size() != 0) begin
          fail("ingress took a beat while a flush was open");
        end
        if (!mid_message) begin
          messages_started++;
          if (messages_started == 1) begin
            workload_start <= cycle;
          end
          if (messages_started == rate_first) begin
            rate_start <= cycle;
          end
          else if (messages_started == rate_last) begin
            rate_end <= cycle;
          end
          if ((control & MEASURE) != 0) begin
            measuring <= 1'b1;
            measure_start <= cycle;
            measure_line <= beats[beat_index][127:70];
            measure_message <= messages_started;
            if ((control & FIRST_FIELD) == 0) begin
              measure_kind <= SAMPLE_FIRST_LINE;
            end
            else if ((control & HELD_LAYOUT) == 0) begin
              measure_kind <= SAMPLE_LOADED;
            end
            else begin
              measure_kind <= SAMPLE_HELD;
            end
          end
        end
        if (messages_started >= rate_first && messages_started < rate_last) begin
          rate_beats <= rate_beats + 1;
        end
        if ((control & FLUSH_LAST) != 0) begin
          flush_queue.push_back(flush_ordinal[beat_index]);
          flush_taken.push_back(cycle);
          flushes_sent++;
        end
        if ((control & SEGMENT_START) != 0) begin
          segments_started++;
        end
        if (!mid_message && (control & HOLD_WRITES) != 0) begin
          hold_state = HOLD_ARMED;
          hold_line = beats[beat_index][127:70];
        end
        if (!mid_message && beats[beat_index][HOLD_HOST]) begin
          host_held = 1'b1;
        end
        if (beats[beat_index][RELEASE_LSB +: 16] != '0) begin
          release_left = int'(beats[beat_index][RELEASE_LSB +: 16]);
        end
        if (beats[beat_index][ROUND]) begin
          take_round_beat();
        end
        mid_message = !beats[beat_index][518];
        last_beat_cycle = cycle;
        beat_index++;
        next_pass();
        in_valid <= 1'b0;
      end
      if (in_valid && !in_ready) begin
        stall_cycles <= stall_cycles + 1;
      end

      if (host_wr_be != '1) begin
        fail($sformatf("host_wr_be is %h", host_wr_be));
      end

      // Host writes
      if (host_wr_valid) begin
        if (host_rd_valid && host_rd_addr == host_wr_addr) begin
          fail($sformatf("read and write of line %h valid together", host_wr_addr));
        end
        if (steady && wr_waiting && (host_wr_addr != wr_addr_before || host_wr_data != wr_data_before)) begin
          fail("host write changed before it was accepted");
        end
        if (measuring && host_wr_addr == measure_line) begin
          int latency;
          latency = int'(cycle - measure_start) - OPEN_LINE_TO_HOST;
          measuring <= 1'b0;
          samples[measure_kind]++;
          if (measure_kind == SAMPLE_FIRST_LINE) begin
            $display("first line of message %0d after %0d cycles", measure_message, int'(cycle - measure_start));
            worst_first_line = latency > worst_first_line ? latency : worst_first_line;
          end
          else begin
            $display("%s: line of message %0d after %0d cycles", SAMPLE_NAMES[measure_kind], measure_message,
                     int'(cycle - measure_start));
            worst_first_field = latency > worst_first_field ? latency : worst_first_field;
          end
        end
      end
      else if (steady && wr_waiting) begin
        fail("host_wr_valid fell before the write was accepted");
      end
      if (host_wr_valid && host_wr_addr == hold_line && hold_state == HOLD_ARMED) begin
        hold_state = HOLD_ON;
        hold_left = HOLD_CYCLES;
      end
      if (host_wr_valid && host_wr_ready) begin
        progress = 1'b1;
        writes_seen++;
        line = host_wr_addr;
        line_writes[line] = line_writes.exists(line) ? line_writes[line] + 1 : 1;
        if (line == hold_line && hold_state == HOLD_RELEASED) begin
          hold_state = HOLD_READ_DUE;
          hold_accepted = cycle;
        end
        if (rmw_tag.exists(line)) begin
          if (!answered[rmw_tag[line]]) begin
            fail($sformatf("write of line %h while its read is unanswered", line));
          end
          rmw_tag.delete(line);
        end
        check_write(line, host_wr_data);
        memory[line] = host_wr_data;
      end
      wr_waiting <= host_wr_valid && !host_wr_ready;
      wr_addr_before <= host_wr_addr;
      wr_data_before <= host_wr_data;

      // Host reads
      if (host_rd_valid) begin
        if (steady && rd_waiting && (host_rd_addr != rd_addr_before || host_rd_tag != rd_tag_before)) begin
          fail("host read changed before it was accepted");
        end
        if (!rd_waiting && rmw_tag.exists(host_rd_addr)) begin
          fail($sformatf("second read of line %h before its merged write", host_rd_addr));
        end
        if (host_rd_addr == hold_line && hold_state inside {HOLD_ARMED, HOLD_ON, HOLD_RELEASED}) begin
          fail($sformatf("read of line %h before its held write was accepted", hold_line));
        end
        if (host_rd_addr == hold_line && hold_state == HOLD_READ_DUE) begin
          $display("read of held line %h %0d cycles after its write, tag %0d", hold_line, cycle - hold_accepted, host_rd_tag);
          if (int'(host_rd_tag) / MERGE_BUFFERS != 0) begin
            fail($sformatf("read of held line %h comes from slice %0d, not slice 0", hold_line, host_rd_tag / MERGE_BUFFERS));
          end
          hold_state = HOLD_DONE;
        end
      end
      else if (steady && rd_waiting) begin
        fail("host_rd_valid fell before the read was accepted");
      end
      if (hold_state == HOLD_READ_DUE && cycle > hold_accepted + HOLD_READ_LIMIT) begin
        fail($sformatf("no read of held line %h within %0d cycles of its write", hold_line, HOLD_READ_LIMIT));
        hold_state = HOLD_DONE;
      end
      if (host_rd_valid && host_rd_ready) begin
        int t;
        progress = 1'b1;
        reads_seen++;
        t = int'(host_rd_tag);
        line = host_rd_addr;
        if (t >= ISSUED_TAGS) begin
          fail($sformatf("read tag %0d is never issued", t));
        end
        else if (pending[t] || t == held_tag) begin
          fail($sformatf("read tag %0d reused while outstanding", t));
        end
        else begin
          if (!rule_first.exists(rule_line_of(line))) begin
            fail($sformatf("read of line %h, which no message touches", line));
          end
          pending[t] = 1'b1;
          presented[t] = 1'b0;
          answered[t] = 1'b0;
          pending_line[t] = line;
          pending_data[t] = memory_line(line);
          pending_due[t] = cycle + $urandom_range(latency_max, latency_min);
          rmw_tag[line] = t;
        end
      end
      rd_waiting <= host_rd_valid && !host_rd_ready;
      rd_addr_before <= host_rd_addr;
      rd_tag_before <= host_rd_tag;

      // Responses, in any order once due
      if (host_rsp_valid && host_rsp_ready) begin
        int t;
        progress = 1'b1;
        t = int'(host_rsp_tag);
        if (t == held_tag) begin
          pending[t] = 1'b0;
          held_tag = -1;
          stray_expected <= 1'b1;
          stray_presented <= cycle;
          stray_injections++;
        end
        else begin
          pending[t] = 1'b0;
          answered[t] = 1'b1;
        end
        host_rsp_valid <= 1'b0;
        rsp_holding = 1'b0;
      end
      if (!rsp_holding) begin
        ready_count = 0;
        choice = -1;
        for (int t = 0; t < ISSUED_TAGS; t++) begin
          if (pending[t] && !presented[t] && t != held_tag && cycle >= pending_due[t]) begin
            ready_count++;
            if ($urandom_range(ready_count - 1) == 0) begin
              choice = t;
            end
          end
        end
        if (choice >= 0 && int'($urandom_range(99)) >= rsp_gap_pct) begin
          host_rsp_valid <= 1'b1;
          host_rsp_tag <= TAG_W'(choice);
          host_rsp_data <= pending_data[choice];
          presented[choice] = 1'b1;
          rsp_holding = 1'b1;
        end
        else begin
          host_rsp_valid <= 1'b0;
          host_rsp_data <= {16{$urandom}};
          host_rsp_tag <= TAG_W'($urandom);
        end
      end

      // Flush completions
      if (reopen_wait >= 0) begin
        if (in_ready) begin
          reopen_wait = -1;
        end
        else if (reopen_wait == REOPEN_LIMIT) begin
          fail($sformatf("in_ready still low %0d cycles after in_flush_done", REOPEN_LIMIT));
          reopen_wait = -1;
        end
        else begin
          reopen_wait++;
        end
      end
      if (in_flush_done) begin
        progress = 1'b1;
        if (flush_queue.size() == 0) begin
          fail("in_flush_done with no flush open");
        end
        else begin
          int unsigned taken;
          check_due(flush_queue.pop_front());
          taken = flush_taken.pop_front();
          flushes_done++;
          if (release_due != 0) begin
            $display("flush %0d done %0d cycles after the host's release", flushes_done, cycle - release_cycle);
            release_due = 0;
          end
          workload_end <= cycle;
          if (flush_timed) begin
            $display("flush %0d done %0d cycles after its last beat", flushes_done, cycle - taken);
            if (cycle - taken > FLUSH_DONE_LIMIT) begin
              fail($sformatf("flush %0d done %0d cycles after its last beat", flushes_done, cycle - taken));
            end
            reopen_wait = 1;
          end
        end
      end

      // Stray flag
      if (host_rsp_stray && !stray_before) begin
        stray_rises++;
      end
      if (host_rsp_stray && !stray_expected) begin
        fail("host_rsp_stray set with no stray response");
      end
      if (!host_rsp_stray && stray_expected && cycle > stray_presented + 8) begin
        fail("host_rsp_stray not set after a stray response");
      end
    end
    stray_before <= host_rsp_stray;

    // A reset of the engine resets the host controller and the transport
    if (!rst_n && low_run == 0) begin
      flushes_cancelled += flush_queue.size();
      flush_queue.delete();
      flush_taken.delete();
      for (int t = 0; t < TAGS; t++) begin
        if (t != held_tag) begin
          pending[t] = 1'b0;
        end
      end
      rmw_tag.delete();
      host_held = 1'b0;
      release_left = 0;
      slow_left = 0;
      release_due = 0;
      host_rsp_valid <= 1'b0;
      rsp_holding = 1'b0;
      stray_expected <= 1'b0;
      measuring <= 1'b0;
      if (mid_message || in_valid) begin
        skip_to_segment();
      end
    end
    if (!steady) begin
      wr_waiting <= 1'b0;
      rd_waiting <= 1'b0;
    end

    // Next beat
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else if (!in_valid || (in_valid && in_ready && live)) begin
      if (!beat_waits(progress) && int'($urandom_range(99)) < valid_pct) begin
        beat_data = beats[beat_index][511:0];
        if (!mid_message && beats[beat_index][ROUND]) begin
          beat_data[127:64] += 64'(round_pass) * {round_step[round_at(beat_index)], 6'b0};
        end
        in_valid <= 1'b1;
        in_data <= beat_data;
        in_last <= beats[beat_index][518];
        in_empty <= beats[beat_index][517:512];
      end
      else begin
        in_valid <= 1'b0;
        in_data <= {16{$urandom}};
        in_last <= 1'(($urandom));
        in_empty <= IN_EMPTY_W'($urandom);
      end
    end

    // Host back-pressure
    if (hold_state == HOLD_ON) begin
      hold_left--;
      if (hold_left == 0) begin
        hold_state = HOLD_RELEASED;
      end
    end
    if (release_left != 0) begin
      release_left--;
      if (release_left == 0) begin
        host_held = 1'b0;
        if (slow_release) begin
          wr_ready_pct = SLOW_WRITE_PCT;
          rd_ready_pct = SLOW_READ_PCT;
          latency_min = 1;
          latency_max = SLOW_LATENCY_MAX;
          slow_left = SLOW_CYCLES;
          release_cycle = cycle;
          release_due = cycle + RELEASE_DONE_LIMIT;
        end
      end
    end
    if (slow_left != 0) begin
      slow_left--;
      if (slow_left == 0) begin
        wr_ready_pct = 100;
        rd_ready_pct = 100;
      end
    end
    if (!rst_n) begin
      host_wr_ready <= 1'b0;
    end
    else if (hold_state inside {HOLD_ARMED, HOLD_ON} || host_held) begin
      host_wr_ready <= 1'b0;
    end
    else if (wr_windows) begin
      if (wr_window_left == 0) begin
        wr_window_low <= !wr_window_low;
        wr_window_left <= wr_window_low ? $urandom_range(10, 2) : $urandom_range(80, 30);
        host_wr_ready <= wr_window_low;
      end
      else begin
        wr_window_left <= wr_window_left - 1;
      end
    end
    else begin
      host_wr_ready <= int'($urandom_range(99)) < wr_ready_pct;
    end
    host_rd_ready <= rst_n && !host_held && (hold_state inside {HOLD_ARMED, HOLD_ON} || int'($urandom_range(99)) < rd_ready_pct);

    // Watchdog
    if (progress || traffic_idle()) begin
      idle_cycles <= progress ? 0 : idle_cycles + 1;
    end
    else begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles == IDLE_LIMIT) begin
        fail($sformatf("no progress for %0d cycles at beat %0d of %0d", IDLE_LIMIT, beat_index, beat_count));
        finish_run();
      end
    end
    if (release_due != 0 && cycle == release_due) begin
      fail($sformatf("no flush done %0d cycles after the host's release: %0d of %0d beats taken, the last %0d cycles ago",
                     RELEASE_DONE_LIMIT, beat_index, beat_count, cycle - last_beat_cycle));
      finish_run();
    end
    if (cycle == CYCLE_LIMIT) begin
      fail("run did not finish");
      finish_run();
    end
  end

  function automatic bit traffic_idle();
    bit outstanding;
    outstanding = 1'b0;
    for (int t = 0; t < ISSUED_TAGS; t++) begin
      outstanding |= pending[t];
    end
    return beat_waits() && flush_queue.size() == 0 && !outstanding;
  endfunction

  // Case files
  task automatic load_case();
    string path;
    int ordinal;
    path = {"tests/cases/", case_name};
    for (int i = 0; i < 8; i++) begin
      info[i] = '0;
    end
    $readmemh({path, ".info.hex"}, info);
    beat_count = int'(info[0]);
    rule_count = int'(info[1]);
    flush_total = int'(info[2]);
    if (beat_count == 0 || beat_count > MAX_BEATS || rule_count > MAX_RULES) begin
      fail($sformatf("case %s: %0d beats and %0d rules do not fit", case_name, beat_count, rule_count));
      finish_run();
    end
    $readmemh({path, ".beats.hex"}, beats, 0, beat_count - 1);
    if (rule_count > 0) begin
      $readmemh({path, ".rules.hex"}, rules, 0, rule_count - 1);
    end
    round_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][ROUND] && (i == 0 || !beats[i - 1][ROUND])) begin
        if (round_count == MAX_ROUNDS) begin
          fail($sformatf("case %s has more than %0d rounds", case_name, MAX_ROUNDS));
          finish_run();
        end
        round_first_beat[round_count] = i;
        round_first_line[round_count] = beats[i][127:70];
        round_passes[round_count] = int'(info[8 + 2 * round_count]);
        round_step[round_count] = LINE_ADDR_W'(info[9 + 2 * round_count]);
        if (round_passes[round_count] == 0 || round_step[round_count] == 0) begin
          fail($sformatf("case %s: round %0d has no passes or no step", case_name, round_count));
          finish_run();
        end
        round_count++;
      end
      if (beats[i][ROUND]) begin
        round_last_beat[round_count - 1] = i;
      end
    end
    ordinal = 0;
    for (int i = 0; i < beat_count; i++) begin
      flush_ordinal[i] = ordinal;
      if ((beats[i][527:520] & FLUSH_LAST) != 0) begin
        ordinal++;
      end
    end
    for (int i = 0; i < rule_count; i++) begin
      if (!rule_first.exists(rule_line(i))) begin
        rule_first[rule_line(i)] = i;
        rule_lines[rule_line(i)] = 0;
      end
      rule_lines[rule_line(i)] = rule_lines[rule_line(i)] + 1;
    end
    for (int t = 0; t < TAGS; t++) begin
      pending[t] = 1'b0;
      presented[t] = 1'b0;
      answered[t] = 1'b0;
      pending_due[t] = 0;
    end
  endtask

  // JTAG: inputs change on the falling edge of tck, tdo is read just before the rising one
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS - 1.0);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic tap_idle(int count);
    logic unused;
    for (int i = 0; i < count; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Leaves the TAP in Update-IR; the instruction takes effect on the next falling edge
  task automatic tap_instruction_to_update(input logic [IR_W-1:0] code, output logic [IR_W-1:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < IR_W; i++) begin
      tap_step(i == IR_W - 1, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [IR_W-1:0] code, output logic [IR_W-1:0] captured);
    logic unused;
    tap_instruction_to_update(code, captured);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [63:0] shifted_in, output logic [63:0] shifted_out);
    logic unused;
    shifted_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, shifted_in[i], shifted_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [IR_W-1:0] code);
    logic [IR_W-1:0] captured;
    tap_instruction(code, captured);
    if (captured != IR_IDCODE) begin
      fail($sformatf("instruction register captured %b, not 0001", captured));
    end
  endtask

  // After trst_n the TAP is in Test-Logic-Reset, left by a low tms on the first rising edge
  task automatic check_idcode(string when);
    logic [63:0] value;
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_data(32, 64'h0, value);
    if (value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s reads %h", when, value[31:0]));
    end
  endtask

  task automatic check_bypass(input logic [IR_W-1:0] code);
    logic [63:0] pattern;
    logic [63:0] value;
    load_instruction(code);
    pattern = {$urandom, $urandom};
    tap_data(40, pattern, value);
    if (value[0] != 1'b0 || value[39:1] != pattern[38:0]) begin
      fail($sformatf("instruction %b is not a one-bit bypass: sent %h, read %h", code, pattern[39:0], value[39:0]));
    end
  endtask

  // IDCODE read in two halves with a pause between them, then an empty scan
  task automatic check_idcode_paused();
    logic [63:0] value;
    logic unused;
    value = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, 1'b0, value[i]);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 16; i < 32; i++) begin
      tap_step(i == 31, 1'b0, value[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE read across Pause-DR reads %h", value[31:0]));
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // BYPASS loaded in two halves with a pause between them
  task automatic load_bypass_paused();
    logic [IR_W-1:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, captured[0]);
    tap_step(1'b1, 1'b1, captured[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, captured[2]);
    tap_step(1'b1, 1'b1, captured[3]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured != IR_IDCODE) begin
      fail($sformatf("instruction register captured %b across Pause-IR", captured));
    end
  endtask

  // Five high tms bits reach Test-Logic-Reset from any state, which selects IDCODE
  task automatic tap_reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic read_status(output logic [47:0] status);
    logic [63:0] value;
    load_instruction(IR_MBIST_STATUS);
    tap_data(48, 64'h0, value);
    status = value[47:0];
  endtask

  // Reset pins
  task automatic pulse_rst_n();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // tms is low as trst_n ends, so the first rising edge after it moves the TAP to Run-Test/Idle
  task automatic pulse_trst_n();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_traffic();
    while (!(beat_index >= beat_count && traffic_idle() && idle_cycles > 20)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_segment_end();
    while (!(beat_index >= beat_count || (!mid_message && (beats[beat_index][527:520] & SEGMENT_START) != 0))
           || !traffic_idle() || idle_cycles < 20) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_beats(int count);
    wait_beat(beat_index + count);
  endtask

  task automatic wait_beat(int index);
    while (beat_index < index && beat_index < beat_count) begin
      @(posedge clk);
    end
  endtask

  function automatic int first_beat_with(logic [7:0] flag);
    for (int i = 0; i < beat_count; i++) begin
      if ((beats[i][527:520] & flag) != 0) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_read_outstanding(int min_beats);
    bit outstanding;
    outstanding = 1'b0;
    while (!outstanding || beat_index < min_beats) begin
      @(posedge clk);
      outstanding = 1'b0;
      for (int t = 0; t < ISSUED_TAGS; t++) begin
        outstanding |= pending[t] && !presented[t];
      end
    end
  endtask

  // Start of every run: both resets, then the transport is released
  task automatic start_run();
    rst_n <= 1'b0;
    trst_n = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    wait_cycles(2);
    @(negedge tck);
    trst_n = 1'b1;
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(4);
  endtask

  // BIST through the TAP
  task automatic run_bist(input logic [47:0] expected);
    logic [47:0] status;
    read_status(status);
    if (status != '0) begin
      fail($sformatf("MBIST_STATUS before the run reads %h", status));
    end
    load_instruction(IR_MBIST_RUN);
    tap_idle(160);
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_status(status);
      if (status[5:0] == '1) begin
        break;
      end
      tap_idle(40);
    end
    if (status != expected) begin
      fail($sformatf("MBIST_STATUS reads %h, expected %h", status, expected));
    end
    else begin
      $display("MBIST_STATUS %h", status);
    end
  endtask

  // Expected MBIST_STATUS
  // A fault plusarg names part of an instance path, as the macro models match
  // it, and one '*' in it stands for any run of characters.
  function automatic int find_part(string text, string part, int from);
    for (int i = from; i + part.len() <= text.len(); i++) begin
      if (part.len() == 0 || text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit fault_named(string option, string path);
    string pattern;
    int star;
    int head_at;
    if (!$value$plusargs(option, pattern)) begin
      return 1'b0;
    end
    star = -1;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "*") begin
        star = i;
        break;
      end
    end
    if (star < 0) begin
      return find_part(path, pattern, 0) >= 0;
    end
    head_at = find_part(path, pattern.substr(0, star - 1), 0);
    if (head_at < 0) begin
      return 1'b0;
    end
    return find_part(path, pattern.substr(star + 1, pattern.len() - 1), head_at + star) >= 0;
  endfunction

  function automatic logic [47:0] bist_expected();
    string macros [SLICE_MACROS] = '{"u_stage_lo", "u_stage_hi", "u_table", "u_data_lo", "u_data_hi", "u_tags", "u_masks"};
    string path;
    logic [47:0] status;
    status = 48'h3F;
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < SLICE_MACROS; m++) begin
        path = $sformatf("dut.u_slice%0d.%s.u_macro", s, macros[m]);
        if (fault_named("bist_fault=%s", path) || fault_named("bist_stuck0=%s", path) ||
            fault_named("bist_stuck1=%s", path)) begin
          status[SLICES + SLICE_MACROS * s + m] = 1'b1;
        end
      end
    end
    return status;
  endfunction

  // Ends rst_n after 4 cycles and trst_n after one tck period, both from the cycle just started
  task automatic release_resets(bit clk_reset, bit tap_reset);
    realtime start;
    start = $realtime;
    if (clk_reset) begin
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
    end
    if (tap_reset) begin
      #(start + 2.0 * TCK_HALF_NS - $realtime);
      trst_n = 1'b1;
    end
  endtask

  // Resets in each clk cycle of the BIST start's crossing, counted from the falling edge in
  // Update-IR or from the rising edge after it, since either may raise the run request.
  // trst_n is moved off the tck edges.
  task automatic reset_during_start(int which, int from_rise, int offset);
    logic [IR_W-1:0] captured;
    logic [47:0]     status;
    tap_instruction_to_update(IR_MBIST_RUN, captured);
    @(negedge tck);
    tms = 1'b0;
    if (from_rise != 0) begin
      @(posedge tck);
    end
    repeat (offset + 1) @(posedge clk);
    if (which == 0 || which == 2) begin
      rst_n <= 1'b0;
    end
    if (which >= 1) begin
      #(0.1);
      trst_n = 1'b0;
    end
    release_resets(which == 0 || which == 2, which >= 1);
    if (which >= 1) begin
      check_idcode("after trst_n in the BIST start's crossing");
    end
    if (which == 1) begin
      tap_idle(160);
    end
    read_status(status);
    if (which == 1) begin
      if (!(status == '0 || status == 48'h3F)) begin
        fail($sformatf("MBIST_STATUS after trst_n in cycle %0d of the BIST start's crossing reads %h", offset, status));
      end
    end
    else if (status != '0) begin
      fail($sformatf("MBIST_STATUS after %s in cycle %0d of the BIST start's crossing reads %h",
                     which == 0 ? "rst_n" : "both resets", offset, status));
    end
  endtask

  // Run sequences
  task automatic run_traffic();
    hold_transport <= 1'b0;
    wait_traffic();
  endtask

  function automatic void default_knobs();
    valid_pct = 100;
    wr_ready_pct = 100;
    rd_ready_pct = 100;
    rsp_gap_pct = 0;
    latency_min = 2;
    latency_max = 6;
    wr_windows = 1'b0;
  endfunction

  // Segments after the case's own traffic, each from a reset and with the default knobs
  task automatic run_later_parts();
    bit measured;
    foreach (later_parts[k]) begin
      pulse_rst_n();
      wait_cycles(4);
      default_knobs();
      flush_timed = later_parts[k] == "flush_beats" || later_parts[k] == "read_after_write";
      slow_release = later_parts[k] == "write_behind";
      begin_part(later_parts[k]);
      measured = segment_has_round();
      round_beats = 0;
      window_state = WINDOW_BEFORE;
      window_beats = 0;
      segments_allowed = k + 1;
      wait_segment_end();
      if (measured) begin
        check_window(later_parts[k]);
      end
      end_part();
    end
  endtask

  task automatic run_tap(input logic [47:0] expected);
    logic [63:0] pattern;
    logic [63:0] value;
    check_idcode("after trst_n");
    check_idcode_paused();
    check_bypass(IR_BYPASS);
    check_bypass(4'b0101);
    load_bypass_paused();
    pattern = {$urandom, $urandom};
    tap_data(24, pattern, value);
    if (value[23:1] != pattern[22:0]) begin
      fail("BYPASS loaded across Pause-IR is not a one-bit bypass");
    end
    tap_reset_by_tms();
    check_idcode("after five high tms bits");
    load_instruction(IR_IDCODE);
    check_idcode("loaded");
    run_bist(expected);
    load_instruction(IR_IDCODE);
    pulse_rst_n();
    wait_cycles(4);
    run_traffic();
  endtask

  task automatic run_reset();
    int marked;

    // rst_n alone, with a response held through it and presented in the first cycle after
    segments_allowed = 1;
    latency_min = 60;
    latency_max = 120;
    hold_transport <= 1'b0;
    wait_read_outstanding(20);
    for (int t = 0; t < ISSUED_TAGS; t++) begin
      if (pending[t] && !presented[t] && held_tag < 0) begin
        held_tag = t;
      end
    end
    segments_allowed = 2;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    host_rsp_valid <= 1'b1;
    host_rsp_tag <= TAG_W'(held_tag);
    host_rsp_data <= pending_data[held_tag];
    rsp_holding = 1'b1;
    latency_min = 2;
    latency_max = 40;

    // From here on host writes stall in long windows, so that the request queues
    // fill up behind every slice's credits.
    wr_windows = 1'b1;

    // trst_n alone in mid-traffic, then a TAP access at once
    wait_beats(20);
    pulse_trst_n();
    check_idcode("after trst_n in traffic");
    wait_segment_end();

    // Both together in mid-traffic
    latency_min = 30;
    latency_max = 80;
    segments_allowed = 3;
    wait_read_outstanding(beat_index + 10);
    segments_allowed = 4;
    @(posedge clk);
    rst_n <= 1'b0;
    #(0.1);
    trst_n = 1'b0;
    release_resets(1'b1, 1'b1);
    check_idcode("after both resets");
    latency_min = 2;
    latency_max = 40;
    wait_segment_end();

    // Each reset in each cycle of the BIST start's crossing, on an idle engine
    for (int which = 0; which < 3; which++) begin
      for (int from_rise = 0; from_rise < 2; from_rise++) begin
        for (int offset = 0; offset < 4; offset++) begin
          reset_during_start(which, from_rise, offset);
        end
      end
    end
    load_instruction(IR_IDCODE);

    // The macros may have been overwritten: reset, then the last segments write the table again
    pulse_rst_n();
    segments_allowed = 6;

    // rst_n alone while slice 0 takes the first data message after the reset
    marked = first_beat_with(RESET_INSIDE);
    if (marked < 0) begin
      fail("the case has no message for a reset in mid-message");
      finish_run();
    end
    wait_beat(marked + 6);
    pulse_rst_n();
    wait_traffic();
  endtask

  // trst_n pulse of one and a half tck periods, released close to a rising edge with tms
  // high, then MBIST_STATUS read by the earliest scan that the reset TAP allows
  task automatic pulse_trst_n_near_edge(bit after_edge, input logic [47:0] status_before);
    logic [IR_W-1:0] captured;
    logic [63:0]     value;
    logic            unused;
    string           release_at;
    release_at = after_edge ? "5 ps after" : "5 ps before";
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    @(negedge tck);
    if (after_edge) begin
      @(posedge tck);
      #(TRST_MARGIN_NS);
    end
    else begin
      #(TCK_HALF_NS - TRST_MARGIN_NS);
    end
    trst_n = 1'b1;

    // Edge 1 keeps Test-Logic-Reset, edge 2 enters Run-Test/Idle, edges 3 to 11 load
    // MBIST_STATUS and edge 14 captures it
    @(posedge tck);
    tap_step(1'b0, 1'b0, unused);
    tap_instruction_to_update(IR_MBIST_STATUS, captured);
    tap_data(48, 64'h0, value);
    if (captured != IR_IDCODE) begin
      fail($sformatf("instruction register captured %b after trst_n", captured));
    end
    if (value[47:0] != status_before) begin
      fail($sformatf("MBIST_STATUS captured on tck edge %0d after trst_n, released %s an edge, reads %h, and %h before",
                     TRST_CAPTURE_EDGE, release_at, value[47:0], status_before));
    end
  endtask

  // After the run's own checks: BIST again, since the reset ahead of the traffic cleared
  // the status, then trst_n released before and after a rising tck edge
  task automatic run_trst_release();
    logic [47:0] expected;
    logic [47:0] faults;
    logic [47:0] status_before;
    logic [47:0] status_after;
    logic        unused;
    expected = bist_expected();
    faults = expected & ~48'h3F;
    run_bist(expected);
    read_status(status_before);
    pulse_trst_n_near_edge(1'b0, status_before);
    pulse_trst_n_near_edge(1'b1, status_before);
    tap_step(1'b0, 1'b0, unused);
    read_status(status_after);
    if (status_after != status_before) begin
      fail($sformatf("MBIST_STATUS in Run-Test/Idle after trst_n reads %h, and %h before", status_after, status_before));
    end
    if ((status_after & faults) != faults) begin
      fail($sformatf("MBIST_STATUS after trst_n reads %h without the injected faults %h", status_after, faults));
    end
    load_instruction(IR_IDCODE);
  endtask

  task automatic finish_run();
    int due;
    int before_end;
    before_end = errors;
    if (errors == 0) begin
      for (int i = 0; i < rule_count; i++) begin
        if (rule_first[rule_line(i)] == i && !rule_loose(i)) begin
          check_copies(i);
        end
      end
      due = flushes_sent - flushes_cancelled;
      if (flushes_done != due) begin
        fail($sformatf("%0d flushes completed, %0d expected", flushes_done, due));
      end
      if (beat_index < beat_count) begin
        fail($sformatf("only %0d of %0d beats were taken", beat_index, beat_count));
      end
      if (hold_state != HOLD_NONE && hold_state != HOLD_DONE) begin
        fail($sformatf("the held write of line %h and its read did not complete", hold_line));
      end
      if (stray_rises != stray_injections) begin
        fail($sformatf("host_rsp_stray rose %0d times for %0d stray responses", stray_rises, stray_injections));
      end
    end
    $display("%s: %0d beats, %0d writes, %0d reads, %0d flushes, %0d stall cycles, %0d cycles",
             case_name, beat_index, writes_seen, reads_seen, flushes_done, stall_cycles, cycle);
    if (test_name == "line_rate") begin
      // Dense line-aligned arrays fill every line in the open line, so no line is read or written twice.
      if (reads_seen != 0) begin
        fail($sformatf("%0d host reads in a run of whole lines", reads_seen));
      end
      foreach (line_writes[line]) begin
        if (line_writes[line] != 1) begin
          fail($sformatf("line %h written %0d times", line, line_writes[line]));
        end
      end
      if (rate_end <= rate_start) begin
        fail("the line-rate window was not reached");
      end
      else begin
        $display("FIGURE line_rate_pct %0.1f", 100.0 * real'(rate_beats) / real'(rate_end - rate_start));
        if (rate_beats != int'(rate_end - rate_start)) begin
          fail($sformatf("%0d beats in %0d cycles of the steady state", rate_beats, rate_end - rate_start));
        end
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (samples[kind] != int'(info[5 + kind])) begin
        fail($sformatf("%0d of %0d %s samples taken", samples[kind], info[5 + kind], SAMPLE_NAMES[kind]));
      end
    end
    if (test_name == "latency") begin
      $display("FIGURE first_line_cycles %0d", worst_first_line);
      $display("FIGURE first_field_cycles %0d", worst_first_field);
      if (worst_first_field > FIRST_FIELD_LIMIT) begin
        fail($sformatf("first field reached the open line after %0d cycles, over the limit of %0d",
                       worst_first_field, FIRST_FIELD_LIMIT));
      end
    end
    if (test_name == "evict") begin
      $display("FIGURE evict_stall_cycles %0d", stall_cycles);
    end
    if (test_name == "workload") begin
      $display("FIGURE workload_start_ns %0.1f", real'(workload_start) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", real'(workload_end) * period_ns);
    end
    foreach (part_names[k]) begin
      if (!part_ended[k]) begin
        $display("part %s: did not finish", part_names[k]);
      end
      else if (part_errors[k] == 0) begin
        $display("part %s: passed", part_names[k]);
      end
      else begin
        $display("part %s: failed, %0d errors", part_names[k], part_errors[k]);
      end
    end
    if (before_end != 0) begin
      $display("checks at the end of the run: lines and counts left out after %0d errors", before_end);
    end
    else if (errors == 0) begin
      $display("checks at the end of the run: passed");
    end
    else begin
      $display("checks at the end of the run: failed, %0d errors", errors);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Sequencer
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    case_name = test_name;
    case (test_name)
      "random": begin
        case_name = $sformatf("random%0d", seed);
        valid_pct = 70;
        wr_ready_pct = 70;
        rd_ready_pct = 60;
        rsp_gap_pct = 30;
        latency_min = 1;
        latency_max = 60;
      end
      "share": begin
        wr_windows = 1'b1;
        rd_ready_pct = 80;
        latency_min = 5;
        latency_max = 30;
      end
      "flush_all": begin
        latency_min = 1;
        latency_max = 1;
      end
      "evict": begin
        latency_min = 100;
        latency_max = 100;
      end
      "workload": begin
        latency_min = 4;
        latency_max = 20;
      end
      "reset": begin
        valid_pct = 90;
        rd_ready_pct = 90;
        wr_ready_pct = 90;
      end
      "tap", "bist_fault", "line_rate", "latency": begin
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    case (case_name)
      "random1": later_parts = '{"long_descriptor", "cut_short", "write_behind"};
      "random2": later_parts = '{"descriptor_drift A", "descriptor_drift B", "queued_short"};
      "flush_all": later_parts = '{"flush_beats", "read_after_write"};
      "line_rate": later_parts = '{"packed23 A five-beat", "packed23 A four-beat", "packed23 B five-beat",
                                   "packed23 B four-beat"};
      default: begin
      end
    endcase
    trst_part = $test$plusargs("trst_release");
    if (trst_part && test_name != "bist_fault") begin
      fail("+trst_release is only for test=bist_fault");
      finish_run();
    end
    load_case();
    if (later_parts.size() != 0 && segment_count() != later_parts.size()) begin
      fail($sformatf("case %s has %0d segments after its own traffic, and the bench names %0d",
                     case_name, segment_count(), later_parts.size()));
      finish_run();
    end
    start_run();

    begin_part(case_name);
    case (test_name)
      "reset": run_reset();
      "tap": run_tap(48'h0000_0000_003F);
      "bist_fault": begin
        if (bist_expected() == 48'h3F) begin
          fail("no macro is named by a fault plusarg");
        end
        run_tap(bist_expected());
      end
      default: begin
        if (later_parts.size() != 0) begin
          segments_allowed = 0;
          hold_transport <= 1'b0;
          wait_segment_end();
        end
        else begin
          run_traffic();
        end
      end
    endcase
    end_part();
    run_later_parts();
    if (trst_part) begin
      begin_part("trst_release");
      run_trst_release();
      end_part();
    end
    wait_cycles(50);
    finish_run();
  end

endmodule
