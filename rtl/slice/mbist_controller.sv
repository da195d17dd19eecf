// March C- memory BIST of the slice's seven macros.
// A start pulse walks one common address through the six elements, one access
// a cycle, and each macro takes the access while the address is below its
// depth. Each wrapper reports a mismatch three cycles after a read, and the
// controller ORs it into that macro's fail flag. Done rises one cycle after
// the last flag can change, and both hold until the next start or reset.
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

  // Wrapper delay from a read to its mismatch pulse
  localparam int MISMATCH_LATENCY = 3;

  // Cycles from the last sequencer state to done: the output register,
  // the wrapper's check and one cycle for the flags to stand
  localparam int DRAIN_CYCLES = MISMATCH_LATENCY + 2;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] TOP_ADDRESS = 8'(TABLE_DEPTH - 1);

  // Depth of macro m, numbered as in the slice
  localparam int MACRO_DEPTH [SLICE_MACROS] = '{STAGE_DEPTH, STAGE_DEPTH, TABLE_DEPTH, SLOTS, SLOTS, SLOTS, SLOTS};

  logic                    running_q;
  logic [2:0]              element_q;
  logic [7:0]              address_q;
  logic                    second_q;
  logic                    draining_q;
  logic [2:0]              drain_count_q;
  logic                    done_q;
  logic [SLICE_MACROS-1:0] fail_q;
  logic                    active_q;
  logic [SLICE_MACROS-1:0] we_q;
  logic [SLICE_MACROS-1:0] re_q;
  logic [7:0]              addr_q;
  logic                    value_q;

  logic                    two_ops;
  logic                    descending;
  logic                    is_write;
  logic                    read_value;
  logic                    write_value;
  logic                    last_address;
  logic                    element_end;
  logic                    next_descending;
  logic                    collect;
  logic [SLICE_MACROS-1:0] below_depth;

  // Element decode
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_ops = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign is_write = (element_q == 3'd0) || second_q;
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);
  assign last_address = descending ? (address_q == 8'd0) : (address_q == TOP_ADDRESS);
  assign element_end = last_address && (!two_ops || second_q);
  assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);

  for (genvar m = 0; m < SLICE_MACROS; m++) begin : g_depth
    assign below_depth[m] = int'(address_q) < MACRO_DEPTH[m];
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q <= 1'b0;
    end else if (bist_start) begin
      running_q <= 1'b1;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q <= 1'b0;
    end else if (running_q) begin
      if (two_ops && !second_q) begin
        second_q <= 1'b1;
      end else if (!element_end) begin
        second_q <= 1'b0;
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end else if (element_q == LAST_ELEMENT) begin
        running_q <= 1'b0;
        second_q <= 1'b0;
      end else begin
        second_q <= 1'b0;
        element_q <= element_q + 3'd1;
        address_q <= next_descending ? TOP_ADDRESS : 8'd0;
      end
    end
  end

  // Drain and done
  always_ff @(posedge clk) begin
    if (rst || bist_start) begin
      draining_q <= 1'b0;
      drain_count_q <= 3'd0;
      done_q <= 1'b0;
    end else if (running_q && element_end && element_q == LAST_ELEMENT) begin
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
    if (rst || bist_start) begin
      fail_q <= '0;
    end else if (collect) begin
      fail_q <= fail_q | bist_mismatch;
    end
  end

  // Registered access to the wrappers
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      we_q <= '0;
      re_q <= '0;
      addr_q <= 8'd0;
      value_q <= 1'b0;
    end else begin
      active_q <= running_q;
      we_q <= {SLICE_MACROS{running_q && is_write}} & below_depth;
      re_q <= {SLICE_MACROS{running_q && !is_write}} & below_depth;
      addr_q <= address_q;
      value_q <= is_write ? write_value : read_value;
    end
  end

  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign bist_active = active_q;
  assign bist_we = we_q;
  assign bist_re = re_q;
  assign bist_addr = addr_q;
  assign bist_value = value_q;

endmodule
