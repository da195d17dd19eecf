// Reset synchronizer for the rst_n pin, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic port_hold
);

  logic rst_n_synced;
  logic rst_late;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_synced)
  );

  // Logic reset, one cycle behind the synchronizer
  always_ff @(posedge clk) begin
    rst_late <= ~rst_n_synced;
  end

  // In test mode the pin drives the reset directly, so scan controls it
  assign rst = test_mode ? ~rst_n : rst_late;

  // The port handshakes are registers that still show their last value in the
  // first cycle of reset. They are closed one cycle before the logic enters
  // reset and reopen with it, so no transfer is taken or offered in reset.
  assign port_hold = ~test_mode & (~rst_n_synced | rst_late);

endmodule
