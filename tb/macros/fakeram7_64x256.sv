// Behavioural model of the fakeram7_64x256 single-port RAM
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int DEPTH = 64;

  // Stuck-at fault: bit 0 of the last word reads as the value named by the plusarg
  localparam int STUCK_WORD = DEPTH - 1;

  logic [255:0] memory [DEPTH];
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

  // Single port, output held through writes
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      // Coupling fault: a 0 written to bit 0 of word a sets bit 0 of word a+1
      if (fault_on && !wd_in[0] && int'(addr_in) < DEPTH - 1) begin
        memory[addr_in + 1'b1][0] <= 1'b1;
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      if (stuck_on && addr_in == STUCK_WORD) begin
        rd_out[0] <= stuck_value;
      end
    end
  end

endmodule
