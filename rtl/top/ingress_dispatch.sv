// Ingress register, message dispatch to the slices and flush completion
// Beats are registered at the port and peeked on the first beat of each
// message: a data message goes whole to the next slice in round-robin order
// whose FIFO is empty, descriptor writes and flushes go to all six FIFOs at
// once, and anything else is dropped. After a flush the ingress stays closed
// until the host merge reports it complete.
module ingress_dispatch
  import scatter_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // Ingress stream
  input  logic                                 in_valid,
  output logic                                 in_ready,
  input  logic [IN_W-1:0]                      in_data,
  input  logic                                 in_last,
  input  logic [IN_EMPTY_W-1:0]                in_empty,
  output logic                                 in_flush_done,

  // Slice inputs
  output logic [SLICES-1:0]                    slice_valid,
  input  logic [SLICES-1:0]                    slice_ready,
  output logic [SLICES-1:0][SLICE_IN_W-1:0]    slice_data,
  output logic [SLICES-1:0]                    slice_last,
  output logic [SLICES-1:0][SLICE_EMPTY_W-1:0] slice_empty,

  // From the host merge, once every write of a flush has been accepted
  input  logic                                 flush_complete
);

  // Reset, registered on entry
  // Each unit takes the top's reset through a register of its own, which
  // splits the reset net, so the unit enters and leaves reset a cycle after
  // the ports close and reopen.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // A message must hold its 16-byte header, so a single beat with more than
  // 48 empty bytes is dropped.
  localparam logic [IN_EMPTY_W-1:0] SHORT_EMPTY = IN_EMPTY_W'(IN_W / 8 - 16);

  // Beats a slice FIFO holds
  localparam int FIFO_DEPTH = 4;

  logic                     accept;
  logic                     in_first;
  logic                     in_flush_message;
  logic                     beat_is_flush;
  logic                     flush_hold;
  logic                     flush_hold_next;

  logic                     head_valid;
  logic [IN_W-1:0]          head_data;
  logic                     head_last;
  logic [IN_EMPTY_W-1:0]    head_empty;
  logic                     head_first;
  logic                     skid_valid;
  logic [IN_W-1:0]          skid_data;
  logic                     skid_last;
  logic [IN_EMPTY_W-1:0]    skid_empty;
  logic                     skid_first;
  logic                     in_short;
  logic                     in_data_message;
  logic                     in_broadcast;
  logic                     skid_data_message;
  logic                     skid_broadcast;
  logic                     head_free;
  logic                     head_clk;
  logic                     skid_clk;
  logic                     head_valid_next;
  logic                     skid_valid_next;

  logic                     head_data_message;
  logic                     head_broadcast;
  logic [SLICES-1:0]        fifo_empty;
  logic [SLICES-1:0][2:0]   fifo_level;
  logic [SLICES-1:0]        fifo_room;
  logic [SLICES-1:0]        push;
  logic [SLICES-1:0]        level_ok;
  logic                     broadcast_room;
  logic                     message_broadcast;
  logic                     own_room;
  logic [SLICES-1:0]        later_mask;
  logic [SLICES-1:0]        sure_free;
  logic [SLICES-1:0]        chosen;
  logic [SLICES-1:0]        chosen_mask;
  logic                     chosen_dispatched;
  logic                     slice_found;
  logic [SLICES-1:0]        message_target;
  logic [SLICES-1:0]        target;
  logic                     dispatch;

  logic                     flush_complete_q;
  logic                     flush_early;

  // Ingress side
  assign accept = in_valid && in_ready;
  assign beat_is_flush = in_first
                       ? in_data[7:0] == OP_FLUSH && !in_short
                       : in_flush_message;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_first <= 1'b1;
      in_flush_message <= 1'b0;
    end else if (accept) begin
      in_first <= in_last;
      in_flush_message <= beat_is_flush;
    end
  end

  // The ingress closes from the cycle after the flush's last beat and opens
  // in the cycle after in_flush_done.
  assign flush_hold_next = (flush_hold && !in_flush_done) || (accept && in_last && beat_is_flush);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush_hold <= 1'b0;
    end else begin
      flush_hold <= flush_hold_next;
    end
  end

  // Opcode peek, on the way into the input register
  // Decoding the port's beat keeps the opcode compare off the dispatch path.
  assign in_short = in_last && in_empty > SHORT_EMPTY;
  assign in_data_message = in_data[7:0] == OP_DATA && !in_short;
  assign in_broadcast = (in_data[7:0] == OP_DESC || in_data[7:0] == OP_FLUSH) && !in_short;

  // Input register and skid
  assign head_free = !head_valid || dispatch;
  assign head_valid_next = head_free ? skid_valid || accept : 1'b1;
  assign skid_valid_next = !head_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !flush_hold_next && !skid_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_free && (skid_valid || accept)),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
      head_empty <= skid_empty;
      head_first <= skid_first;
      head_data_message <= skid_data_message;
      head_broadcast <= skid_broadcast;
    end else begin
      head_data <= in_data;
      head_last <= in_last;
      head_empty <= in_empty;
      head_first <= in_first;
      head_data_message <= in_data_message;
      head_broadcast <= in_broadcast;
    end
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!head_free && accept),
    .test_enable(scan_en),
    .gclk       (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_last <= in_last;
    skid_empty <= in_empty;
    skid_first <= in_first;
    skid_data_message <= in_data_message;
    skid_broadcast <= in_broadcast;
  end

  // Round robin over empty FIFOs, starting after the last slice chosen
  // The choice is registered a cycle ahead from the FIFOs that are sure to
  // be empty then: empty now and not a target of the head now. A FIFO that
  // empties is therefore chosen from the cycle after it is seen empty. Both
  // possible next masks are tried, and the dispatch only picks the result.
  function automatic logic [SLICES-1:0] first_free(logic [SLICES-1:0] free, logic [SLICES-1:0] later);
    logic [SLICES-1:0] first;
    logic [SLICES-1:0] first_later;
    first = '0;
    first_later = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (free[s]) begin
        first = SLICES'(1) << s;
      end
      if (free[s] && later[s]) begin
        first_later = SLICES'(1) << s;
      end
    end
    return first_later != '0 ? first_later : first;
  endfunction

  assign sure_free = fifo_empty & ~target;
  assign chosen_mask = ~(chosen | (chosen - SLICES'(1)));
  assign chosen_dispatched = head_valid && head_first && head_data_message && slice_found;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      chosen <= '0;
    end else if (chosen_dispatched) begin
      chosen <= first_free(sure_free, chosen_mask);
    end else begin
      chosen <= first_free(sure_free, later_mask);
    end
  end

  assign slice_found = chosen != '0;

  // Slice choice
  always_comb begin
    target = '0;
    dispatch = 1'b0;
    if (head_valid) begin
      if (!head_first) begin
        target = message_target;
        dispatch = message_broadcast ? broadcast_room : (message_target & ~fifo_room) == '0;
      end else if (head_data_message) begin
        target = chosen;
        dispatch = slice_found;
      end else if (head_broadcast) begin
        target = '1;
        dispatch = broadcast_room;
      end else begin
        dispatch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      message_target <= '0;
      message_broadcast <= 1'b0;
    end else if (dispatch && head_first) begin
      message_target <= target;
      message_broadcast <= head_broadcast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      later_mask <= '0;
    end else if (chosen_dispatched) begin
      later_mask <= chosen_mask;
    end
  end

  // Slice FIFOs
  // A data message's later beats are pushed on their own FIFO's room alone,
  // so one FIFO's pop never reaches another FIFO's write enables.
  assign own_room = head_valid && !head_first && !message_broadcast;

  assign push = target & (own_room ? fifo_room : {SLICES{dispatch}});

  for (genvar s = 0; s < SLICES; s++) begin : gen_fifo
    dispatch_slice_fifo u_fifo (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (push[s]),
      .push_data (head_data),
      .push_last (head_last),
      .push_empty(head_empty),
      .empty     (fifo_empty[s]),
      .level     (fifo_level[s]),
      .room      (fifo_room[s]),
      .out_valid (slice_valid[s]),
      .out_ready (slice_ready[s]),
      .out_data  (slice_data[s]),
      .out_last  (slice_last[s]),
      .out_empty (slice_empty[s])
    );
  end

  // Room for a broadcast beat
  // Every FIFO takes a broadcast beat in the same cycle, and three of them
  // stand in the middle channel, so the check is registered a cycle ahead
  // from each FIFO's level, counting a push wherever the head has a target
  // and no pop.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      level_ok[s] = fifo_level[s] + 3'(target[s]) < 3'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      broadcast_room <= 1'b0;
    end else begin
      broadcast_room <= level_ok == '1;
    end
  end

  // Flush completion
  // The pulse comes from the north band and is registered halfway, in the
  // middle channel, before it reaches the port register here.
  // The slices start a flush on its first beat, so with little to write back
  // the pulse can come while the flush's later beats are still taken. It is
  // kept until the last beat, since only one flush is ever outstanding.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush_complete_q <= 1'b0;
      flush_early <= 1'b0;
      in_flush_done <= 1'b0;
    end else begin
      flush_complete_q <= flush_complete;
      flush_early <= !flush_hold && (flush_early || flush_complete_q);
      in_flush_done <= flush_hold && (flush_complete_q || flush_early);
    end
  end

endmodule
