// Four-beat queue of one slice request stream, with its credit return
module merge_stream_queue
  import scatter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Beats from the slice
  input  logic                   push,
  input  logic                   push_read,
  input  logic                   push_high,
  input  logic [LINE_ADDR_W-1:0] push_addr,
  input  logic [BUF_W-1:0]       push_tag,
  input  logic [HALF_W-1:0]      push_data,

  // Head for the arbiter
  output logic                   head_valid,
  output logic                   head_read,
  output logic [LINE_ADDR_W-1:0] head_addr,
  output logic [BUF_W-1:0]       head_tag,
  output logic                   head_line,
  output logic [HALF_W-1:0]      head_data,
  input  logic                   pop,

  output logic                   credit
);


  localparam int DEPTH = REQ_CREDITS;

  logic                   rst_q;
  logic                   entry_read [DEPTH];
  logic                   entry_high [DEPTH];
  logic [LINE_ADDR_W-1:0] entry_addr [DEPTH];
  logic [BUF_W-1:0]       entry_tag [DEPTH];
  logic [HALF_W-1:0]      entry_data [DEPTH];
  logic [1:0]             write_ptr;
  logic [2:0]             count;
  logic [DEPTH-1:0]       head_select;
  logic [DEPTH-1:0]       data_select;
  logic                   head_high;
  logic [2:0]             count_next;
  logic [DEPTH-1:0]       next_select;
  logic                   next_read;
  logic                   next_high;

  // Reset, registered on entry
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Storage
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic                   entry_clk;
    logic                   read_q;
    logic                   high_q;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [BUF_W-1:0]       tag_q;
    logic [HALF_W-1:0]      data_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_ptr == 2'(e)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      read_q <= push_read;
      high_q <= push_high;
      addr_q <= push_addr;
      tag_q <= push_tag;
      data_q <= push_data;
    end

    assign entry_read[e] = read_q;
    assign entry_high[e] = high_q;
    assign entry_addr[e] = addr_q;
    assign entry_tag[e] = tag_q;
    assign entry_data[e] = data_q;
  end

  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      count <= count_next;
      credit <= pop;
    end
  end

  // One-hot copies of the read pointer, one for the head's address and flags
  // and one for its 256 data bits, so that neither waits on a decode.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_select <= DEPTH'(1);
      data_select <= DEPTH'(1);
    end else if (pop) begin
      head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      data_select <= {data_select[DEPTH-2:0], data_select[DEPTH-1]};
    end
  end

  // Head
  always_comb begin
    head_read = 1'b0;
    head_high = 1'b0;
    head_addr = '0;
    head_tag = '0;
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_read = head_read | (head_select[e] & entry_read[e]);
      head_high = head_high | (head_select[e] & entry_high[e]);
      head_addr = head_addr | ({LINE_ADDR_W{head_select[e]}} & entry_addr[e]);
      head_tag = head_tag | ({BUF_W{head_select[e]}} & entry_tag[e]);
      head_data = head_data | ({HALF_W{data_select[e]}} & entry_data[e]);
    end
  end

  // A write is offered only once both of its halves are queued, so the
  // column can send them in two consecutive cycles. The flag is registered
  // from the next head, which is always stored by the time two beats are.
  assign next_select = pop ? {head_select[DEPTH-2:0], head_select[DEPTH-1]} : head_select;

  always_comb begin
    next_read = 1'b0;
    next_high = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      next_read = next_read | (next_select[e] & entry_read[e]);
      next_high = next_high | (next_select[e] & entry_high[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_line <= 1'b0;
    end else begin
      head_line <= count_next >= 3'd2 && !next_read && !next_high;
    end
  end

  assign head_valid = count != 3'd0;

endmodule
