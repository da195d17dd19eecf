// Behavioural model of the fakeregfile_128x64 two-port register file
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int DEPTH = 128;

  // Stuck-at fault: bit 0 of the last word reads as the value named by the plusarg
  localparam int STUCK_WORD = DEPTH - 1;

  logic [63:0] memory [DEPTH];
  bit fault_on;
  bit stuck_on;
  bit stuck_value;

  // Fault injection for the BIST test. A pattern matches anywhere in the
  // instance path, and one '*' in it stands for any run of characters, since
  // a flattened netlist may rename the levels between a slice and its macro.
  function automatic int find(string text, string part, int from);
    for (int i = from; i + part.len() <= text.len(); i++) begin
      if (part.len() == 0 || text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit path_matches(string path, string pattern);
    int star;
    int head_at;
    star = -1;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "*") begin
        star = i;
        break;
      end
    end
    if (star < 0) begin
      return find(path, pattern, 0) >= 0;
    end
    head_at = find(path, pattern.substr(0, star - 1), 0);
    if (head_at < 0) begin
      return 1'b0;
    end
    return find(path, pattern.substr(star + 1, pattern.len() - 1), head_at + star) >= 0;
  endfunction

  initial begin
    string pattern;
    fault_on = 1'b0;
    if ($value$plusargs("bist_fault=%s", pattern)) begin
      fault_on = path_matches($sformatf("%m"), pattern);
    end
    stuck_on = 1'b0;
    stuck_value = 1'b0;
    if ($value$plusargs("bist_stuck0=%s", pattern) && path_matches($sformatf("%m"), pattern)) begin
      stuck_on = 1'b1;
    end
    if ($value$plusargs("bist_stuck1=%s", pattern) && path_matches($sformatf("%m"), pattern)) begin
      stuck_on = 1'b1;
      stuck_value = 1'b1;
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      // Coupling fault: a 0 written to bit 0 of word a sets bit 0 of word a+1
      if (fault_on && !wdata_in[0] && int'(waddr_in) < DEPTH - 1) begin
        memory[waddr_in + 1'b1][0] <= 1'b1;
      end
    end
  end

  // Read port, old data on a write to the same word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (stuck_on && raddr_in == STUCK_WORD) begin
        rdata_out[0] <= stuck_value;
      end
    end
  end

endmodule
