Receive unpack-and-scatter engine: interface
============================================

This is what the engine's neighbours see: the ports of ``scatter_engine`` and
of its hardened partition ``scatter_slice``, the status that they can read,
and the outcome wherever two requests meet on one address or resource. The
formats of messages and table entries are in the specification.

Every stream is valid/ready: a word moves in each cycle in which both are
high, and a source holds its word and ``valid`` until it moves. All ``clk``
ports are synchronous to the rising edge of ``clk``.

Engine ports
------------

.. list-table:: ``scatter_engine``
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.5625 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asserted asynchronously, at least 4 cycles
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - south
     - ingress handshake
   * - ``in_data``
     - in
     - 512
     - south
     - beat, byte ``i`` at bits ``8i+7:8i``
   * - ``in_last``
     - in
     - 1
     - south
     - last beat of a message
   * - ``in_empty``
     - in
     - 6
     - south
     - unused bytes at the top of the last beat
   * - ``in_flush_done``
     - out
     - 1
     - south
     - one-cycle pulse when a flush has completed
   * - ``host_wr_valid``, ``host_wr_ready``
     - out, in
     - 1
     - north
     - host write handshake
   * - ``host_wr_addr``
     - out
     - 58
     - north
     - line address (byte address bits 63:6)
   * - ``host_wr_data``
     - out
     - 512
     - north
     - line, byte ``i`` at bits ``8i+7:8i``
   * - ``host_wr_be``
     - out
     - 64
     - north
     - byte enables, constant high
   * - ``host_rd_valid``, ``host_rd_ready``
     - out, in
     - 1
     - north
     - host read request handshake
   * - ``host_rd_addr``
     - out
     - 58
     - north
     - line address
   * - ``host_rd_tag``
     - out
     - 5
     - north
     - tag, ``slice * 4 + buffer``
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - in, out
     - 1
     - north
     - read response handshake
   * - ``host_rsp_data``
     - in
     - 512
     - north
     - line read
   * - ``host_rsp_tag``
     - in
     - 5
     - north
     - tag of the read
   * - ``host_rsp_stray``
     - out
     - 1
     - north
     - sticky: a response arrived whose tag had no read outstanding
   * - ``tck``, ``trst_n``
     - in
     - 1
     - west
     - JTAG clock (50 MHz) and reset
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - 1
     - west
     - JTAG
   * - ``scan_in``, ``scan_out``
     - in, out
     - 108
     - west
     - scan chains, slice ``s`` at bits ``12s+11:12s``, the top's at 107:72
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - west
     - test mode: bypasses the reset synchronizers

Slice ports
-----------

.. list-table:: ``scatter_slice``
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - west
     - clock, and the engine's ``rst_n`` pin, synchronized in the slice
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - south
     - chunk handshake; ``in_ready`` is a register output
   * - ``in_data``
     - in
     - 128
     - south
     - 16-byte chunk
   * - ``in_last``, ``in_empty``
     - in
     - 1, 4
     - south
     - last chunk of a message and its unused bytes
   * - ``req_valid``
     - out
     - 1
     - north
     - a request beat; the top always takes it (credits)
   * - ``req_merge``
     - out
     - 1
     - north
     - 0: ordered stream, 1: merge stream
   * - ``req_read``
     - out
     - 1
     - north
     - eviction read (ordered stream, one beat, no data)
   * - ``req_high``
     - out
     - 1
     - north
     - high half of a line write (the low half comes first)
   * - ``req_addr``
     - out
     - 58
     - north
     - line address
   * - ``req_tag``
     - out
     - 2
     - north
     - merge buffer, for reads and merged writes
   * - ``req_data``
     - out
     - 256
     - north
     - half-line of a write
   * - ``req_credit``
     - in
     - 2
     - north
     - one-cycle pulses, bit 0 for the ordered and bit 1 for the merge
       stream, each returning one beat; a slice starts with 4 each
   * - ``req_flush_done``
     - out
     - 1
     - north
     - one-cycle pulse: the slice has sent every request of a flush
   * - ``rsp_valid``
     - in
     - 1
     - north
     - response beat; the slice takes one in every cycle
   * - ``rsp_tag``
     - in
     - 2
     - north
     - merge buffer
   * - ``rsp_high``
     - in
     - 1
     - north
     - high half (the low half comes in the cycle before)
   * - ``rsp_data``
     - in
     - 256
     - north
     - half-line read
   * - ``bist_start``
     - in
     - 1
     - west
     - one-cycle pulse starting a BIST run
   * - ``bist_done``
     - out
     - 1
     - west
     - run finished, held
   * - ``bist_fail``
     - out
     - 7
     - west
     - fail flag of each macro, stable before ``bist_done`` rises
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - west
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - as at the engine

Status seen at the ports
------------------------

The engine has no register file on its functional ports. What it reports is
the stray response flag and the flush pulse below, and the BIST results
through the TAP (the specification's TAP table).

.. list-table::
   :header-rows: 1

   * - signal
     - set by
     - cleared by
   * - ``host_rsp_stray``
     - a response whose tag is 24 to 31, or has no read outstanding. The flag
       rises in the second cycle after that response's handshake
     - ``rst_n`` only
   * - ``in_flush_done``
     - one cycle, once every write of the messages ahead of a flush has been
       accepted on the host write channel
     - itself, after one cycle
   * - MBIST_STATUS (through the TAP)
     - a slice's done flag and the fail flag of each of its seven macros
     - the next run, ``rst_n`` (the ``clk`` side) and ``trst_n`` (the
       ``tck`` side)

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two messages in flight on different slices write the same byte
     - order free: the final byte is either message's
   * - two messages write different bytes of one line, on different slices
     - both kept. The line's read-merge-writes and full writes are ordered by
       the lock table (the specification's ordering rules), so neither
       write erases the other's bytes
   * - two messages separated by a completed flush (``in_flush_done`` seen
       between them) write the same byte
     - the later message wins
   * - two fields of one message write the same byte
     - the later field in record and field order wins
   * - a descriptor write and a data message
     - in ingress order: every slice applies the descriptor write between the
       same two data messages, and a data message uses the table as all
       descriptor writes ahead of it left it
   * - a flush and data messages
     - the flush writes back every line held from messages ahead of it, and
       the ingress takes no beat from the cycle after the flush's last beat
       through the cycle of ``in_flush_done``
   * - two lines of one slice that map to one slot (line address bits 5 to 0)
     - the later line evicts the earlier partial one through a merge buffer;
       no data is lost, and a full line never evicts
   * - a read response and ``rst_n``
     - a response presented while the engine is in reset is not taken
       (``host_rsp_ready`` is low). One held through the reset and presented
       afterwards finds no read outstanding, is dropped and sets
       ``host_rsp_stray``
   * - a read and a write of one line on the host port
     - never valid together. The host must order requests to one line by the
       cycle in which it accepts them
   * - the adapter's two engines and one line
     - not handled by the engines: a line belongs to one engine until that
       engine's flush of it has completed, so host buffers must be allocated
       or messages steered so that two engines never hold parts of one line
       at once. Each engine's lock table sees only its own slices

Clock and reset timing
----------------------

``rst_n`` is asserted asynchronously and must be held for at least 4 ``clk``
cycles. The ports are closed from the fourth rising ``clk`` edge after the pin
falls (the fifth if the top's synchronizer takes the change a cycle late),
and the first transfer after reset can come in the cycle after ``in_ready``
(or ``host_rsp_ready``) rises. ``trst_n`` resets the TAP asynchronously and
must be held for one ``tck`` period, with ``tms`` high while it rises. Each reset's effect on the other clock's
logic is in the specification.
