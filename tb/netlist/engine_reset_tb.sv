`timescale 1ns / 1ps

// Control outputs of the engine known after reset, from an unknown start
module engine_reset_tb;
  import scatter_pkg::*;

  localparam real CLK_HALF_NS = 0.32;
  localparam real TCK_HALF_NS = 10.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_FROM = 6;
  localparam int  FLUSH_LIMIT = 4000;
  localparam int  STRAY_TAG = 31;
  localparam int  CONTROLS = 7;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          in_valid = 1'b0;
  logic                          in_ready;
  logic [IN_W-1:0]               in_data = '0;
  logic                          in_last = 1'b0;
  logic [IN_EMPTY_W-1:0]         in_empty = '0;
  logic                          in_flush_done;
  logic                          host_wr_valid;
  logic                          host_rd_valid;
  logic                          host_rsp_valid = 1'b0;
  logic                          host_rsp_ready;
  logic [TAG_W-1:0]              host_rsp_tag = '0;
  logic                          host_rsp_stray;
  logic                          tck = 1'b0;
  logic                          trst_n = 1'b1;
  logic                          tdo;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  logic                          checking = 1'b0;
  logic                          checking_tdo = 1'b0;
  logic [CONTROLS-1:0]           controls;
  int                            first_unknown [CONTROLS];
  int                            cycle = 0;
  int                            errors = 0;
  bit                            flush_seen = 1'b0;
  string                         names [CONTROLS] = '{"in_ready", "in_flush_done", "host_wr_valid",
                                                      "host_rd_valid", "host_rsp_ready", "host_rsp_stray", "tdo"};

  always #(CLK_HALF_NS) clk = ~clk;
  always #(TCK_HALF_NS) tck = ~tck;

  scatter_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_empty      (in_empty),
    .in_flush_done (in_flush_done),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (1'b1),
    .host_wr_addr  (),
    .host_wr_data  (),
    .host_wr_be    (),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (1'b1),
    .host_rd_addr  (),
    .host_rd_tag   (),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data ('0),
    .host_rsp_tag  (host_rsp_tag),
    .host_rsp_stray(host_rsp_stray),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  assign controls = {tdo, host_rsp_stray, host_rsp_ready, host_rd_valid, host_wr_valid, in_flush_done, in_ready};

  // Watch mid-cycle, once the reset has had time to act
  always @(negedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ((i == CONTROLS - 1 ? checking_tdo : checking) && $isunknown(controls[i]) && first_unknown[i] < 0) begin
        first_unknown[i] = cycle;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_flush_done === 1'b1) begin
      flush_seen = 1'b1;
    end
  end

  // Watch from a few cycles after rst_n falls
  initial begin
    while (cycle < CHECK_FROM) begin
      @(posedge clk);
    end
    checking = 1'b1;
  end

  // TAP reset
  // trst_n falls after time 0, since the TAP resets on its edge.
  initial begin
    #(CLK_HALF_NS / 2);
    trst_n = 1'b0;
    #(2 * TCK_HALF_NS);
    checking_tdo = 1'b1;
    trst_n = 1'b1;
  end

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown[i] = -1;
    end

    // rst_n from an unknown state, held for the specification's minimum
    while (cycle < RESET_CYCLES) begin
      @(posedge clk);
    end
    rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // A flush through every slice
    in_valid <= 1'b1;
    in_data <= IN_W'(OP_FLUSH);
    in_last <= 1'b1;
    in_empty <= IN_EMPTY_W'(LINE_BYTES - 16);
    do begin
      @(posedge clk);
    end while (in_ready !== 1'b1);
    in_valid <= 1'b0;
    in_last <= 1'b0;
    for (int wait_cycle = 0; wait_cycle < FLUSH_LIMIT && !flush_seen; wait_cycle++) begin
      @(posedge clk);
    end

    // A response with a tag that was never issued
    host_rsp_valid <= 1'b1;
    host_rsp_tag <= TAG_W'(STRAY_TAG);
    do begin
      @(posedge clk);
    end while (host_rsp_ready !== 1'b1);
    host_rsp_valid <= 1'b0;
    repeat (40) @(posedge clk);

    // Report
    for (int i = 0; i < CONTROLS; i++) begin
      $display("reset_x: %s first_unknown %0d", names[i], first_unknown[i]);
      if (first_unknown[i] >= 0) begin
        errors++;
      end
    end
    $display("reset_x: flush_done %0d stray %b", flush_seen, host_rsp_stray);
    if (!flush_seen) begin
      $error("reset_x: no in_flush_done within %0d cycles of the flush", FLUSH_LIMIT);
      errors++;
    end
    if (host_rsp_stray !== 1'b1) begin
      $error("reset_x: host_rsp_stray is %b after a response with tag %0d", host_rsp_stray, STRAY_TAG);
      errors++;
    end
    if (errors != 0) begin
      $error("reset_x: %0d errors", errors);
    end else begin
      $display("reset_x: passed");
    end
    $finish;
  end

endmodule
