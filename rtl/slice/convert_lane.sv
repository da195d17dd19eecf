// Extension and cut of one field to its destination size
module convert_lane (
  input  logic [63:0] source,
  input  logic [2:0]  size,
  input  logic [1:0]  dst,
  input  logic        fill,
  output logic [63:0] value
);

  logic [3:0] dst_bytes;

  // The extractor delivers the bytes already swapped, with the extension bit
  assign dst_bytes = 4'd1 << dst;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (4'(k) >= dst_bytes) begin
        value[8*k +: 8] = 8'h00;
      end else if (3'(k) > size) begin
        value[8*k +: 8] = {8{fill}};
      end else begin
        value[8*k +: 8] = source[8*k +: 8];
      end
    end
  end

endmodule
