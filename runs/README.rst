Layout runs
===========

Each row is one layout run of a level. WNS and TNS are setup at the slow
corner with 5% OCV and the SDC's uncertainties, after ``repair_design`` and
legal placement, with ideal clocks. Hold is the worst hold slack with ideal
clocks, before any tree. Overflow is the trial global route's, in tracks.
Area is ``report_design_area``: cells, taps and macros at the slice, and the
slices' abstracts too at the top. Rows that reach the final stage give WNS and
TNS at SS and hold as the worse of SS and FF, on extracted wires with the built
tree, overflow as the flow's global route over the real track capacity, and
DRC as the count of the router's rule check on the final database. Figures
that rest on the macros' typical views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - top, no fences
     - top
     - before 0e58197
     - place
     - -1232
     - -15,343
     -
     -
     -
     - 197,921
   * - top, column fences
     - top
     - before 0e58197
     - place
     - -3655
     - -27,648
     -
     -
     -
     - 199,630
   * - top, host merge fence
     - top
     - before 0e58197
     - place
     - -2250
     - -33,035
     -
     -
     -
     - 198,203
   * - top, fence and pins again
     - top
     - before 0e58197
     - place
     - -2356
     - -27,569
     -
     -
     -
     - 199,657
   * - slice
     - slice
     - 0e58197
     - place
     - -305.6
     - -192.7
     - +18.2
     -
     -
     - 16,735
   * - top
     - top
     - 0e58197
     - place
     - -2254
     - -29,472
     - -7.3
     -
     -
     - 199,587
   * - slice
     - slice
     - 475affc
     - place, trial route
     - -181.0
     - -177.5
     - +18.8
     - 0
     -
     - 16,693
   * - top
     - top
     - 475affc
     - place, trial route
     - -1998
     - -3,965
     - -7.3
     - 1,445,103
     -
     - 198,482
   * - slice, 12 chains
     - slice
     - after 96efd6d
     - place
     - -74.5
     - -46.6
     - -6.1
     -
     -
     - 15,067
   * - top, 28 chains
     - top
     - after 96efd6d
     - place
     - -1268
     - -1,476
     - -7.3
     -
     -
     - 184,634
   * - top, floorplan of 475affc
     - top
     - 45306ec
     - place, trial route
     - -994
     - -1,413
     - -7.3
     - 1,608,355
     -
     - 184,912
   * - top, six FIFOs in the south band
     - top
     - 45306ec
     - place, trial route
     - -194
     - -8.2
     - -7.4
     - 29,274
     -
     - 183,247
   * - top, registers at the slice pins
     - top
     - 45306ec
     - place, trial route
     - -182
     - -13.1
     - -7.4
     - 5,780
     -
     - 183,126
   * - top, make place-top
     - top
     - d445134
     - place, trial route
     - -75.5
     - -3.15
     - -7.4
     - 2,015
     -
     - 188,351
   * - top, make place-top
     - top
     - 65a83ee
     - place, trial route
     - -158.8
     - -7.68
     - -7.4
     - 4,835
     -
     - 185,441
   * - top, repair out of the column channels
     - top
     - 6f90fb4
     - place, trial route
     - -129.2
     - -12.5
     - -7.4
     - 0
     -
     - 185,509
   * - top, mbist_top in the middle, pins four tracks apart
     - top
     - 90d1f19
     - place, trial route
     - -108.4
     - -4.49
     - -7.5
     - 0
     -
     - 185,043
   * - slice, first route
     - slice
     - after fde2f97
     - final, GDS, views
     - -7.3
     - -0.197
     - +5.9
     - 0
     - 1
     - 16,271
   * - slice, margin 15 ps, pin columns blocked
     - slice
     - after fde2f97
     - final, GDS, views
     - 0.0
     - 0.000
     - +5.6
     - 0
     - 3
     - 16,479
   * - slice, no port buffers
     - slice
     - after fde2f97
     - final, GDS, views
     - -16.9
     - -1.163
     - +4.5
     - 0
     - 3
     - 16,495
   * - slice, port buffers, hold margin 15 ps
     - slice
     - 370d61d
     - final, GDS, views, sign-off
     - +21.2
     - 0
     - +12.4
     - 0
     - 3
     - 16,121
   * - slice, 179.7 by 151.2 um, macro M5 straps
     - slice
     - 370d61d
     - final, GDS, views
     - +19.3
     - 0
     - +9.2
     - 0
     - 3
     - 16,213
   * - slice, CI of 9dcc093
     - slice
     - 9dcc093
     - final, GDS, views
     - 0.0
     - 0.000
     - +9.2
     - 0
     - 3
     - 16,247
   * - top, CI of 9dcc093, wider slices
     - top
     - 9dcc093
     - place
     - -85.2
     - -1.68
     - -7.5
     - 0
     -
     - 185,436
   * - slice, 96 nm between stacked macros
     - slice
     - aa89da3
     - final, GDS, views, sign-off
     - 0.0
     - 0.000
     - +12.0
     - 0
     - 0
     - 16,213
   * - slice, front-end latency changes
     - slice
     - f878ea6
     - final, GDS, views, sign-off
     - 0.0
     - 0.000
     - +11.9
     - 0
     - 0
     - 16,273
   * - top, registered port hold, scan input stage
     - top
     - aa89da3
     - tree, global route failed
     - -211.0
     - -66.2
     - +1.0
     - 1,113 nets over 993 tracks
     -
     -
   * - top, leaf-ordered chains, M5 to M7 trunks
     - top
     - 6b9ff41
     - tree, global route, repair overfilled
     - -138.0
     - -133.4
     - +0.8
     - 11% of the die over capacity
     -
     - 187,641
   * - top, first routed pass
     - top
     - 9060323
     - final, GDS, sign-off
     - -225.5
     -
     - +22.7
     - 8% of the die over 115% (first global route)
     - 4,529
     - 188,784
   * - top, second routed pass: grid, scan net names
     - top
     - 9d24911
     - final, GDS, sign-off
     - -215.3
     -
     - +23.8
     - 8% of the die over 115%, up to 152% (first global route)
     - 1,402
     - 188,347
   * - top, trial: no noise cures
     - top
     - 2bd113e (working tree)
     - global route
     - -67.1
     - -27.3
     -
     - 3 gcell edges short, up to 137% (first global route)
     -
     -
   * - top, third pass before the band: noise cures, write register, scan inputs
     - top
     - a86c750
     - detailed route
     - -26.7
     - -6.1
     - -18.2
     - no gcell edge short (first global route)
     - 3,146 (3,084 after mending)
     -
   * - top, third routed pass: south band 28.08 um, eco stage
     - top
     - 32eacef
     - eco, final, GDS, views, sign-off
     - -179.6
     - -202.5
     - +1.8
     - no gcell edge short (first global route)
     - 0
     - 188,336
   * - top, write register's data flops in rows east of the handshake pins (not kept)
     - top
     - 5e25ad9 with 24 route iterations
     - placement
     - -14.2
     - -0.6
     - -16.8
     -
     -
     -
   * - the same, routed
     - top
     - 5e25ad9 with 24 route iterations
     - eco, final
     - -215.3
     - -302.3
     - +0.7
     - no gcell edge short (1,110 over the adjusted capacity, all with free
       tracks)
     - 0
     - 188,706
   * - top, rows taken out again, 25 ps skew limit (its whole sign-off run
       was stopped after 20 minutes, once the limit below was taken)
     - top
     - 3496134
     - eco, final, GDS, views
     - -177.3
     - -236.1
     - +6.4
     - no gcell edge short (110 over the adjusted capacity, all with free
       tracks)
     - 0
     - 188,580
   * - top, five BUFx2 ahead of each slice's clock pin (not kept)
     - top
     - 3496134 with the cells added after the tree
     - eco, final
     - -288.8
     - -270.6
     - +4.1
     -
     -
     -
   * - top, fourth routed pass: shift and output-slew constraints, 24 route
       iterations, 78 ps skew limit
     - top
     - e2e7571
     - eco, final, GDS, views, sign-off
     - -170.1
     - -159.6
     - +0.8
     - no gcell edge short (150 over the adjusted capacity, all with free
       tracks)
     - 0
     - 188,160
   * - top, setup repair at placement with pin swaps
     - top
     - 68f2ffc with pin swaps
     - eco, final
     - -148.2
     - -144.3
     - +0.4
     - no gcell edge short (104 over the adjusted capacity, all with free
       tracks)
     - 0
     - 187,866
   * - top, pin swaps and the higher area price in every stage, all reachable
       ends repaired (not kept)
     - top
     - 68f2ffc with pin swaps
     - route (no extraction)
     - -26.0 placed
     - -4.8 placed
     - 
     - 4 gcell edges short, at the junction of the middle channel and the
       first column channel
     - 58
     - 188,937
   * - top, pin swaps and the higher area price in every stage (not kept)
     - top
     - 68f2ffc with pin swaps
     - route (no extraction)
     - -27.3 placed
     - -10.2 placed
     - 
     - 2 gcell edges short, at the same junction
     - 41
     - 188,130
   * - top, pin swaps, reset copies, own tie cells where the placer put them
     - top
     - 40c8dd9 with pin swaps
     - eco, final
     - -192.4
     - -221.8
     - +2.3
     - no gcell edge short (377 over the adjusted capacity, all with free
       tracks)
     - 0
     - 188,141
   * - top, the same with the tie cells at their pins
     - top
     - 40c8dd9 with pin swaps
     - eco, final
     - -259.9
     - -316.5
     - +7.4
     - no gcell edge short (420 over the adjusted capacity, all with free
       tracks)
     - 0
     - 188,016
   * - top, the same with the higher area price at placement alone
       (placed -25.5 ps, TNS -9.0 ns)
     - top
     - bf24c07
     - eco, final, GDS, views
     - -180.5
     - -189.6
     - +7.4
     - no gcell edge short (119 over the adjusted capacity, all with free
       tracks)
     - 0
     - 188,067
   * - top, the same with higher area prices of 30 at placement (not kept)
     - top
     - aea9241
     - placement
     - -42.9
     - -9.4
     -
     -
     -
     -
   * - top, fifth routed pass: BIST flags registered beside each slice,
       scan outputs timed in the flow (placed -41.0 ps, TNS -9.3 ns)
     - top
     - aea9241
     - eco, final, GDS, views, sign-off
     - -157.5
     - -200.3
     - +0.7
     - no gcell edge short (264 over the adjusted capacity, all with free
       tracks)
     - 0
     - 188,044
   * - top, hold buffers out of the placement's setup repair (trial)
     - top
     - 8deb37a with that setting
     - placement
     - -47.0
     - -11.9
     -
     -
     -
     - 186,105
   * - top, the same with the write handshake at the middle of the write
       register's pins (trial; placed -30.2 ps, TNS -1.46 ns)
     - top
     - 2198369 with the final stage of 25d6df6
     - eco, final
     - -192.0
     - -221.9
     - +0.7
     - no gcell edge short (207 over the adjusted capacity, all with free
       tracks)
     - 0
     - 188,099
   * - top, the same with test_mode out of the glue cells' fence vote and
       a slew margin in the eco stage (placed -18.4 ps, TNS -1.40 ns;
       partial sign-off run)
     - top
     - 04ead8a
     - eco, final, GDS, views
     - -170.3
     - -244.8
     - +2.7
     - 2 gcell edges short at the first global route; after the hold
       repair none (120 over the adjusted capacity, all with free tracks)
     - 0
     - 187,831
   * - top, the same with port budgets picked on each stage's wires (trial)
     - top
     - 00c59fa
     - eco, final
     - -187.4
     - -244.9
     - +0.3
     - no gcell edge short (88 over the adjusted capacity, all with free
       tracks)
     - 0
     - 187,814
   * - top, sixth routed pass: the same with the scan outputs buffered at
       their pins after stitching (placed -18.4 ps, TNS -1.40 ns)
     - top
     - b89aca7
     - eco, final, GDS, views, sign-off
     - -187.8
     - -190.3
     - +2.0
     - no gcell edge short (136 over the adjusted capacity, all with free
       tracks)
     - 0
     - 187,851
   * - top, seventh routed pass: the tree's wires priced and routed on M6
       and M7 (placed -18.4 ps, TNS -1.40 ns; tree stage -74.9 ps, TNS
       -56.9 ns)
     - top
     - ae4c7d6
     - eco, final, GDS, views, sign-off
     - -147.7
     - -161.7
     - +0.3
     - no gcell edge short (257 over the adjusted capacity, all with free
       tracks)
     - 0
     - 187,886
   * - slice, RTL repairs of long descriptor writes and the ring's pointers
       (its sign-off run failed the static drop)
     - slice
     - b32c48f
     - final, GDS, views, sign-off
     - 0.0
     - 0.000
     - +13.2
     - no gcell edge short (5 over the adjusted capacity, all with free
       tracks)
     - 0
     - 16,303
   * - slice, the same with the rows' one-sided ends blocked
     - slice
     - a13c9e5
     - final, GDS, views, sign-off
     - 0.0
     - 0.000
     - +6.5
     - no gcell edge short (6 over the adjusted capacity, all with free
       tracks)
     - 0
     - 16,288
   * - top, eighth routed pass: RTL repairs and the lockup latches into the
       slices' chains, the flow of the seventh pass (placed -63.9 ps, TNS
       -3.09 ns; tree stage -137.7 ps, TNS -80.7 ns)
     - top
     - e2e0944
     - eco, final
     - -230.1
     - -315.3
     - +1.1
     - no gcell edge short
     - 0
     -
   * - top, eighth routed pass: the same with hold padding beyond need taken
       out before the eco stage's repair
     - top
     - 2efa6c2
     - eco, final, GDS
     - -197.2
     - -216.8
     - +1.4
     - no gcell edge short (729 over the adjusted capacity, all with free
       tracks)
     - 0
     - 187,769
   * - top, trial: clock gates cloned along their registers, with the trim
       (tree stage -71.6 ps, TNS -73.1 ns)
     - top
     - 2efa6c2
     - eco, final
     - -186.7
     - -188.8
     - +0.4
     - no gcell edge short
     - 0
     - 186,664
   * - top, eighth routed pass on the slice with its rows' ends blocked, the
       trim and four eco rounds (placed -21.5 ps, TNS -0.42 ns; tree stage
       -85.0 ps, TNS -72.9 ns)
     - top
     - fe78e53
     - eco, final, GDS, views, sign-off
     - -143.1
     - -200.8
     - -0.2
     - no gcell edge short (192 over the adjusted capacity, all with free
       tracks)
     - 0
     - 187,054
   * - slice, the window guard's RTL, planned at 62.5%
     - slice
     - 72f7e1d
     - final, GDS, views, sign-off
     - 0.0
     - 0.000
     - +10.7
     - no gcell edge short (12 over the adjusted capacity, all with free
       tracks)
     - 0
     - 16,312
   * - top, ninth routed pass on that slice, eco rounds all taken back
       (placed -58.0 ps, TNS -2.27 ns; tree stage -73.8 ps, TNS -61.5 ns)
     - top
     - 72f7e1d
     - eco, final, GDS
     - -97.4
     - -72.4
     - -16.1
     - no gcell edge short (120 over the adjusted capacity, all with free
       tracks)
     - 0
     -
   * - top, ninth routed pass with the eco stage's hold pass (sign-off's
       slack and electrical checks only)
     - top
     - d8898ea
     - eco, final, GDS
     - -136.8
     - -135.8
     - +10.3
     - no gcell edge short (120 over the adjusted capacity, all with free
       tracks)
     - 0
     -
   * - top, ninth route, trial: repair of slew and load, then the hold pass
       (a hold cell on host_wr_ready; not taken)
     - top
     - d8898ea, modified
     - eco
     - -161.2
     - -145.6
     - +10.3
     - no gcell edge short
     - 0
     -
   * - top, ninth route, trial: both passes ahead of the repair's rounds
       (one round kept; not taken)
     - top
     - d8898ea, modified
     - eco
     - -190.4
     - -152.7
     - +10.4
     - no gcell edge short
     - 0
     -
   * - top, ninth routed pass with the hold pass, then the repair of slew
       and load
     - top
     - d64b3d6
     - eco, final, GDS, views, sign-off
     - -136.5
     - -137.7
     - +10.0
     - no gcell edge short (120 over the adjusted capacity, all with free
       tracks)
     - 0
     - 186,371
   * - slice, tenth pass: the fetch at message boundaries
     - slice
     - f838688
     - final, GDS, views, sign-off
     - 0.0
     - 0.000
     - +10.9
     - not kept
     - 0
     - 16,341
   * - top, tenth routed pass on that slice, with the eco stage's second
       hold pass
     - top
     - f4ae3ad
     - eco, final, GDS, views, sign-off
     - -199.3
     - -288.2
     - +10.1
     - no gcell edge short (695 over the adjusted capacity)
     - 0
     - 186,775
   * - slice, eleventh pass: multi-entry steps of the fetch held while
       fields stall
     - slice
     - 6d40893
     - final, GDS, views, sign-off
     - 0.0
     - 0.000
     - +11.9
     - no gcell edge short (18 over the adjusted capacity, all with free
       tracks)
     - 0
     - 16,331
   * - top, eleventh routed pass on that slice
     - top
     - 6d40893
     - eco, final, GDS, views, sign-off
     - -262.1
     - -179.2
     - +9.7
     - no gcell edge short (237 over the adjusted capacity, all with free
       tracks)
     - 0
     - 186,454

