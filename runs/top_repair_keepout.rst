Top: repair kept out of the column channels
===========================================

With the registers at the slice pins (``top_pin_registers.rst``) the top's
trial route still overflowed by 4,835 tracks on the tree of 65a83ee, along
the column channels beside the north row. The column channels held about
2,700 repair buffers: 728 on the relays' request data, 630 on the column
response registers, 543 on ``scan_en`` and 364 on the FIFO outputs. Each of these nets crosses a
slice on M7, and its buffer could only be legalized into the channel beside
the slice, since the slice has no rows. The wire then had to reach the buffer
sideways, through the slice's edge gcells, where the top has no horizontal
layer. Most of the overflow sat within 10 um of those edges.

Two changes went in, each run on the tree of 65a83ee:

- The host port's six handshake pins stand in the middle 20 um of the north
  edge. ``host_wr_ready`` reaches the 40 copies of the line buffer's head
  select, which spread along the whole band, and ``place_pins`` had put it
  403 um from the far ones.
- The column channels are blocked while the design is repaired, and free
  again before the placed database is written. Repair buffers of the crossing
  wires then stand in the bands and the middle channel, where the wires turn
  anyway, and the clock tree can still use the channels.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - WNS placed (ps)
     - TNS placed (ns)
     - WNS routed globally (ps)
     - TNS routed globally (ns)
   * - registers at the slice pins
     - 4,835
     - -158.8
     - -7.68
     - -245
     - -98.6
   * - handshake pins at the middle
     - 5,157
     - -97.7
     - -7.18
     - -234
     - -72.3
   * - repair out of the column channels
     - 0
     - -129.2
     - -12.5
     - -206
     - -47.8

::

   M6             1272612        581680           45.71%             0 /  0 /  0
   M7             4465351        533522           11.95%             0 /  0 /  0
   Total         13961119       3744069           26.82%             0 /  0 /  0

The column channels now hold 71 um2 of cells each. M7 over a slice is 1 to
15% used, and at the north band's column boundaries M4 carries 702 of 1,035
tracks (68%). We also tried leaving the stretch beside each row's west pins
open, so that the scan and BIST wires could keep their last buffer near the
slice: that gave 627 tracks of overflow, -149.5 ps placed and -366 ps on the
global routes, and was not kept.

The last row is ``make place-top`` (4 minutes 21 seconds, the slice's rebuild
up to its routed views included) and ``make groute-trial`` (25 seconds) in a
clean checkout of 6f90fb4. Its worst placed paths, by cause:

.. list-table::
   :header-rows: 1

   * - cause
     - worst (ps)
     - paths
   * - constraints: scan ports timed at the 640 ps clock
     - -129
     - ``scan_in`` to the scan inputs of slices 2 and 5, 370 um from the
       west edge with 256 ps of input delay, now without a buffer in the
       channel next to the pin; top chains whose first flop stands 600 to
       875 um from its port (-101)
   * - RTL: the port hold
     - -123
     - ``u_reset_sync.u_sync.second_stage`` to ``host_rd_valid``,
       ``host_wr_valid`` and ``host_rsp_ready``, 286 um, with 205 ps left
       after the output budget
   * - the slice: BIST flags leave late
     - -123
     - ``u_slice2`` raises ``bist_fail`` 375 ps after the clock, against
       the 320 ps of its port budget, 407 um from ``mbist_top``
   * - pins: host write data
     - -113
     - a ``host_wr_data`` register 359 um from its pin
   * - RTL: lock check and the host write handshake
     - -107
     - ``read_flight_addr`` to ``read_checked_hit`` (9 gates, 351 ps of
       logic), and ``host_wr_ready`` to ``buffer_head_select`` (-95)

::

   u_slice2/scan_in[0] (scatter_slice)   489.73  618.95 -129.22 (VIOLATED)
   host_rd_valid (output)                205.00  328.00 -123.00 (VIOLATED)
   u_host_merge.read_checked_hit$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  565.73  771.26 -205.53 (VIOLATED)

The keep-out costs the paths that end at the slices' west pins, which lie in
the channels, and it is why the placed WNS is 31 ps worse than in the row
before. On the global routes, which carry the wires' real layers and detours,
the design is better by 28 ps and 24.5 ns. The same placement, without
changes, moves the lock check paths by up to 120 ps from run to run.

Not checked
-----------

The floorplan check fails on the south band's width only. Hold (-7.4 ps with
ideal clocks), the clock tree and detailed routing were not run at the top.
