Top: queues over their columns, registers at the slice pins
===========================================================

After the south band (see ``top_south_band.rst``) the top's trial route still
overflowed by 29,274 tracks, inside the north row's outlines and on M6. Two
placements caused most of it, both read from the placed DEF:

- The host merge's request queues of each slice were spread over the whole
  north band (slice 0's, which sits at x = 12 to 175 um, had its mean at
  x = 222 um), so the south row's relay outputs and the responses turned
  sideways over the slices to reach them.
- The relay registers were pulled toward those queues and away from their
  slice pins, so the 256-bit request and response buses ran along the 10.8 um
  middle channel (slice ``req_data`` alone took 45,000 um of its horizontal
  wire).

Fixes
-----

The north band is now sized bottom up: a 4.32 um strip for the north row's
relays, then each column's request queues and column stage (2,864 um2 a
column at 60% over the column's 175 um, 28.35 um), then the rest of the host
merge (4,649 um2 over the core width, 14.75 um). That is 49.68 um against 24.9
um for the 632 wires along it, so the cells set it again. Each column's copy
of the response register is fenced with its queues. These registers form one
flattened array, so a fence prefix may now end in a bit range
(``u_host_merge.column_rsp_data[256:511]`` for column 1).

Every relay register and every FIFO output register stands in its fence's
rows nearest the slice pin that it serves, at the pin's x and in the pins'
order, before global placement (4,290 registers). The wire to the slice then
runs straight, and its turn toward the queues is taken in the band, where the
tracks are.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - WNS placed (ps)
     - TNS placed (ns)
     - WNS routed globally (ps)
     - TNS routed globally (ns)
   * - south band, fences dropped before repair
     - 29,274
     - -194
     - -8.2
     - -233
     - -71
   * - queues fenced over their columns
     - 61,931
     - -174
     - -6.8
     - -237
     - -43
   * - relays and FIFO outputs at their slice pins
     - 7,573
     - -193
     - -14.0
     - -245
     - -72
   * - each column's response register with its queues
     - 5,780
     - -182
     - -13.1
     - -257
     - -51

The queue fences alone made the overflow worse, since the relays still stood
anywhere in their strips. With the registers at the pins the middle channel's
horizontal overflow fell from 2,326 to 62. The last row is the flow as
committed (412b96e). Its trial route:

::

   M2             1745048        575855           33.00%             1 /  0 / 301
   M4             1990815        950475           47.74%             1 /  0 / 177
   M6             1266336        596117           47.07%             3 /  0 / 4341
   M7             4415873        461506           10.45%             0 /  1 / 310
   Total         13849269       3818534           27.57%             5 /  3 / 5780

At the north band's column boundaries M4, the fullest layer, carries 683 of
1,035 tracks (66%), and M7 over a slice is 0.4 to 12% used.

The flow as committed, on the tree of d445134
---------------------------------------------

``make place-top`` and ``make groute-trial`` in a clean checkout of d445134
rebuilt the slice up to its routed views (now 166.752 um by 166.32 um) and
then the top, in 8 minutes 50 seconds on four threads. The south band stays
25.92 um and the north band 49.68 um, and the die is 536.544 um by 419.04 um
(1.28 to 1).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS placed
     - -75.5 ps
   * - TNS placed
     - -3.15 ns
   * - hold, ideal clocks
     - -7.4 ps
   * - trial route overflow
     - 2,015 (1,387 on M6)
   * - WNS and TNS on the global routes
     - -193 ps, -116 ns

::

   M6             1279857        584557           45.67%             2 /  0 / 1387
   Total         14142648       3816498           26.99%             3 /  3 / 2015
   u_host_merge.read_checked_hit$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  580.80  656.31  -75.51 (VIOLATED)
   host_wr_valid (output)                205.00  272.15  -67.15 (VIOLATED)

The worst placed paths, by cause:

