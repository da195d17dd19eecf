// Staging ring of 16-byte entries
// Entries are counted by an 8-bit sequence number whose low seven bits address
// the macro. The ingress writes at the head, the sequencer's fetch pointer is the
// tail, and the read port serves table words ahead of window fetches.
module staging_buffer
  import scatter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    bist_active,

  // Chunks from the ingress
  input  logic                    stage_write,
  input  logic [SLICE_IN_W-1:0]   stage_wdata,
  output logic [7:0]              stage_written,
  output logic                    stage_room,
  input  logic [7:0]              stage_tail,

  // Window fetch
  input  logic                    fetch_valid,
  input  logic [STAGE_ADDR_W-1:0] fetch_entry,
  output logic                    fetch_grant,

  // Table words
  input  logic                    word_read,
  input  logic [STAGE_ADDR_W-1:0] word_entry,

  // Read data, two cycles after the read
  output logic [SLICE_IN_W-1:0]   read_data,
  output logic                    window_load,
  output logic [1:0]              window_slot,
  output logic                    word_valid,

  // Staging macros
  output logic                    stg_we,
  output logic [STAGE_ADDR_W-1:0] stg_waddr,
  output logic [SLICE_IN_W-1:0]   stg_wdata,
  output logic                    stg_re,
  output logic [STAGE_ADDR_W-1:0] stg_raddr,
  input  logic [SLICE_IN_W-1:0]   stg_rdata
);

  logic [7:0]              used;
  logic [2:0]              fetch_pipe;
  logic [2:0]              word_pipe;
  logic [1:0]              slot_pipe [3];

  // Write side
  assign stg_we = stage_write & ~bist_active;
  assign stg_waddr = stage_written[STAGE_ADDR_W-1:0];
  assign stg_wdata = stage_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_written <= 8'd0;
    end else if (stg_we) begin
      stage_written <= stage_written + 8'd1;
    end
  end

  // Three chunks can be past the ready check when it is made, so the ring
  // reports room only while four entries are free.
  assign used = stage_written - stage_tail;
  assign stage_room = (used <= 8'(STAGE_DEPTH - 4));

  // Read side
  // The read is granted here and reaches the macro from a register a cycle
  // later, since the macro wants its enable early and the fetch decision is deep.
  assign fetch_grant = fetch_valid & ~word_read & ~bist_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_re <= 1'b0;
    end else begin
      stg_re <= (word_read | fetch_grant) & ~bist_active;
    end
  end

  always_ff @(posedge clk) begin
    stg_raddr <= word_read ? word_entry : fetch_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pipe <= '0;
      word_pipe <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch_grant};
      word_pipe <= {word_pipe[1:0], word_read & ~bist_active};
    end
  end

  always_ff @(posedge clk) begin
    slot_pipe[0] <= fetch_entry[1:0];
    slot_pipe[1] <= slot_pipe[0];
    slot_pipe[2] <= slot_pipe[1];
  end

  assign read_data = stg_rdata;
  assign window_load = fetch_pipe[2];
  assign window_slot = slot_pipe[2];
  assign word_valid = word_pipe[2];

endmodule
