// Top level of the scatter engine: dispatch, six slices, host merge and test access
module scatter_engine
  import scatter_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Ingress
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [IN_W-1:0]               in_data,
  input  logic                          in_last,
  input  logic [IN_EMPTY_W-1:0]         in_empty,
  output logic                          in_flush_done,

  // Host write channel
  output logic                          host_wr_valid,
  input  logic                          host_wr_ready,
  output logic [LINE_ADDR_W-1:0]        host_wr_addr,
  output logic [LINE_W-1:0]             host_wr_data,
  output logic [LINE_BYTES-1:0]         host_wr_be,

  // Host read requests
  output logic                          host_rd_valid,
  input  logic                          host_rd_ready,
  output logic [LINE_ADDR_W-1:0]        host_rd_addr,
  output logic [TAG_W-1:0]              host_rd_tag,

  // Host read responses
  input  logic                          host_rsp_valid,
  output logic                          host_rsp_ready,
  input  logic [LINE_W-1:0]             host_rsp_data,
  input  logic [TAG_W-1:0]              host_rsp_tag,
  output logic                          host_rsp_stray,

  // JTAG
  input  logic                          tck,
  input  logic                          trst_n,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,

  // Scan and test control
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,
  input  logic                          scan_en,
  input  logic                          test_mode
);

  localparam int SLICE_SCAN_BITS = SLICES * SLICE_SCAN_CHAINS;

  logic                                 rst;
  logic                                 rst_early;
  logic                                 ingress_reset_q;
  logic                                 ingress_rst;

  logic [SLICES-1:0]                    slice_in_valid;
  logic [SLICES-1:0]                    slice_in_ready;
  logic [SLICES-1:0][SLICE_IN_W-1:0]    slice_in_data;
  logic [SLICES-1:0]                    slice_in_last;
  logic [SLICES-1:0][SLICE_EMPTY_W-1:0] slice_in_empty;

  logic [SLICES-1:0]                    slice_req_valid;
  logic [SLICES-1:0]                    slice_req_merge;
  logic [SLICES-1:0]                    slice_req_read;
  logic [SLICES-1:0]                    slice_req_high;
  logic [SLICES-1:0][LINE_ADDR_W-1:0]   slice_req_addr;
  logic [SLICES-1:0][BUF_W-1:0]         slice_req_tag;
  logic [SLICES-1:0][HALF_W-1:0]        slice_req_data;
  logic [SLICES-1:0][1:0]               slice_req_credit;
  logic [SLICES-1:0]                    slice_flush_done;
  logic [SLICES-1:0]                    slice_rsp_valid;
  logic [SLICES-1:0][BUF_W-1:0]         slice_rsp_tag;
  logic [SLICES-1:0]                    slice_rsp_high;
  logic [SLICES-1:0][HALF_W-1:0]        slice_rsp_data;

  logic [SLICES-1:0]                    req_valid;
  logic [SLICES-1:0]                    req_merge;
  logic [SLICES-1:0]                    req_read;
  logic [SLICES-1:0]                    req_high;
  logic [SLICES-1:0][LINE_ADDR_W-1:0]   req_addr;
  logic [SLICES-1:0][BUF_W-1:0]         req_tag;
  logic [SLICES-1:0][HALF_W-1:0]        req_data;
  logic [SLICES-1:0][1:0]               req_credit;
  logic [SLICES-1:0]                    flush_done;
  logic [SLICES-1:0]                    rsp_valid;
  logic [SLICES-1:0][BUF_W-1:0]         rsp_tag;
  logic [SLICES-1:0]                    rsp_high;
  logic [SLICES-1:0][HALF_W-1:0]        rsp_data;

  logic                                 flush_complete;

  logic                                 mbist_run;
  logic [SLICES*(SLICE_MACROS+1)-1:0]   mbist_status;
  logic                                 bist_start;
  logic [SLICES-1:0]                    bist_done;
  logic [SLICES*SLICE_MACROS-1:0]       bist_fail;
  logic [SLICES-1:0]                    slice_bist_done;
  logic [SLICES*SLICE_MACROS-1:0]       slice_bist_fail;

  logic [1:0]                           port_hold;
  logic [ENGINE_SCAN_CHAINS-1:0]        scan_in_q;
  logic                                 dispatch_in_ready;
  logic                                 dispatch_flush_done;
  logic                                 merge_wr_valid;
  logic                                 merge_rd_valid;
  logic                                 merge_rsp_ready;

  // Top reset
  reset_sync #(.HOLD_COPIES(2)) u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst      (rst),
    .rst_early(rst_early),
    .port_hold(port_hold)
  );

  // Ingress reset copy
  // The beat FIFOs lie along the south band, too far from the synchronizer
  // for its last stage to reach them within a cycle, so the ingress takes a
  // copy of that stage from the band's middle.
  always_ff @(posedge clk) begin
    ingress_reset_q <= rst_early;
  end

  assign ingress_rst = test_mode ? ~rst_n : ingress_reset_q;

  // Port handshakes closed around reset, the host port by the north copy of
  // the hold and the ingress by the south copy
  assign host_wr_valid = merge_wr_valid & ~port_hold[0];
  assign host_rd_valid = merge_rd_valid & ~port_hold[0];
  assign host_rsp_ready = merge_rsp_ready & ~port_hold[0];
  assign in_ready = dispatch_in_ready & ~port_hold[1];
  assign in_flush_done = dispatch_flush_done & ~port_hold[1];

  // Scan input stage
  // Every chain starts with this register, so that the far slices' chains
  // and the top's chains get a whole cycle to cross the die from the west
  // edge. The top's chains are a single stage each until they are stitched
  // after placement.
  always_ff @(posedge clk) begin
    scan_in_q <= scan_in;
  end

  // Ingress and dispatch
  ingress_dispatch u_ingress_dispatch (
    .clk             (clk),
    .rst             (ingress_rst),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (dispatch_in_ready),
    .in_data         (in_data),
    .in_last         (in_last),
    .in_empty        (in_empty),
    .in_flush_done   (dispatch_flush_done),
    .slice_valid     (slice_in_valid),
    .slice_ready     (slice_in_ready),
    .slice_data      (slice_in_data),
    .slice_last      (slice_in_last),
    .slice_empty     (slice_in_empty),
    .flush_complete  (flush_complete)
  );

  // Host merge
  host_merge u_host_merge (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_merge     (req_merge),
    .req_read      (req_read),
    .req_high      (req_high),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_high      (rsp_high),
    .rsp_data      (rsp_data),
    .host_wr_valid (merge_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_addr  (host_wr_addr),
    .host_wr_data  (host_wr_data),
    .host_wr_be    (host_wr_be),
    .host_rd_valid (merge_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_addr  (host_rd_addr),
    .host_rd_tag   (host_rd_tag),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(merge_rsp_ready),
    .host_rsp_data (host_rsp_data),
    .host_rsp_tag  (host_rsp_tag),
    .host_rsp_stray(host_rsp_stray),
    .flush_done    (flush_done),
    .flush_complete(flush_complete)
  );

  // Slice port relays
  // Every host-side port of a slice meets a register a short hop from the slice's north edge.
  // gen_relay[0] to gen_relay[2] stand in the middle channel, since the south row's streams cannot
  // cross a north-row slice within a port budget, and gen_relay[3] to gen_relay[5] in the north band,
  // which gives both rows the same depth.
  for (genvar s = 0; s < SLICES; s++) begin : gen_relay
    logic                   req_valid_q;
    logic                   req_merge_q;
    logic                   req_read_q;
    logic                   req_high_q;
    logic [LINE_ADDR_W-1:0] req_addr_q;
    logic [BUF_W-1:0]       req_tag_q;
    logic [HALF_W-1:0]      req_data_q;
    logic                   flush_done_q;
    logic [1:0]             credit_q;
    logic                   rsp_valid_q;
    logic [BUF_W-1:0]       rsp_tag_q;
    logic                   rsp_high_q;
    logic [HALF_W-1:0]      rsp_data_q;
    logic                   rsp_clk;
    logic                   reset_q;
    logic                   relay_rst;
    logic                   bist_done_q;
    logic [SLICE_MACROS-1:0] bist_fail_q;

    // Relay reset copy
    // Each relay takes its own copy of the reset's last stage, since the
    // relays lie at both ends of the middle channel and along the north band.
    always_ff @(posedge clk) begin
      reset_q <= rst_early;
    end

    assign relay_rst = test_mode ? ~rst_n : reset_q;

    // BIST flags
    // The done and fail flags cross into tck at mbist_top within one clk
    // period. Registered here, that bound starts at the top, and the slice's
    // own clock insertion is no longer part of it. Both flags take the same
    // cycle, so the fail flags still stand still before done rises.
    always_ff @(posedge clk) begin
      bist_done_q <= slice_bist_done[s];
      bist_fail_q <= slice_bist_fail[s*SLICE_MACROS +: SLICE_MACROS];
    end

    assign bist_done[s] = bist_done_q;
    assign bist_fail[s*SLICE_MACROS +: SLICE_MACROS] = bist_fail_q;

    // Toward the host merge
    // These flops load every cycle: a clock gate on the slice's req_valid would need more setup
    // than the slice's output budget leaves.
    always_ff @(posedge clk) begin
      if (relay_rst) begin
        req_valid_q <= 1'b0;
        flush_done_q <= 1'b0;
      end else begin
        req_valid_q <= slice_req_valid[s];
        flush_done_q <= slice_flush_done[s];
      end
    end

    always_ff @(posedge clk) begin
      req_merge_q <= slice_req_merge[s];
      req_read_q <= slice_req_read[s];
      req_high_q <= slice_req_high[s];
      req_addr_q <= slice_req_addr[s];
      req_tag_q <= slice_req_tag[s];
      req_data_q <= slice_req_data[s];
    end

    assign req_valid[s] = req_valid_q;
    assign req_merge[s] = req_merge_q;
    assign req_read[s] = req_read_q;
    assign req_high[s] = req_high_q;
    assign req_addr[s] = req_addr_q;
    assign req_tag[s] = req_tag_q;
    assign req_data[s] = req_data_q;
    assign flush_done[s] = flush_done_q;

    // Toward the slice
    always_ff @(posedge clk) begin
      if (relay_rst) begin
        credit_q <= '0;
        rsp_valid_q <= 1'b0;
      end else begin
        credit_q <= req_credit[s];
        rsp_valid_q <= rsp_valid[s];
      end
    end

    clock_gate u_rsp_gate (
      .clk        (clk),
      .enable     (rsp_valid[s]),
      .test_enable(scan_en),
      .gclk       (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      rsp_tag_q <= rsp_tag[s];
      rsp_high_q <= rsp_high[s];
      rsp_data_q <= rsp_data[s];
    end

    assign slice_req_credit[s] = credit_q;
    assign slice_rsp_valid[s] = rsp_valid_q;
    assign slice_rsp_tag[s] = rsp_tag_q;
    assign slice_rsp_high[s] = rsp_high_q;
    assign slice_rsp_data[s] = rsp_data_q;
  end

  // Test access
  jtag_tap u_jtag_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_run   (mbist_run),
    .mbist_status(mbist_status)
  );

  mbist_top u_mbist_top (
    .clk         (clk),
    .rst         (rst),
    .tck         (tck),
    .trst_n      (trst_n),
    .mbist_run   (mbist_run),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .mbist_status(mbist_status)
  );

  // Slices
  scatter_slice u_slice0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (slice_in_valid[0]),
    .in_ready      (slice_in_ready[0]),
    .in_data       (slice_in_data[0]),
    .in_last       (slice_in_last[0]),
    .in_empty      (slice_in_empty[0]),
    .req_valid     (slice_req_valid[0]),
    .req_merge     (slice_req_merge[0]),
    .req_read      (slice_req_read[0]),
    .req_high      (slice_req_high[0]),
    .req_addr      (slice_req_addr[0]),
    .req_tag       (slice_req_tag[0]),
    .req_data      (slice_req_data[0]),
    .req_credit    (slice_req_credit[0]),
    .req_flush_done(slice_flush_done[0]),
    .rsp_valid     (slice_rsp_valid[0]),
    .rsp_tag       (slice_rsp_tag[0]),
    .rsp_high      (slice_rsp_high[0]),
    .rsp_data      (slice_rsp_data[0]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[6:0]),
    .scan_in       (scan_in_q[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  scatter_slice u_slice1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (slice_in_valid[1]),
    .in_ready      (slice_in_ready[1]),
    .in_data       (slice_in_data[1]),
    .in_last       (slice_in_last[1]),
    .in_empty      (slice_in_empty[1]),
    .req_valid     (slice_req_valid[1]),
    .req_merge     (slice_req_merge[1]),
    .req_read      (slice_req_read[1]),
    .req_high      (slice_req_high[1]),
    .req_addr      (slice_req_addr[1]),
    .req_tag       (slice_req_tag[1]),
    .req_data      (slice_req_data[1]),
    .req_credit    (slice_req_credit[1]),
    .req_flush_done(slice_flush_done[1]),
    .rsp_valid     (slice_rsp_valid[1]),
    .rsp_tag       (slice_rsp_tag[1]),
    .rsp_high      (slice_rsp_high[1]),
    .rsp_data      (slice_rsp_data[1]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[13:7]),
    .scan_in       (scan_in_q[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  scatter_slice u_slice2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (slice_in_valid[2]),
    .in_ready      (slice_in_ready[2]),
    .in_data       (slice_in_data[2]),
    .in_last       (slice_in_last[2]),
    .in_empty      (slice_in_empty[2]),
    .req_valid     (slice_req_valid[2]),
    .req_merge     (slice_req_merge[2]),
    .req_read      (slice_req_read[2]),
    .req_high      (slice_req_high[2]),
    .req_addr      (slice_req_addr[2]),
    .req_tag       (slice_req_tag[2]),
    .req_data      (slice_req_data[2]),
    .req_credit    (slice_req_credit[2]),
    .req_flush_done(slice_flush_done[2]),
    .rsp_valid     (slice_rsp_valid[2]),
    .rsp_tag       (slice_rsp_tag[2]),
    .rsp_high      (slice_rsp_high[2]),
    .rsp_data      (slice_rsp_data[2]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[20:14]),
    .scan_in       (scan_in_q[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  scatter_slice u_slice3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (slice_in_valid[3]),
    .in_ready      (slice_in_ready[3]),
    .in_data       (slice_in_data[3]),
    .in_last       (slice_in_last[3]),
    .in_empty      (slice_in_empty[3]),
    .req_valid     (slice_req_valid[3]),
    .req_merge     (slice_req_merge[3]),
    .req_read      (slice_req_read[3]),
    .req_high      (slice_req_high[3]),
    .req_addr      (slice_req_addr[3]),
    .req_tag       (slice_req_tag[3]),
    .req_data      (slice_req_data[3]),
    .req_credit    (slice_req_credit[3]),
    .req_flush_done(slice_flush_done[3]),
    .rsp_valid     (slice_rsp_valid[3]),
    .rsp_tag       (slice_rsp_tag[3]),
    .rsp_high      (slice_rsp_high[3]),
    .rsp_data      (slice_rsp_data[3]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[27:21]),
    .scan_in       (scan_in_q[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  scatter_slice u_slice4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (slice_in_valid[4]),
    .in_ready      (slice_in_ready[4]),
    .in_data       (slice_in_data[4]),
    .in_last       (slice_in_last[4]),
    .in_empty      (slice_in_empty[4]),
    .req_valid     (slice_req_valid[4]),
    .req_merge     (slice_req_merge[4]),
    .req_read      (slice_req_read[4]),
    .req_high      (slice_req_high[4]),
    .req_addr      (slice_req_addr[4]),
    .req_tag       (slice_req_tag[4]),
    .req_data      (slice_req_data[4]),
    .req_credit    (slice_req_credit[4]),
    .req_flush_done(slice_flush_done[4]),
    .rsp_valid     (slice_rsp_valid[4]),
    .rsp_tag       (slice_rsp_tag[4]),
    .rsp_high      (slice_rsp_high[4]),
    .rsp_data      (slice_rsp_data[4]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[4]),
    .bist_fail     (slice_bist_fail[34:28]),
    .scan_in       (scan_in_q[SLICE_SCAN_CHAINS*4 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*4 +: SLICE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  scatter_slice u_slice5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (slice_in_valid[5]),
    .in_ready      (slice_in_ready[5]),
    .in_data       (slice_in_data[5]),
    .in_last       (slice_in_last[5]),
    .in_empty      (slice_in_empty[5]),
    .req_valid     (slice_req_valid[5]),
    .req_merge     (slice_req_merge[5]),
    .req_read      (slice_req_read[5]),
    .req_high      (slice_req_high[5]),
    .req_addr      (slice_req_addr[5]),
    .req_tag       (slice_req_tag[5]),
    .req_data      (slice_req_data[5]),
    .req_credit    (slice_req_credit[5]),
    .req_flush_done(slice_flush_done[5]),
    .rsp_valid     (slice_rsp_valid[5]),
    .rsp_tag       (slice_rsp_tag[5]),
    .rsp_high      (slice_rsp_high[5]),
    .rsp_data      (slice_rsp_data[5]),
    .bist_start    (bist_start),
    .bist_done     (slice_bist_done[5]),
    .bist_fail     (slice_bist_fail[41:35]),
    .scan_in       (scan_in_q[SLICE_SCAN_CHAINS*5 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*5 +: SLICE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  assign scan_out[ENGINE_SCAN_CHAINS-1:SLICE_SCAN_BITS] = scan_in_q[ENGINE_SCAN_CHAINS-1:SLICE_SCAN_BITS];

endmodule
