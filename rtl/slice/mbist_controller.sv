// March C- memory BIST of the slice's seven macros.
// A registered start pulse walks one common address through the six elements,
// one access a cycle, and each macro takes the access while the address is
// below its depth. The access leaves here undecoded from the sequencer and is
// registered in each wrapper, which reports a mismatch four cycles after the
// read it was given. Done rises one cycle after the last fail flag can change,
// and both hold until the next start or reset.
module mbist_controller
  import scatter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [SLICE_MACROS-1:0] bist_fail,
  output logic                    bist_active,
  output logic [SLICE_MACROS-1:0] bist_we,
  output logic [SLICE_MACROS-1:0] bist_re,
  output logic [7:0]              bist_addr,
  output logic                    bist_value,
  input  logic [SLICE_MACROS-1:0] bist_mismatch
);

  // Wrapper delay from a read on its BIST port to its mismatch pulse
  localparam int MISMATCH_LATENCY = 4;

  // Cycles from the last sequencer state to done: the wrapper's check and one
  // cycle for the flags to stand
  localparam int DRAIN_CYCLES = MISMATCH_LATENCY + 1;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                    start_q;
  logic                    running_q;
  logic [2:0]              element_q;
  logic [7:0]              count_q;
  logic                    count_top_q;
  logic                    second_q;
  logic                    descending_q;
  logic                    two_ops_q;
  logic                    draining_q;
  logic [2:0]              drain_count_q;
  logic                    done_q;
  logic [SLICE_MACROS-1:0] fail_q;
  logic                    active_q;

  logic                    is_write;
  logic                    read_value;
  logic                    write_value;
  logic [7:0]              address;
  logic                    element_end;
  logic                    run_end;
  logic [2:0]              next_element;
  logic                    collect;
  logic [SLICE_MACROS-1:0] below_depth;

  // Start on entry
  // The start pulse crosses the slice from the west edge late in the cycle, so it
  // is registered before it reaches the sequencer.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  // Element decode
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // The count always rises, and a descending element reads it inverted, which
  // is 255 down to 0.
  assign is_write = (element_q == 3'd0) || second_q;
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);
  assign address = count_q ^ {8{descending_q}};
  assign element_end = count_top_q && (!two_ops_q || second_q);
  assign run_end = element_end && element_q == LAST_ELEMENT;
  assign next_element = element_q + 3'd1;

  assign below_depth[0] = !address[7];
  assign below_depth[1] = !address[7];
  assign below_depth[2] = 1'b1;
  for (genvar m = 3; m < SLICE_MACROS; m++) begin : g_depth
    assign below_depth[m] = address[7:6] == 2'b00;
  end

  // Sequencer
  // count_top_q is set as the count reaches 255, which keeps the wide compare off
  // the element step.
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      count_q <= 8'd0;
      count_top_q <= 1'b0;
      second_q <= 1'b0;
      descending_q <= 1'b0;
      two_ops_q <= 1'b0;
    end else if (start_q) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      count_q <= 8'd0;
      count_top_q <= 1'b0;
      second_q <= 1'b0;
      descending_q <= 1'b0;
      two_ops_q <= 1'b0;
    end else if (running_q) begin
      if (two_ops_q && !second_q) begin
        second_q <= 1'b1;
      end else if (!element_end) begin
        second_q <= 1'b0;
        count_q <= count_q + 8'd1;
        count_top_q <= count_q == 8'd254;
      end else if (run_end) begin
        running_q <= 1'b0;
        second_q <= 1'b0;
      end else begin
        second_q <= 1'b0;
        element_q <= next_element;
        count_q <= 8'd0;
        count_top_q <= 1'b0;
        descending_q <= (next_element == 3'd3) || (next_element == 3'd4);
        two_ops_q <= next_element != LAST_ELEMENT;
      end
    end
  end

  // Drain and done
  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      draining_q <= 1'b0;
      drain_count_q <= 3'd0;
      done_q <= 1'b0;
    end else if (running_q && run_end) begin
      draining_q <= 1'b1;
      drain_count_q <= 3'd0;
    end else if (draining_q) begin
      drain_count_q <= drain_count_q + 3'd1;
      if (drain_count_q == 3'(DRAIN_CYCLES - 1)) begin
        draining_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // Fail flags
  // Mismatches are taken only from element 1 on, because element 0 holds no
  // read and this drops any left over from a run that a new start cut short.
  assign collect = (running_q && element_q != 3'd0) || draining_q;

  always_ff @(posedge clk) begin
    if (rst || start_q) begin
      fail_q <= '0;
    end else if (collect) begin
      fail_q <= fail_q | bist_mismatch;
    end
  end

  // Macro select
  // The wrappers' input multiplexers follow this register, and the mode
  // constraints hold its output constant by name.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= running_q;
    end
  end

  // Access to the wrappers, registered there
  assign bist_we = {SLICE_MACROS{running_q && is_write}} & below_depth;
  assign bist_re = {SLICE_MACROS{running_q && !is_write}} & below_depth;
  assign bist_addr = address;
  assign bist_value = is_write ? write_value : read_value;

  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign bist_active = active_q;

endmodule
