// Field extractor
// Four staging entries sit in a circular 64-byte window, each entry in the slot
// given by its ring index modulo 4, so a field's window offset is simply its
// staging byte address modulo 64. Each lane takes the two 8-byte words that hold
// its field in the first stage, together with a byte index for every output byte
// that already folds in the byte swap, and the eight bytes in the second stage.
module field_extractor
  import scatter_pkg::*;
#(
  parameter int DEST_OFFSET_W = $clog2((LANES + 1) * 65536)
)
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    advance,

  // Window fill from the staging ring
  input  logic                    window_load,
  input  logic [1:0]              window_slot,
  input  logic [SLICE_IN_W-1:0]   window_data,

  // Issued fields
  input  logic [LANES-1:0]        issue_valid,
  input  logic [LANES*6-1:0]      issue_offset,
  input  logic [LANES*3-1:0]      issue_size,
  input  logic [LANES*2-1:0]      issue_dst,
  input  logic [LANES-1:0]        issue_swap,
  input  logic [LANES-1:0]        issue_sign,
  input  logic [ADDR_W-1:0]       issue_dest_base,
  input  logic [LANES*DEST_OFFSET_W-1:0] issue_dest_offset,
  input  logic                    issue_end,

  // Source bytes in value order, lowest in bits 7:0
  output logic [LANES-1:0]        field_valid,
  output logic [LANES*64-1:0]     field_bytes,
  output logic [LANES*3-1:0]      field_size,
  output logic [LANES*2-1:0]      field_dst,
  output logic [LANES-1:0]        field_fill,
  output logic [ADDR_W-1:0]       field_dest_base,
  output logic [LANES*DEST_OFFSET_W-1:0] field_dest_offset,
  output logic                    field_end
);

  logic [SLICE_IN_W-1:0] window [4];
  logic [63:0]           window_word [8];

  logic [LANES-1:0]      pick_valid;
  logic [127:0]          pick_bytes [LANES];
  logic [3:0]            pick_index [LANES][8];
  logic [3:0]            pick_top [LANES];
  logic [2:0]            pick_size [LANES];
  logic [1:0]            pick_dst [LANES];
  logic                  pick_sign [LANES];
  logic [DEST_OFFSET_W-1:0]   pick_dest_offset [LANES];
  logic [ADDR_W-1:0]     pick_dest_base;
  logic                  pick_end;

  logic                  dest_base_gclk;
  logic                  pick_dest_base_gclk;

  // Window slots, one clock gate each
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                  slot_gclk;
    logic [SLICE_IN_W-1:0] slot_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (window_load & (window_slot == 2'(s))),
      .test_enable (scan_en),
      .gclk        (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot_q <= window_data;
    end

    assign window[s] = slot_q;
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      window_word[w] = window[w / 2][64*(w % 2) +: 64];
    end
  end

  // Stage 1: two words a lane and the byte order
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= '0;
      pick_end <= 1'b0;
    end else if (advance) begin
      pick_valid <= issue_valid;
      pick_end <= issue_end;
    end
  end

  // The swap is folded into a 4-bit byte index per output byte, so the second
  // stage is a plain 16-to-1 byte select with no wide shared select net.
  for (genvar l = 0; l < LANES; l++) begin : g_pick
    logic                     lane_gclk;
    logic [2:0]               shift;
    logic [2:0]               size;
    logic [127:0]             bytes_q;
    logic [3:0]               index_q [8];
    logic [3:0]               top_q;
    logic [2:0]               size_q;
    logic [1:0]               dst_q;
    logic                     sign_q;
    logic [DEST_OFFSET_W-1:0] offset_q;

    assign shift = issue_offset[6*l +: 3];
    assign size = issue_size[3*l +: 3];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & issue_valid[l]),
      .test_enable (scan_en),
      .gclk        (lane_gclk)
    );

    always_ff @(posedge lane_gclk) begin
      bytes_q <= {window_word[3'(issue_offset[6*l+3 +: 3] + 3'd1)],
                  window_word[issue_offset[6*l+3 +: 3]]};
      for (int b = 0; b < 8; b++) begin
        if (issue_swap[l]) begin
          index_q[b] <= 4'(shift) + 4'(size) - 4'(b);
        end else begin
          index_q[b] <= 4'(shift) + 4'(b);
        end
      end
      top_q <= issue_swap[l] ? 4'(shift) : 4'(shift) + 4'(size);
      size_q <= size;
      dst_q <= issue_dst[2*l +: 2];
      sign_q <= issue_sign[l];
      offset_q <= issue_dest_offset[DEST_OFFSET_W*l +: DEST_OFFSET_W];
    end

    assign pick_bytes[l] = bytes_q;
    assign pick_index[l] = index_q;
    assign pick_top[l] = top_q;
    assign pick_size[l] = size_q;
    assign pick_dst[l] = dst_q;
    assign pick_sign[l] = sign_q;
    assign pick_dest_offset[l] = offset_q;
  end

  clock_gate u_pick_dest_base_gate (
    .clk         (clk),
    .enable      (advance & (|issue_valid)),
    .test_enable (scan_en),
    .gclk        (pick_dest_base_gclk)
  );

  always_ff @(posedge pick_dest_base_gclk) begin
    pick_dest_base <= issue_dest_base;
  end

  // Stage 2: eight bytes in value order and the extension bit
  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= '0;
      field_end <= 1'b0;
    end else if (advance) begin
      field_valid <= pick_valid;
      field_end <= pick_end;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_field
    logic                     lane_gclk;
    logic [63:0]              bytes_q;
    logic                     fill_q;
    logic [2:0]               size_q;
    logic [1:0]               dst_q;
    logic [DEST_OFFSET_W-1:0] offset_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & pick_valid[l]),
      .test_enable (scan_en),
      .gclk        (lane_gclk)
    );

    always_ff @(posedge lane_gclk) begin
      for (int b = 0; b < 8; b++) begin
        bytes_q[8*b +: 8] <= pick_bytes[l][8*pick_index[l][b] +: 8];
      end
      fill_q <= pick_sign[l] & pick_bytes[l][8*pick_top[l] + 7];
      size_q <= pick_size[l];
      dst_q <= pick_dst[l];
      offset_q <= pick_dest_offset[l];
    end

    assign field_bytes[64*l +: 64] = bytes_q;
    assign field_fill[l] = fill_q;
    assign field_size[3*l +: 3] = size_q;
    assign field_dst[2*l +: 2] = dst_q;
    assign field_dest_offset[DEST_OFFSET_W*l +: DEST_OFFSET_W] = offset_q;
  end

  clock_gate u_dest_base_gate (
    .clk         (clk),
    .enable      (advance & (|pick_valid)),
    .test_enable (scan_en),
    .gclk        (dest_base_gclk)
  );

  always_ff @(posedge dest_base_gclk) begin
    field_dest_base <= pick_dest_base;
  end

endmodule