The top rows of aa89da3 and 6b9ff41 give the tree stage's own figures,
with the built tree and estimated wires, and as overflow what stopped their
global route (``top_first_tree.rst``). The routed top of 9060323 has no
extracted parasitics, so its WNS and hold are on estimated wires
(``top_signoff.rst``), and so has the second pass of 9d24911
(``top_second_pass.rst``). The third pass of 32eacef gives the final
stage's figures on extracted wires; the row of a86c750 gives its placement's,
since its route did not finish (``top_third_pass.rst``). "After 96efd6d" is the working tree of that commit with RTL changes that
were not yet committed. For 475affc the slice has 74,187 cells from synthesis and a die of 172.8 um by
170.64 um at 62% planned (58% placed), and the top 77,739 cells and a die of
554.688 um by 403.92 um. ``make flow`` took both levels from synthesis to
placement in 2 minutes 6 seconds on four threads, the top's trial route 64
seconds and the drop trial of both levels under 30 seconds. In the last rows
the slice (60,571 cells, 15,390 flops) is 163.728 um by 164.16 um and its 12
chains of 1,282 and 1,283 flops pass the floorplan check. The top (84,638
cells) is 527.472 um by 393.12 um, and its 42,206 flops make 28 chains of
1,507 and 1,508, eight over the limit.

