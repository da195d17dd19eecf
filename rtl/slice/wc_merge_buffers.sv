// Merge buffers of the write-combining buffer
// An evicted line is copied here from its slot, and the two response beats of its
// read fill the bytes that the slice did not write. A buffer with both halves
// merged leaves on the merge stream, low beat first, and is then free again.
module wc_merge_buffers
  import scatter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Allocation
  input  logic                   alloc_valid,
  input  logic [LINE_ADDR_W-1:0] alloc_addr,
  input  logic [LINE_W-1:0]      alloc_data,
  input  logic [LINE_BYTES-1:0]  alloc_mask,
  output logic                   free_any,
  output logic [BUF_W-1:0]       free_index,
  output logic                   all_free,

  // Read responses
  input  logic                   resp_valid,
  input  logic [BUF_W-1:0]       resp_tag,
  input  logic                   resp_high,
  input  logic [HALF_W-1:0]      resp_data,

  // Merge stream
  output logic                   mrg_valid,
  input  logic                   mrg_ready,
  output logic                   mrg_high,
  output logic [LINE_ADDR_W-1:0] mrg_addr,
  output logic [BUF_W-1:0]       mrg_tag,
  output logic [HALF_W-1:0]      mrg_data
);

  logic [MERGE_BUFFERS-1:0]   busy;
  logic [MERGE_BUFFERS-1:0]   got_low;
  logic [MERGE_BUFFERS-1:0]   got_high;
  logic [LINE_ADDR_W-1:0]     line_addr [MERGE_BUFFERS];
  logic [LINE_W-1:0]          line_data [MERGE_BUFFERS];

  logic                       leave_active;
  logic [BUF_W-1:0]           leave_index;
  logic                       leave_high;

  logic [MERGE_BUFFERS-1:0]   merged;
  logic                       merged_any;
  logic [BUF_W-1:0]           merged_index;
  logic                       leave_done;

  // First free buffer
  always_comb begin
    free_index = '0;
    for (int i = MERGE_BUFFERS - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_index = BUF_W'(i);
      end
    end
  end

  assign free_any = !(&busy);
  assign all_free = !(|busy);

  // First buffer ready to leave
  assign merged = busy & got_low & got_high;
  assign merged_any = |merged;

  always_comb begin
    merged_index = '0;
    for (int i = MERGE_BUFFERS - 1; i >= 0; i--) begin
      if (merged[i]) begin
        merged_index = BUF_W'(i);
      end
    end
  end

  // Leaving buffer
  assign mrg_valid = leave_active;
  assign mrg_high = leave_high;
  assign mrg_tag = leave_index;
  assign mrg_addr = line_addr[leave_index];
  assign mrg_data = leave_high ? line_data[leave_index][LINE_W-1:HALF_W] : line_data[leave_index][HALF_W-1:0];
  assign leave_done = leave_active && mrg_ready && leave_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      leave_active <= 1'b0;
      leave_index <= '0;
      leave_high <= 1'b0;
    end else if (leave_active) begin
      if (mrg_ready) begin
        leave_active <= !leave_high;
        leave_high <= !leave_high;
      end
    end else if (merged_any) begin
      leave_active <= 1'b1;
      leave_index <= merged_index;
      leave_high <= 1'b0;
    end
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      got_low <= '0;
      got_high <= '0;
    end else begin
      for (int i = 0; i < MERGE_BUFFERS; i++) begin
        if (alloc_valid && free_index == BUF_W'(i)) begin
          busy[i] <= 1'b1;
          got_low[i] <= 1'b0;
          got_high[i] <= 1'b0;
        end else begin
          if (leave_done && leave_index == BUF_W'(i)) begin
            busy[i] <= 1'b0;
          end
          if (resp_valid && resp_tag == BUF_W'(i) && !resp_high) begin
            got_low[i] <= 1'b1;
          end
          if (resp_valid && resp_tag == BUF_W'(i) && resp_high) begin
            got_high[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Line contents
  // A buffer is clocked only when it is allocated or a response beat arrives
  // for one of its halves. The slice's own bytes win over the response, so the
  // merge only fills bytes whose mask bit is clear.
  for (genvar i = 0; i < MERGE_BUFFERS; i++) begin : g_buffer
    logic                   alloc_here;
    logic                   alloc_clk;
    logic [1:0]             half_load;
    logic [1:0]             half_clk;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [LINE_BYTES-1:0]  mask_q;

    assign alloc_here = alloc_valid && free_index == BUF_W'(i);

    clock_gate u_alloc_gate (
      .clk        (clk),
      .enable     (alloc_here),
      .test_enable(scan_en),
      .gclk       (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      addr_q <= alloc_addr;
      mask_q <= alloc_mask;
    end

    assign line_addr[i] = addr_q;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [HALF_W-1:0] data_q;

      assign half_load[h] = alloc_here || (resp_valid && resp_tag == BUF_W'(i) && resp_high == 1'(h));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (half_load[h]),
        .test_enable(scan_en),
        .gclk       (half_clk[h])
      );

      always_ff @(posedge half_clk[h]) begin
        for (int b = 0; b < HALF_BYTES; b++) begin
          if (alloc_here) begin
            data_q[8*b +: 8] <= alloc_data[HALF_W*h+8*b +: 8];
          end else if (!mask_q[HALF_BYTES*h+b]) begin
            data_q[8*b +: 8] <= resp_data[8*b +: 8];
          end
        end
      end

      assign line_data[i][HALF_W*h +: HALF_W] = data_q;
    end
  end

endmodule
