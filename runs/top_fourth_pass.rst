Top: fourth routed pass
=======================

This pass set out to bring the top's placed WNS within 5% of the period,
where the third pass had left it at -42.9 ps on ``host_wr_ready`` into the
host write register, and to clear two shift-mode misses of the third pass's
sign-off run. The placement changes that met the placed target made the
routed top worse, and were not kept. What was kept: the constraints for
shift and for output slew, the detailed route's iteration cap, GDS files
without time stamps, and a wider skew limit for the tree builder, which gave
the largest gain of the pass.

The write register's tree at placement
--------------------------------------

The register's 576 flops are placed by their data: the 512 data bits over
x = 297 to 564 um, the address, tag and merge bits over x = 94 to 280 um next
to the lock table, and the ready's pin at x = 299 um. The ready selects every
bit's next value, and the repair builds its tree as a spine of four INVx8
repeaters (about 90 ps over up to 265 um) with three more levels after it.
Each trial below took the third pass's synthesis through placement on the
slice's unchanged views.

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS (ps)
     - TNS (ns)
     - worst path
   * - third pass (32eacef)
     - -42.9
     - -14.5
     - ``host_wr_ready`` to ``write_word``
   * - all 576 flops in rows over the middle 200 um of the merge strip
     - -172.2
     - -6.5
     - ``accepted_merge_q`` to ``read_checked_hit``; ``write_word`` -45.5, its
       selecting gates pulled away by their data
   * - as above, each flop's selecting gate placed beside it
     - -128.0
     - -0.5
     - ``write_checked_hit``: the lock table split between both ends of the
       strip; every ``write_word`` bit met
   * - the 512 data flops alone in those rows
     - -95.8
     - -2.5
     - ``write_checked_hit``; the address bits -33.1
   * - as above, with the lock table and the checks in rows below them
     - -234.3
     - -5.4
     - ``read_flight_addr`` to ``read_checked_hit``: the line buffer and pair,
       which the in-flight check reads, pushed to the sides
   * - the 512 data flops in rows over 200 um east of the handshake pins
     - -10.4
     - -0.19
     - the checks, -10.3; ``write_word`` -9.3
   * - as above, with the shift and output-slew constraints (c8eeeac)
     - -14.2
     - -0.56
     - ``read_lock_addr`` to ``read_checked_hit``
   * - no rows; a buffer or inverter for each run of 24 of the ready's 1,130
       loads (both polarities), in place of synthesis's tree
     - -44.2
     - -11.2
     - ``host_wr_ready`` to ``write_word``: the spine to the far runs stays
   * - no rows, with the new constraints (the flow of 3496134)
     - -40.4
     - -12.7
     - ``host_wr_ready`` to ``write_word[560]``

The rows east of the pins met the target at placement, and were taken through
the whole flow beside the same flow without them:

.. list-table::
   :header-rows: 1

   * - stage
     - rows (5e25ad9 with the iteration cap)
     - no rows (3496134)
   * - placed WNS, TNS
     - -14.2 ps, -0.56 ns
     - -40.4 ps, -12.7 ns
   * - tree stage, WNS after its repair
     - -90.4 ps
     - -108.6 ps
   * - global routes, after hold repair
     - -236.1 ps, 15,415 hold buffers
     - -167.5 ps, 15,699 hold buffers
   * - detailed route
     - 105 violations after 8 iterations, none at the end
     - none
   * - eco stage: setup, hold before and after
     - -222.2 to -215.3 ps; -51.7 to +0.7 ps
     - -181.4 to -177.3 ps; -51.4 to +6.4 ps
   * - final stage's report: WNS, TNS
     - -215.3 ps, -302.3 ns
     - -177.3 ps, -236.1 ns
   * - each final database timed alike at SS (one corner, its SPEF)
     - -215.3 ps, -302.6 ns, 7,249 ends
     - -201.9 ps, -274.4 ns, 3,814 ends

The final stage's own report and a session with the slow corner alone agree
on the rows' database and differ by 25 ps on the other; the second reading
times both alike, and either way the rows came out worse. By start and end:

.. list-table::
   :header-rows: 1

   * - from, to
     - rows: worst (ps), TNS (ns)
     - no rows
   * - ``host_wr_ready``, ``write_word``
     - -166.5, -68.0
     - -175.0, -87.1
   * - column stages, pair, line buffer, ``low_half`` and ``write_word``
     - -215.3, -46.5 (1,021 ends)
     - -128.3, -2.1 (114 ends)
   * - ``write_word``, ``host_wr_data``
     - -128.0, -19.4 (512 ends)
     - -5.8, 0.0 (2 ends)
   * - ``head_data``, beat FIFOs
     - -111.2, -22.6
     - -58.7, -1.7
   * - ``host_rsp_data``, intake register
     - -123.6, -47.1
     - -191.1, -79.6
   * - ``in_data``, head and skid registers
     - -58.3 and -43.7, -25.3
     - -107.0 and -113.6, -51.5

The pair and line buffer followed the write register east, so the column
stages' data ran up to 528 um to them, and the write register's outputs,
now right at their pins, took delay cells for hold at FF. The groups at the
ports and in the south band moved by 50 to 70 ps either way between the two
runs, with the clock tree (below), so only the first three rows are the
rows' doing. The ready's own path gained 8.5 ps on extracted wires and not
the 26 ps of placement, since once the tree is built its delay cells for
hold, not its fan-out, set it. The rows were taken out again (07e7758).

Where the routed top loses its time
-----------------------------------

