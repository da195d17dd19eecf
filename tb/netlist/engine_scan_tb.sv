`timescale 1ns / 1ps

// Scan shift through the engine's chains, the slices' included
module engine_scan_tb;
  import scatter_pkg::*;

  logic                          clk;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  scan_checker #(.CHAINS(ENGINE_SCAN_CHAINS)) u_checker (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs are held idle, the reset inactive, the TAP in reset
  scatter_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       ('0),
    .in_last       (1'b0),
    .in_empty      ('0),
    .in_flush_done (),
    .host_wr_valid (),
    .host_wr_ready (1'b0),
    .host_wr_addr  (),
    .host_wr_data  (),
    .host_wr_be    (),
    .host_rd_valid (),
    .host_rd_ready (1'b0),
    .host_rd_addr  (),
    .host_rd_tag   (),
    .host_rsp_valid(1'b0),
    .host_rsp_ready(),
    .host_rsp_data ('0),
    .host_rsp_tag  ('0),
    .host_rsp_stray(),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

endmodule
