`timescale 1ns / 1ps

// Unit testbench of mbist_top: the status register's release after trst_n
module mbist_top_tb;
  import scatter_pkg::*;

  localparam int  STATUS_W = SLICES * (SLICE_MACROS + 1);
  localparam real CLK_HALF_NS = 0.32;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int  FIRST_SHOWN_EDGE = 3;
  localparam int  EDGES_AFTER_RELEASE = 6;
  localparam int  RELEASES = 4;

  logic                           clk = 1'b0;
  logic                           rst = 1'b1;
  logic                           tck = 1'b0;
  logic                           trst_n = 1'b0;
  logic [SLICES-1:0]              bist_done = '1;
  logic [SLICES*SLICE_MACROS-1:0] bist_fail = '0;
  logic [STATUS_W-1:0]            mbist_status;
  logic [STATUS_W-1:0]            expected;
  int                             edges_after_release = 0;
  int                             releases_checked = 0;
  int                             errors = 0;

  // Clocks
  // tck starts off the clk edge grid, since the two clocks are unrelated.
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.217;
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  mbist_top dut (
    .clk         (clk),
    .rst         (rst),
    .tck         (tck),
    .trst_n      (trst_n),
    .mbist_run   (1'b0),
    .bist_start  (),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .mbist_status(mbist_status)
  );

  task automatic check(string where, logic [STATUS_W-1:0] want);
    if (mbist_status !== want) begin
      errors++;
      $error("%s at %0.3f ns: mbist_status %h, expected %h", where, $realtime, mbist_status, want);
    end
  endtask

  // Status at every rising tck edge
  // trst_n is taken as the edge sees it, and the register is read 1 ns later.
  always @(posedge tck) begin
    if (!trst_n) begin
      edges_after_release = 0;
    end else if (edges_after_release <= EDGES_AFTER_RELEASE) begin
      edges_after_release++;
    end
    #1;
    if (edges_after_release == 0) begin
      check("trst_n low", '0);
    end else if (edges_after_release < FIRST_SHOWN_EDGE) begin
      check($sformatf("edge %0d after release", edges_after_release), '0);
    end else begin
      check($sformatf("edge %0d after release", edges_after_release), expected);
    end
    if (edges_after_release == FIRST_SHOWN_EDGE) begin
      releases_checked++;
    end
  end

  // Clear without a tck edge
  always @(negedge trst_n) begin
    #0.001;
    check("1 ps after trst_n fell", '0);
  end

  task automatic release_after_edge(real delay_ns);
    @(posedge tck);
    #(delay_ns);
    trst_n = 1'b1;
    repeat (EDGES_AFTER_RELEASE) @(posedge tck);
    #3;
  endtask

  task automatic pulse(real delay_ns);
    trst_n = 1'b0;
    @(posedge tck);
    release_after_edge(delay_ns);
  endtask

  // Finished run with failing macros
  initial begin
    bist_fail[0 * SLICE_MACROS + 5] = 1'b1;
    bist_fail[3 * SLICE_MACROS + 2] = 1'b1;
    bist_fail[5 * SLICE_MACROS + 6] = 1'b1;
    expected = {bist_fail, bist_done};
    repeat (8) @(posedge clk);
    rst = 1'b0;
  end

  // Releases
  initial begin
    repeat (4) @(posedge tck);
    release_after_edge(TCK_PERIOD_NS / 2);

    pulse(TCK_PERIOD_NS - 0.005);
    pulse(0.005);
    pulse(TCK_PERIOD_NS / 2);

    if (releases_checked != RELEASES) begin
      errors++;
      $error("%0d releases checked, expected %0d", releases_checked, RELEASES);
    end
    if (errors != 0) begin
      $fatal(1, "mbist_top_tb: FAIL, %0d errors", errors);
    end
    $display("mbist_top_tb: PASS, %0d releases", releases_checked);
    $finish;
  end

  initial begin
    #2000;
    $fatal(1, "mbist_top_tb: FAIL, watchdog at %0.0f ns", $realtime);
  end

endmodule