.. list-table::
   :header-rows: 1

   * - cause
     - worst (ps)
     - paths
   * - RTL: lock check
     - -75
     - ``read_lock_addr`` to ``read_checked_hit`` (10 gates, 424 ps of
       logic), ``accepted_tag_q`` to ``write_checked_hit``, the queue heads
       to ``read_cand_addr`` (14 gates)
   * - the slice: BIST flags leave late
     - -71
     - ``u_slice2`` and ``u_slice5`` raise ``bist_fail`` and ``bist_done``
       452 to 472 ps after the clock, against the 320 ps of their port
       budget, and ``mbist_top`` is 400 um away in the west strip
   * - RTL: the port hold shares the reset tree
     - -67
     - ``u_reset_sync.rst_late`` to ``host_wr_valid``, ``host_rd_valid``,
       ``host_rsp_ready``, ``in_ready`` and ``in_flush_done``, through the
       buffers of the synchronous reset
   * - constraints: scan ports timed at the 640 ps clock
     - -61
     - ``scan_in`` to the scan inputs of slices 2 and 5, 370 um from the
       west edge with 256 ps of input delay; top chains whose first flop
       stands 500 to 780 um from its port (-53)
   * - pins: host write data
     - -58
     - a ``host_wr_data`` register 267 um from its pin
   * - wire: a north slice's feed crosses the south slice
     - -10
     - the FIFO output register to ``u_slice4/in_data``, 180 um, buffered
       in a column channel

Only the last two are the floorplan's own. The north row's feed also breaks
the slice's port budgets, which assume a register next to the slice: its
ready path (``u_slice3/in_ready`` to the FIFO's ``skid_valid``) meets by
26 ps here, but takes 289 ps of the top's 120.

The remaining overflow lies where column channel 0 meets the north row. The
setup repair buffers the south row's streams into the queues and the
responses back to the relays, and legalizes those buffers into the nearest
rows, which for a crossing over slice 3 or 4 are in the column channel (303
buffers of the response registers and 276 of the relays' request data there).
The wires then turn sideways at the slices' edges, where the top has no
horizontal layer. Two attempts on the earlier tree did not remove it. Moving
the electrical repair's buffers off the slices to the nearest band row cut
the overflow from 5,780 to 5,409 but cost 74 ps at global route, and a setup
repair without buffering left 18,514. Neither was kept. The same buffers and
detours make the global routes' slack worse than the placement's: the worst
path there is a south relay into the queues of slice 1 (-193 ps).

Placing the pins once more after the timing-driven placement took the host
outputs off the list of worst paths, but ended at -79.7 ps and 2,607 tracks,
so it was not kept either.

The lock check paths move by up to 120 ps between placements of one
floorplan: on the earlier tree, with the reset synchronizer in the north
band instead of the middle channel, they reached -169 ps and the TNS -48 ns.

On the tree of 65a83ee
----------------------

The same two targets on 65a83ee, whose top registers the reset in each unit
and steers the line buffer's head from eight one-hot copies, and whose slice
is 165.888 um by 164.16 um: the die is 533.952 um by 414.72 um, placed WNS
-158.8 ps and TNS -7.68 ns, overflow 4,835 (3,947 on M6), and -245 ps and
-98.6 ns on the global routes, in 4 minutes 33 seconds with the slice's
rebuild. The new
worst path is RTL: ``host_wr_ready`` has 416 ps of input delay and reaches the
40 copies of ``buffer_head_select``, which spread along the 512-bit head mux
up to 403 um from the pin.

::

   u_host_merge.buffer_head_select[34]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  591.08  749.89 -158.81 (VIOLATED)
   Total         13961050       3963559           28.39%             4 /  3 / 4835

The overflow left here went once repair was kept out of the column channels
(``top_repair_keepout.rst``).

Not checked
-----------

The floorplan check fails on the south band's width only. Hold, the clock
tree and detailed routing were not run at the top.
