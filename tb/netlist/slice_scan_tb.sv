`timescale 1ns / 1ps

// Scan shift through the slice's chains
module slice_scan_tb;
  import scatter_pkg::*;

  logic                         clk;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  scan_checker #(.CHAINS(SLICE_SCAN_CHAINS)) u_checker (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs are held idle, the reset inactive
  scatter_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       ('0),
    .in_last       (1'b0),
    .in_empty      ('0),
    .req_valid     (),
    .req_merge     (),
    .req_read      (),
    .req_high      (),
    .req_addr      (),
    .req_tag       (),
    .req_data      (),
    .req_credit    ('0),
    .req_flush_done(),
    .rsp_valid     (1'b0),
    .rsp_tag       ('0),
    .rsp_high      (1'b0),
    .rsp_data      ('0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

endmodule