The top rows from 45306ec on follow the floorplan of ``top_south_band.rst``
and ``top_pin_registers.rst``. Their WNS and TNS come after a setup repair
at placement as well, with wires estimated on M4 across and M7 up. The rows
of d445134, 65a83ee, 6f90fb4 and 90d1f19 are ``make place-top`` and
``make groute-trial`` in a clean checkout, on the slice's routed views.

The fifth pass's rows (``top_fifth_pass.rst``) start from the synthesis of
the commit in their RTL column. The two whose detailed route left violations
have no extracted parasitics, so their WNS and TNS are the placement's.

The sixth pass's rows (``top_sixth_pass.rst``) start from the synthesis of
8deb37a, whose netlist is that of aea9241; the RTL column gives the commit
of the flow scripts.
The seventh pass's row (``top_seventh_pass.rst``) starts from the same
synthesis and placement, and its trials are in ``top_clock_structure.rst``.
The eighth pass's rows (``top_eighth_pass.rst``) start from the synthesis of
the RTL repairs of b32c48f, so their placement is new; all but the last are
on the slice's first layout of that RTL.
The ninth pass's rows (``line_rate_guard.rst``) start from the synthesis of
the window guard's RTL (977d9a3); the RTL column gives the commit of the
settings and flow scripts, and both top rows share one placement and route.
The tenth and eleventh passes' rows (``window_fetch.rst``,
``fetch_stall.rst``) each start from the synthesis of their RTL. The
eleventh top's WNS is the flow's, which gives the scan outputs two cycles of
clk; sign-off times them only in shift, at 100 MHz, and the worst path to a
register or a host port read -150.5 ps on the same database.

