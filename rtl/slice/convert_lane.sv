// Conversion of one field: byte swap, extension and cut to the destination size
module convert_lane (
  input  logic [63:0] source,
  input  logic [2:0]  size,
  input  logic [1:0]  dst,
  input  logic        swap,
  input  logic        sign,
  output logic [63:0] value
);

  logic [7:0] swapped [8];
  logic       top_bit;
  logic       fill;
  logic [3:0] dst_bytes;

  // Swap within the source size
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      swapped[k] = source[8*k +: 8];
      if (swap) begin
        swapped[k] = source[8*(3'(size - 3'(k))) +: 8];
      end
    end
  end

  // Extension byte
  assign top_bit = swap ? source[7] : source[8*size + 7];
  assign fill = sign & top_bit;
  assign dst_bytes = 4'd1 << dst;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (4'(k) >= dst_bytes) begin
        value[8*k +: 8] = 8'h00;
      end else if (3'(k) > size) begin
        value[8*k +: 8] = {8{fill}};
      end else begin
        value[8*k +: 8] = swapped[k];
      end
    end
  end

endmodule
