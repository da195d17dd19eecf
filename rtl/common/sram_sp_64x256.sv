// Single-port RAM (fakeram7_64x256) with clock gate, output register and BIST port
module sram_sp_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_active,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  output logic         bist_mismatch
);

  localparam int ADDR_BITS = 6;
  localparam int WIDTH = 256;

  logic                 macro_ce;
  logic                 macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [WIDTH-1:0]     macro_wdata;
  logic [WIDTH-1:0]     macro_rdata;
  logic                 macro_clk;
  logic                 bist_we_q;
  logic                 bist_re_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic                 bist_value_q;
  logic                 read_issued;
  logic                 output_clk;
  logic [WIDTH-1:0]     rdata_q;
  logic                 check_issued;
  logic                 expect_issued;
  logic                 check_ready;
  logic                 expect_ready;
  logic                 mismatch_q;

  // BIST access near the macro
  // The controller's access is registered here, next to the macro, so that only
  // the select multiplexer stands between these flops and the macro pins.
  always_ff @(posedge clk) begin
    bist_we_q <= bist_we;
    bist_re_q <= bist_re;
    bist_addr_q <= bist_addr[ADDR_BITS-1:0];
    bist_value_q <= bist_value;
  end

  // Macro inputs, functional or BIST
  assign macro_ce = bist_active ? (bist_we_q | bist_re_q) : ce;
  assign macro_we = bist_active ? bist_we_q : we;
  assign macro_addr = bist_active ? bist_addr_q : addr;
  assign macro_wdata = bist_active ? {WIDTH{bist_value_q}} : wdata;

  // Macro clock runs only in a cycle with an access
  clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (macro_ce),
    .test_enable(scan_en),
    .gclk       (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (macro_rdata)
  );

  // Output register, loaded in the cycle after a read
  always_ff @(posedge clk) begin
    read_issued <= macro_ce & ~macro_we;
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (read_issued),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

  // BIST compare
  // The expected value travels with the read, and bist_mismatch is high
  // exactly four cycles after the read was given on the BIST port. The word is
  // reduced to any one and any zero, so the expected bit picks a result rather
  // than fanning out to every bit.
  always_ff @(posedge clk) begin
    check_issued <= bist_active & bist_re_q;
    expect_issued <= bist_value_q;
    check_ready <= check_issued;
    expect_ready <= expect_issued;
    mismatch_q <= check_ready && (expect_ready ? !(&rdata_q) : (|rdata_q));
  end

  assign bist_mismatch = mismatch_q;

endmodule