Records
-------

- ``slice_first_place.rst``: the slice's chains over their limit, its timing
  at placement and after a trial repair, and the early sign-off run.
- ``top_placement.rst``: fences for the FIFOs and the host merge, and the pins
  placed again.
- ``ir_trial.rst``: the trial drop at both levels, which sized M7 to M9.
- ``top_groute_trial.rst``: M7 use over the slices, the north band's
  crossings, and the congestion of the channels.
- ``floorplan_check.rst``: the floorplan check failing on a damaged layout.
- ``slice_route.rst``: the slice's clock tree, the macros' clocks, pin access
  at the staging macros, the stacked macros' spacing, and the routed runs.
- ``top_south_band.rst``: all six beat FIFOs in a south band sized for
  them, fences that take glue logic, and repair without fences.
- ``top_pin_registers.rst``: queues over their columns, relay and FIFO
  output registers at the slice pins, what overflows still, and the worst
  paths by cause.
- ``top_repair_keepout.rst``: the host handshake pins at the middle, and
  repair kept out of the column channels, which ends the overflow.
- ``top_mbist_pins.rst``: ``mbist_top`` in the middle channel, the north
  pins closer, and the worst paths of the last run by cause.
- ``slice_signoff.rst``: the slice's whole sign-off run on its final
  floorplan, and the gate-level BIST runs that missed their macro.
