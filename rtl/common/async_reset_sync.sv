// Reset synchronizer that asserts asynchronously and releases on the clock
module async_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_synced
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_synced = second_stage;

endmodule
