// Crossings between the TAP and the six slices' BIST controllers.
// The run request from tck is synchronized into clk, and its rising edge
// becomes one bist_start pulse for all slices. Each slice's done flag is
// synchronized into tck, and its fail flags, which stand still before done
// rises, are sampled only once the synchronized done is seen. trst_n clears the
// status register at once and releases it through a synchronizer on tck.
module mbist_top
  import scatter_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               tck,
  input  logic                               trst_n,
  input  logic                               mbist_run,
  output logic                               bist_start,
  input  logic [SLICES-1:0]                  bist_done,
  input  logic [SLICES*SLICE_MACROS-1:0]     bist_fail,
  output logic [SLICES*(SLICE_MACROS+1)-1:0] mbist_status
);

  logic                           run_synced;
  logic                           run_seen_q;
  logic                           start_q;
  logic [SLICES-1:0]              done_synced;
  logic [SLICES-1:0]              done_q;
  logic [SLICES*SLICE_MACROS-1:0] fail_q;
  logic                           status_rst_n;

  // Run request into clk
  sync_2ff #(.WIDTH(1)) u_run_sync (
    .clk(clk),
    .d  (mbist_run),
    .q  (run_synced)
  );

  // The edge register resets to 1, so a clk reset alone starts no run
  // while the request is still high.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_seen_q <= 1'b1;
      start_q <= 1'b0;
    end else begin
      run_seen_q <= run_synced;
      start_q <= run_synced & ~run_seen_q;
    end
  end

  assign bist_start = start_q;

  // Done flags into tck
  sync_2ff #(.WIDTH(SLICES)) u_done_sync (
    .clk(tck),
    .d  (bist_done),
    .q  (done_synced)
  );

  // Release of trst_n
  async_reset_sync u_trst_sync (
    .clk         (tck),
    .rst_n       (trst_n),
    .rst_n_synced(status_rst_n)
  );

  // Fail flags, qualified by done
  // bist_fail is sampled only in the tck cycle in which the synchronized
  // done rises. By then the flags have been still for over a tck period.
  // The done and fail registers must leave reset on the same edge, so their
  // clear is released on tck, where its removal is timed.
  always_ff @(posedge tck or negedge status_rst_n) begin
    if (!status_rst_n) begin
      done_q <= '0;
      fail_q <= '0;
    end else begin
      done_q <= done_synced;
      for (int s = 0; s < SLICES; s++) begin
        if (!done_synced[s]) begin
          fail_q[s*SLICE_MACROS +: SLICE_MACROS] <= '0;
        end else if (!done_q[s]) begin
          fail_q[s*SLICE_MACROS +: SLICE_MACROS] <= bist_fail[s*SLICE_MACROS +: SLICE_MACROS];
        end
      end
    end
  end

  assign mbist_status = {fail_q, done_q};

endmodule