- ``top_first_tree.rst``: the top's first clock trees, the hold buffers that
  its scan hops took, the host port's paths, and the global routes that
  stopped on congestion.
- ``top_signoff.rst``: the top's first routed pass to GDS and its first
  whole sign-off run.
- ``top_grid_trial.rst``: drop trials of four top grids on the first
  routed top, which set the M7 pitch and the narrow M8 and M9 straps.
- ``top_second_pass.rst``: where the first pass's setup misses and hold
  buffers come from, an RTL trial on the host write register that was not
  kept, and the second routed pass with its whole sign-off run.
- ``top_third_pass.rst``: why the relay wires went round the slices (the
  router's noise cures), trials at placement and global route, the south
  band sized at half its area, and the third routed pass, the first with no
  router violation, with its whole sign-off run.
- ``top_fifth_pass.rst``: copies of the top's last reset stage, a tie cell
  for each constant output, trials of the placement's setup repair, how far
  one routed run ranks them, and why the host port's inputs miss.
- ``top_sixth_pass.rst``: the write handshake's pins at the middle of the
  write register's, hold buffers out of the placement's setup repair, glue
  cells that ``test_mode`` no longer draws north, two tree trials, the eco
  stage's slew margin, and the sixth routed pass with its whole sign-off
  run.
- ``top_fourth_pass.rst``: trials on the host write register's tree at
  placement, the rows that met the placed target and lost it routed, where
  the routed top loses its time (clock skew and hold buffers), trials on the
  clock tree, and the fourth routed pass with its whole sign-off run.
- ``top_clock_structure.rst``: where the host port loses its time, a clock
  distribution designed by hand and other trials against the builder's tree,
  and the tree on M6 and M7 that was taken.
- ``top_seventh_pass.rst``: the seventh routed pass, with its tree on M6 and
  M7, by stage, by class of endpoint and by clock arrival, and its whole
  sign-off run.
- ``top_eighth_pass.rst``: the layout of both levels after the RTL repairs,
  with the lockup latches into the slices' chains, the hold padding taken
  out before the eco stage, a trial of cloned clock gates, and the whole
  sign-off runs of both levels.
- ``line_rate_guard.rst``: the window guard that kept 23 packed fields from
  line rate, its tests, and the ninth pass of both levels with the eco
  stage's hold pass and their whole sign-off runs.
- ``window_fetch.rst``: the window's fetch at message boundaries (data
  messages cut short by their payload, and short messages), its tests, a
  trial of frozen slice pins, and the tenth pass of both levels.
- ``fetch_stall.rst``: the fetch's steps of more than one entry while
  fields stall, its test, and the eleventh pass of both levels with their
  whole sign-off runs.
- ``size.rst``: placed instances of each level's final stage and the
  engine's total against the statement of work's estimate.
- ``handoff.rst``: the hand-off views of both levels, as built and read back,
  and the GDS stage's key.

``signoff.csv`` is written by the sign-off command (``--record``) and holds
the figures that later runs of each level are held to.