The place-and-route tool's own breakdown of each failing register's worst
path (``report_failing_paths`` on the final database of the rows' run) puts
the time in clock skew and in buffers, not in logic or wire:

.. list-table::
   :header-rows: 1

   * - register, from
     - slack (ps)
     - skew (ps)
     - buffers (ps)
     - wire (ps)
     - distance (um)
   * - ``intake_data``, ``host_rsp_data``
     - -123.6
     - -87.7
     - 220.9
     - 1.7
     - 24
   * - ``host_rd_addr``, ``host_rd_ready``
     - -170.7
     - -124.0
     - 142.6
     - 24.0
     - 78
   * - ``gen_relay[1].req_data_q``, slice 1's ``req_data``
     - -52.5
     - +310.5
     - 550.1
     - 10.9
     - 3
   * - ``gen_pair[1].word_q``, column stage
     - -172.4
     - -109.1
     - 224.9
     - 241.0
     - 457

The 550 ps on the relay path are six hold buffers at SS: the relay registers are clocked about 310 ps after the slice's clock
pin at SS, while the slice's own registers sit 234 to 320 ps behind that pin
(its timing view's clock tree paths). The tree builder's estimates and the
extracted tree part ways by that much. In the rows' run the tree builder
reported latencies of 258 to 562 ps at SS, from the slice pins to the last of
the top's registers; on the global routes the same tree read 266 and 816 ps,
and extracted after routing 226 and 714 ps. Estimating the built tree again
with other clock wire values (``set_wire_rc -clock`` on M2 to M5, or the
platform's values) changed none of its latencies: the tool prices clock
trunks by the layers that they will take. Of the routed clock wire, 68,000
of 128,000 um lies on M2 to M4.

The tool's own tree evening (``repair_clock_tree``) was tried twice and not
taken. On the global routes before hold repair it brought its skew figure
from 311 to 268 ps and setup from -230.6 to -197.7 ps, with hold at -73.4
against -79.0 ps. On the routed, extracted database it brought skew from
233 to 188 ps, but setup went from -214.8 to -221.2 ps.

Two trials on the tree were taken through the whole flow from the placement
of 3496134:

.. list-table::
   :header-rows: 1

   * - stage
     - 3496134 (limit 25 ps)
     - five BUFx2 ahead of each slice's clock pin
     - skew limit 78 ps
   * - tree stage, WNS after its repair
     - -108.6 ps
     - -255.2 ps
     - -122.4 ps
   * - hold buffers on the global routes
     - 15,699
     - 13,985
     - 13,308
   * - eco stage: setup before and after, hold after
     - -181.4 to -177.3 ps, +6.4 ps
     - -253.6 to -288.8 ps, +4.1 ps
     - -128.4 to -170.1 ps, +0.8 ps
   * - final stage's report: WNS, TNS
     - -177.3 ps, -236.1 ns
     - -288.8 ps, -270.6 ns
     - -170.1 ps, -159.6 ns
   * - timed alike at SS on its SPEF: WNS, TNS, ends
     - -201.9 ps, -274.4 ns, 3,814
     -
     - -179.2 ps, -168.2 ns, 3,493

The delay cells moved the slices' clock pins from 226 to 364 ps at SS on
extracted wires, past the top's registers rather than up to them, and the
relays' paths and the tree stage's repair paid for it. The skew limit of
78 ps is what the builder's own report asked for: at 25 ps it kept 67 ps
back for what cells, legalizing and routing may add, which took up the
whole limit, and it reported that about 78 ps leaves room. With 78 ps it
found nothing to gain by skew on purpose and built a tree of 285 to 587 ps
(258 to 562 ps before). Before the eco stage's repair the extracted layout
read -128.4 ps and TNS -36.4 ns with hold at -32.0 ps; the 647 hold
buffers of that repair cost 42 ps of setup and 129 ns of TNS. The limit was
taken (e2e7571).

The fourth pass
---------------

The flow of e2e7571 (third pass's RTL and floorplan; shift and output-slew
constraints; up to 24 detailed-route iterations; a skew limit of 78 ps) was
built on the slice's unchanged views, eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - third pass (32eacef)
     - fourth pass (e2e7571)
   * - place, WNS with ideal clocks
     - -42.9 ps
     - -40.4 ps
   * - tree stage, WNS after its repair
     - -118.9 ps
     - -122.4 ps; the builder's latencies 285 to 587 ps
   * - first global route
     - 140 edges over the adjusted capacity, all with free tracks
     - 150 edges over the adjusted capacity, all with free tracks
   * - hold buffers on the global routes
     - 13,293
     - 13,308
   * - detailed route
     - none (29,565 after the first iteration, 1 after the seventh)
     - none after 11 iterations (36,882 after the first)
   * - eco stage on extracted wires
     - -187.0 to -179.7 ps setup, -40.9 to +1.8 ps hold
     - -128.4 to -170.1 ps setup (TNS -36.4 to -165.2 ns), -32.0 to +0.8 ps
       hold; 647 hold buffers, 138 slew buffers
   * - final stage: setup (TNS), hold
     - -179.6 ps (-202.5 ns), +1.8 ps
     - -170.1 ps (-159.6 ns), +0.8 ps
   * - cell area with the slices
     - 188,336 um2
     - 188,160 um2

The eco stage's hold repair is now what costs the routed top most: before
it the extracted layout read -128.4 ps and TNS -36.4 ns, after it -170.1 ps
and -165.2 ns, with hold met.
