// Reset synchronizer for the rst_n pin, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_synced)
  );

  // In test mode the pin drives the reset directly, so scan controls it
  assign rst = test_mode ? ~rst_n : ~rst_n_synced;

endmodule
