// Request and response ports of a slice
// The ordered stream and the merge stream share one 256-bit request path, and a
// beat of either is sent only against a credit of its own stream. The ordered
// stream passes through a one-line register in the order it was pushed, while
// merge beats come straight from the leaving merge buffer and go first.
module host_request
  import scatter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   bist_active,

  // Ordered stream from the write-combining buffer
  input  logic                   ord_valid,
  output logic                   ord_ready,
  input  logic                   ord_read,
  input  logic [LINE_ADDR_W-1:0] ord_addr,
  input  logic [BUF_W-1:0]       ord_tag,
  input  logic [LINE_W-1:0]      ord_data,

  // Merge stream from the write-combining buffer
  input  logic                   mrg_valid,
  output logic                   mrg_ready,
  input  logic                   mrg_high,
  input  logic [LINE_ADDR_W-1:0] mrg_addr,
  input  logic [BUF_W-1:0]       mrg_tag,
  input  logic [HALF_W-1:0]      mrg_data,

  // Read responses to the write-combining buffer
  output logic                   resp_valid,
  output logic [BUF_W-1:0]       resp_tag,
  output logic                   resp_high,
  output logic [HALF_W-1:0]      resp_data,

  // Flush
  output logic                   request_idle,
  input  logic                   wc_flush_done,

  // Slice ports
  output logic                   req_valid,
  output logic                   req_merge,
  output logic                   req_read,
  output logic                   req_high,
  output logic [LINE_ADDR_W-1:0] req_addr,
  output logic [BUF_W-1:0]       req_tag,
  output logic [HALF_W-1:0]      req_data,
  output logic                   req_flush_done,
  input  logic [1:0]             req_credit,
  input  logic                   rsp_valid,
  input  logic [BUF_W-1:0]       rsp_tag,
  input  logic                   rsp_high,
  input  logic [HALF_W-1:0]      rsp_data
);

  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);

  logic                   credit_ordered;
  logic                   credit_merge;
  logic [CREDIT_W-1:0]    ordered_credits;
  logic [CREDIT_W-1:0]    merge_credits;
  logic [CREDIT_W-1:0]    ordered_credits_next;
  logic [CREDIT_W-1:0]    merge_credits_next;
  logic                   ordered_credit_any;
  logic                   merge_credit_any;

  logic                   line_valid;
  logic                   line_read;
  logic                   line_high;
  logic [LINE_ADDR_W-1:0] line_addr;
  logic [BUF_W-1:0]       line_tag;
  logic [LINE_W-1:0]      line_data;

  logic                   send_merge;
  logic                   send_ordered;
  logic                   line_last;
  logic                   line_data_load;
  logic                   send_data;

  logic                   response_clk;
  logic                   line_clk;
  logic                   line_data_clk;
  logic                   request_clk;
  logic                   request_data_clk;

  // Port input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ordered <= 1'b0;
      credit_merge <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      credit_ordered <= req_credit[0];
      credit_merge <= req_credit[1];
      resp_valid <= rsp_valid;
    end
  end

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (rsp_valid),
    .test_enable(scan_en),
    .gclk       (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_tag <= rsp_tag;
    resp_high <= rsp_high;
    resp_data <= rsp_data;
  end

  // Beat choice
  // Merge beats go first because they free merge buffers, which the ordered
  // stream may be waiting for. They never wait on anything but their credits.
  assign send_merge = !bist_active && mrg_valid && merge_credit_any;
  assign send_ordered = !bist_active && line_valid && ordered_credit_any && !send_merge;
  assign line_last = line_read || line_high;

  assign mrg_ready = send_merge;
  // The line register takes a new line only once it is empty, which keeps the
  // credits and the merge stream off the write-combining buffer's decisions. A
  // line then leaves at most every third cycle, which is still above what the
  // stream's credits allow.
  assign ord_ready = !line_valid;
  assign request_idle = !line_valid;

  // Credits
  // Whether a stream has a credit is kept in a flop of its own, which keeps the
  // counter's compare off the beat choice and the wide output selects.
  assign ordered_credits_next = ordered_credits + CREDIT_W'(credit_ordered) - CREDIT_W'(send_ordered);
  assign merge_credits_next = merge_credits + CREDIT_W'(credit_merge) - CREDIT_W'(send_merge);

  always_ff @(posedge clk) begin
    if (rst) begin
      ordered_credits <= CREDIT_W'(REQ_CREDITS);
      merge_credits <= CREDIT_W'(REQ_CREDITS);
      ordered_credit_any <= 1'b1;
      merge_credit_any <= 1'b1;
    end else begin
      ordered_credits <= ordered_credits_next;
      merge_credits <= merge_credits_next;
      ordered_credit_any <= ordered_credits_next != '0;
      merge_credit_any <= merge_credits_next != '0;
    end
  end

  // Ordered line register
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      line_high <= 1'b0;
    end else if (ord_valid && ord_ready) begin
      line_valid <= 1'b1;
      line_high <= 1'b0;
    end else if (send_ordered) begin
      line_valid <= !line_last;
      line_high <= 1'b1;
    end
  end

  // The fields load whenever the register is free or emptying, valid or not, to
  // keep the push decision off the enables of the line. The data loads only for
  // a write.
  assign line_data_load = ord_ready && !ord_read;

  clock_gate u_line_gate (
    .clk        (clk),
    .enable     (ord_ready),
    .test_enable(scan_en),
    .gclk       (line_clk)
  );

  clock_gate u_line_data_gate (
    .clk        (clk),
    .enable     (line_data_load),
    .test_enable(scan_en),
    .gclk       (line_data_clk)
  );

  always_ff @(posedge line_clk) begin
    line_read <= ord_read;
    line_addr <= ord_addr;
    line_tag <= ord_tag;
  end

  always_ff @(posedge line_data_clk) begin
    line_data <= ord_data;
  end

  // Port output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_flush_done <= 1'b0;
    end else begin
      req_valid <= send_merge || send_ordered;
      req_flush_done <= wc_flush_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_merge <= 1'b0;
      req_read <= 1'b0;
      req_high <= 1'b0;
      req_tag <= '0;
    end else if (send_merge) begin
      req_merge <= 1'b1;
      req_read <= 1'b0;
      req_high <= mrg_high;
      req_tag <= mrg_tag;
    end else if (send_ordered) begin
      req_merge <= 1'b0;
      req_read <= line_read;
      req_high <= line_high;
      req_tag <= line_tag;
    end
  end

  assign send_data = send_merge || (send_ordered && !line_read);

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (send_merge || send_ordered),
    .test_enable(scan_en),
    .gclk       (request_clk)
  );

  clock_gate u_request_data_gate (
    .clk        (clk),
    .enable     (send_data),
    .test_enable(scan_en),
    .gclk       (request_data_clk)
  );

  // The data select leaves bist_active out of send_merge, since it already
  // closes both clock gates, so that it reaches the wide multiplexers early.
  always_ff @(posedge request_clk) begin
    req_addr <= mrg_valid && merge_credit_any ? mrg_addr : line_addr;
  end

  always_ff @(posedge request_data_clk) begin
    if (mrg_valid && merge_credit_any) begin
      req_data <= mrg_data;
    end else begin
      req_data <= line_high ? line_data[LINE_W-1:HALF_W] : line_data[HALF_W-1:0];
    end
  end

endmodule
