// Field extractor
// Four staging entries sit in a circular 64-byte window, each entry in the slot
// given by its ring index modulo 4, so a field's window offset is simply its
// staging byte address modulo 64. Each lane takes the two 8-byte words that hold
// its field in the first stage and the eight bytes from its start in the second.
module field_extractor
  import scatter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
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
  input  logic [LANES*ADDR_W-1:0] issue_addr,
  input  logic                    issue_end,

  // Source bytes, lowest address in bits 7:0
  output logic [LANES-1:0]        field_valid,
  output logic [LANES*64-1:0]     field_bytes,
  output logic [LANES*3-1:0]      field_size,
  output logic [LANES*2-1:0]      field_dst,
  output logic [LANES-1:0]        field_swap,
  output logic [LANES-1:0]        field_sign,
  output logic [LANES*ADDR_W-1:0] field_addr,
  output logic                    field_end
);

  logic [SLICE_IN_W-1:0] window [4];
  logic [63:0]           window_word [8];

  logic [LANES-1:0]        pick_valid;
  logic [127:0]            pick_bytes [LANES];
  logic [LANES*3-1:0]      pick_shift;
  logic [LANES*3-1:0]      pick_size;
  logic [LANES*2-1:0]      pick_dst;
  logic [LANES-1:0]        pick_swap;
  logic [LANES-1:0]        pick_sign;
  logic [LANES*ADDR_W-1:0] pick_addr;
  logic                    pick_end;

  // Window slots
  always_ff @(posedge clk) begin
    if (window_load) begin
      window[window_slot] <= window_data;
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      window_word[w] = window[w / 2][64*(w % 2) +: 64];
    end
  end

  // Stage 1: two words a lane
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= '0;
      pick_end <= 1'b0;
    end else if (advance) begin
      pick_valid <= issue_valid;
      pick_end <= issue_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        pick_bytes[l] <= {window_word[3'(issue_offset[6*l+3 +: 3] + 3'd1)],
                          window_word[issue_offset[6*l+3 +: 3]]};
      end
      for (int l = 0; l < LANES; l++) begin
        pick_shift[3*l +: 3] <= issue_offset[6*l +: 3];
      end
      pick_size <= issue_size;
      pick_dst <= issue_dst;
      pick_swap <= issue_swap;
      pick_sign <= issue_sign;
      pick_addr <= issue_addr;
    end
  end

  // Stage 2: eight bytes from the field start
  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= '0;
      field_end <= 1'b0;
    end else if (advance) begin
      field_valid <= pick_valid;
      field_end <= pick_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 8; b++) begin
          field_bytes[64*l + 8*b +: 8] <= pick_bytes[l][8*(4'(b) + {1'b0, pick_shift[3*l +: 3]}) +: 8];
        end
      end
      field_size <= pick_size;
      field_dst <= pick_dst;
      field_swap <= pick_swap;
      field_sign <= pick_sign;
      field_addr <= pick_addr;
    end
  end

endmodule
