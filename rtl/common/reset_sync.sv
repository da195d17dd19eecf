// Reset synchronizer for the rst_n pin, bypassed in test mode
module reset_sync #(
  parameter int HOLD_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  output logic                   rst,
  output logic                   rst_early,
  output logic [HOLD_COPIES-1:0] port_hold
);

  logic                   rst_n_synced;
  logic                   rst_late;
  logic                   rst_later;
  logic [HOLD_COPIES-1:0] hold_q;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_synced)
  );

  // Logic reset, two cycles behind the synchronizer
  always_ff @(posedge clk) begin
    rst_late <= ~rst_n_synced;
    rst_later <= rst_late;
  end

  // In test mode the pin drives the reset directly, so scan controls it
  assign rst = test_mode ? ~rst_n : rst_later;

  // The stage ahead of rst, for copies of rst_later next to far loads
  assign rst_early = rst_late;

  // The port handshakes are registers that still show their last value in the
  // first cycle of reset. They are closed one cycle before the logic enters
  // reset and reopen with it, so no transfer is taken or offered in reset.
  // The hold is a register of its own, one copy for each edge whose ports it
  // closes, so that it reaches the ports early in the cycle.
  always_ff @(posedge clk) begin
    hold_q <= {HOLD_COPIES{~rst_n_synced | rst_late}};
  end

  assign port_hold = {HOLD_COPIES{~test_mode}} & hold_q;

endmodule
