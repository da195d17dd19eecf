Top: mbist_top in the middle channel, pins four tracks apart
=============================================================

Once the trial route was free of overflow (``top_repair_keepout.rst``), the
two worst placed paths that the floorplan could still answer for were a BIST
fail flag and a host write data output, both on the tree of 65a83ee.

- ``mbist_top`` must take every slice's fail flags within one ``clk``
  period. From the west strip the flags of slice 5 crossed 446 um and missed
  by 130 ps. The unit gathers from all six slices and talks to the TAP at
  50 MHz, so we fenced it in the middle channel over the middle column, where
  the farthest slice pin is about 270 um away. The TAP stays in the west
  strip, by its pins.
- The 1,215 north pins, eight M5 tracks (0.384 um) apart, filled 88% of the
  edge, and ``place_pins`` left one ``host_wr_data`` pin 359 um from its
  register. At four tracks (0.192 um) every pin finds a slot near its
  register, and the write data outputs left the list of failing paths.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - WNS placed (ps)
     - TNS placed (ns)
     - WNS routed globally (ps)
     - TNS routed globally (ns)
   * - repair out of the column channels
     - 0
     - -129.2
     - -12.5
     - -206
     - -47.8
   * - pins four tracks apart
     - 0
     - -130.2
     - -6.09
     - -198
     - -44.2
   * - and ``mbist_top`` in the middle channel
     - 0
     - -72.8
     - -3.20
     - -107
     - -53.6

``make place-top`` (7 minutes, the slice's rebuild up to its routed views
included) and ``make groute-trial`` (27 seconds) in a clean checkout of
90d1f19, whose slice has changed again (the die is 532.656 um by 414.72 um,
1.28 to 1), gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS placed
     - -108.4 ps
   * - TNS placed
     - -4.49 ns
   * - hold, ideal clocks
     - -7.45 ps
   * - trial route overflow
     - 0
   * - WNS and TNS on the global routes
     - -141 ps, -33.7 ns
   * - M7 over a slice
     - 1.0 to 12.7%
   * - M4 at the north band's column boundaries
     - 693 of 1,035 tracks (67%)

::

   Total         13955497       3578188           25.64%             0 /  0 /  0
   u_slice5/scan_in[7] (scatter_slice)   447.52  541.46  -93.94 (VIOLATED)

The worst placed paths of that run, by cause:

.. list-table::
   :header-rows: 1

   * - cause
     - worst (ps)
     - paths
   * - constraints: scan ports timed at the 640 ps clock
     - -108
     - ``scan_in`` to the scan inputs of slices 5 and 2, 366 um from the
       west edge with 256 ps of input delay; top chains whose first flop
       stands 610 to 880 um from its port (-70)
   * - RTL: the host write handshake
     - -54
     - ``host_wr_ready`` (416 ps of input delay) to the 30 copies of
       ``buffer_head_select``, 191 um
   * - RTL: the port hold
     - -53
     - ``u_reset_sync.u_sync.second_stage`` to ``host_rd_valid``,
       ``host_wr_valid``, ``host_rsp_ready`` (284 um) and to ``in_ready``
       and ``in_flush_done`` (-34)
   * - RTL: lock check
     - -36
     - ``read_lock_addr`` to ``read_checked_hit`` (8 gates, 382 ps of
       logic), ``write_checked_hit`` (11 gates, 444 ps)
   * - the slice: BIST flags leave late
     - -27
     - ``u_slice2`` raises ``bist_fail`` 415 ps after the clock, against
       the 320 ps of its port budget
   * - wire: a north slice's feed crosses the south slice
     - -21
     - the FIFO output register to ``u_slice5/in_data``, 178 um

Without the scan ports, which sign-off times at the shift clock, the worst
path is -54 ps and in the RTL. The only one that the floorplan owns is the
north row's feed, which an RTL relay stage in the middle channel would also
bring back inside the slice's port budget.

Not checked
-----------

The floorplan check fails on the south band's width only. Hold, the clock
tree and detailed routing were not run at the top.
