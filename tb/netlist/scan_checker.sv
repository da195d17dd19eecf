`timescale 1ns / 1ps

// Scan shift driver and checker for every chain of one level
module scan_checker #(
  parameter int  CHAINS = 10,
  parameter int  MAX_LENGTH = 4096,
  parameter int  TAIL = 256,
  parameter real HALF_PERIOD_NS = 5.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = MAX_LENGTH + TAIL;

  // Chain table: bit 16 the inversion from scan_in to scan_out, bits 15:0 the length
  logic [16:0] chain_table [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  bit          sent [CHAINS][CYCLES];
  int          first_known [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          longest;
  int          errors;

  initial begin
    string table_file;
    int seed;

    clk = 1'b0;
    scan_in = '0;

    // Chains
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_table[c] = 'x;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[c]) || chain_table[c][15:0] == 0) begin
        $fatal(1, "scan: chain %0d has no length in %s", c, table_file);
      end
      length[c] = chain_table[c][15:0];
      inverted[c] = chain_table[c][16];
      if (length[c] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d is %0d long, over the bench's %0d", c, length[c], MAX_LENGTH);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
      first_known[c] = -1;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // Random pattern
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < CYCLES; t++) begin
        sent[c][t] = $urandom_range(1, 0);
      end
    end

    // Shift
    // Bit t enters at rising edge t. Every flop starts unknown, so a chain of
    // length L shows its first known bit just before rising edge L, and then
    // bit t - L, inverted as the chain inverts.
    for (int t = 0; t < longest + TAIL; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = sent[c][t];
      end
      #(HALF_PERIOD_NS);
      for (int c = 0; c < CHAINS; c++) begin
        if (t < length[c]) begin
          if (!$isunknown(scan_out[c]) && first_known[c] < 0) begin
            first_known[c] = t;
          end
        end else if (t < length[c] + TAIL) begin
          if (first_known[c] < 0) begin
            first_known[c] = t;
          end
          if (scan_out[c] !== (sent[c][t - length[c]] ^ inverted[c])) begin
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = t;
            end
            mismatches[c]++;
          end
        end
      end
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end

    // Report
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d length %0d inverted %0d first_known %0d mismatches %0d first_mismatch %0d",
               c, length[c], inverted[c], first_known[c], mismatches[c], first_mismatch[c]);
      if (first_known[c] != length[c] || mismatches[c] != 0) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("scan: %0d of %0d chains failed", errors, CHAINS);
    end else begin
      $display("scan: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
