`timescale 1ns / 1ps

// Memory BIST of the engine's 42 macros, run and read through the TAP
module engine_bist_tb;
  import scatter_pkg::*;

  localparam real CLK_HALF_NS = 0.32;
  localparam real TCK_HALF_NS = 10.0;
  localparam int  RUN_WAIT_TCK = 200;
  localparam int  STATUS_POLLS = 50;
  localparam int  STATUS_W = SLICES * (SLICE_MACROS + 1);
  localparam int  FAIL_W = SLICES * SLICE_MACROS;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          tck = 1'b0;
  logic                          trst_n = 1'b1;
  logic                          tms = 1'b1;
  logic                          tdi = 1'b0;
  logic                          tdo;
  logic                          test_mode = 1'b1;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;
  logic [FAIL_W-1:0]             expect_fail;
  logic [STATUS_W-1:0]           status;
  logic [31:0]                   idcode;
  int                            errors = 0;

  always #(CLK_HALF_NS) clk = ~clk;

  // Host side idle and always ready, scan off
  scatter_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       ('0),
    .in_last       (1'b0),
    .in_empty      ('0),
    .in_flush_done (),
    .host_wr_valid (),
    .host_wr_ready (1'b1),
    .host_wr_addr  (),
    .host_wr_data  (),
    .host_wr_be    (),
    .host_rd_valid (),
    .host_rd_ready (1'b1),
    .host_rd_addr  (),
    .host_rd_tag   (),
    .host_rsp_valid(1'b0),
    .host_rsp_ready(),
    .host_rsp_data ('0),
    .host_rsp_tag  ('0),
    .host_rsp_stray(),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (test_mode)
  );

  // One tck cycle: tms and tdi change while tck is low, tdo is read mid-low
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS / 2);
    tdo_value = tdo;
    #(TCK_HALF_NS / 2);
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // Instruction load, from Run-Test/Idle back to it
  task automatic load_ir(input logic [IR_W-1:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < IR_W; i++) begin
      tap_step(i == IR_W - 1, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Data register capture and read, least significant bit first
  task automatic read_dr(input int bits, output logic [STATUS_W-1:0] value);
    logic unused;
    value = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, 1'b0, value[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  initial begin
    logic unused;
    logic [STATUS_W-1:0] value;

    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      expect_fail = '0;
    end

    // Both resets, then Run-Test/Idle
    // The run starts in test mode, whose bypass makes rst known from the first
    // edge, so the RTL's assertions that rst disables never see it unknown.
    // test_mode falls while rst_n is still low and the synchronizers hold 0.
    // trst_n falls after time 0, since the TAP resets on its edge, and stays
    // low for a tck period.
    #(TCK_HALF_NS);
    trst_n = 1'b0;
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    #(2 * TCK_HALF_NS);
    @(posedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);
    tap_step(1'b0, 1'b0, unused);

    // IDCODE after reset
    read_dr(32, value);
    idcode = value[31:0];
    $display("bist: idcode %08h", idcode);
    if (idcode !== IDCODE_VALUE) begin
      $error("bist: IDCODE reads %08h, not %08h", idcode, IDCODE_VALUE);
      errors++;
    end

    // Status before any run
    load_ir(IR_MBIST_STATUS);
    read_dr(STATUS_W, status);
    $display("bist: status before the run %012h", status);
    if (status !== '0) begin
      $error("bist: status reads %012h before any run", status);
      errors++;
    end

    // Run, then poll until every slice is done
    load_ir(IR_MBIST_RUN);
    repeat (RUN_WAIT_TCK) begin
      tap_step(1'b0, 1'b0, unused);
    end
    load_ir(IR_MBIST_STATUS);
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_dr(STATUS_W, status);
      if (status[SLICES-1:0] === {SLICES{1'b1}}) begin
        break;
      end
    end
    $display("bist: status %012h done %02h fail %011h expected_fail %011h",
             status, status[SLICES-1:0], status[STATUS_W-1:SLICES], expect_fail);
    if (status[SLICES-1:0] !== {SLICES{1'b1}}) begin
      $error("bist: done flags %b after %0d polls", status[SLICES-1:0], STATUS_POLLS);
      errors++;
    end
    if (status[STATUS_W-1:SLICES] !== expect_fail) begin
      $error("bist: fail flags %011h, expected %011h", status[STATUS_W-1:SLICES], expect_fail);
      errors++;
    end

    if (errors == 0) begin
      $display("bist: passed");
    end
    $finish;
  end

endmodule
