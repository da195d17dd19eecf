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

Sign-off
--------

``make signoff-top`` ran from e2e7571 on this layout, six jobs at a time, in
2 hours 27 minutes. A first run from df45556 on the layout of 3496134 was
stopped after 20 minutes, once the skew limit had been taken; it had failed
the crossings check on a reset entry for the test modes that matched
nothing once ``rst_n`` was held in shift too, and that entry was removed
(64aa535).

::

   SIGNOFF FAIL scatter_engine (not signed off): 25 passed; failed: clocks; open: slack, electrical, goals
   OPEN  slack        73 of 84 items passed, 1706 s
           fail setup/func/SS: -0.20123 ns (at least 0), u_reset_sync.rst_later$_DFF_P_/QN to
             gen_relay[2].credit_q[1]$_DFF_P_/D; 2703 of 89045 endpoints miss, by 156.7 ns in all
           fail setup/shift/SS: -0.048743 ns (at least 0), u_slice1/bist_fail[6] to u_mbist_top.fail_q[13]$_DFFE_PN0P_/D
           fail output_setup/shift/SS: -0.10396 ns (at least 0), scan_lockup_90/Q to scan_out[90]; 5 of 748 endpoints miss
   OPEN  electrical   13 of 25 items passed, 1684 s
           fail slew/func/SS: 52 pins over; worst host_wr_be[3] 0.539 ns (at most 0.32)
   FAIL  clocks       32 of 33 items passed, 8805 s
           fail pending/*: nothing fails under the pending row scatter_engine:clocks: remove the row
   PASS  levels       1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - check
     - third pass (32eacef)
     - fourth pass (e2e7571)
   * - setup at SS, func
     - -183.0 ps, 3,708 endpoints, 191 ns
     - -201.2 ps, 2,703 endpoints, 156.7 ns
   * - setup at TT and FF, func
     - -71.8 ps, -13.2 ps
     - -69.9 ps, -16.0 ps
   * - hold at FF
     - +1.4 ps, every mode
     - +5.0 ps, every mode
   * - shift: setup, output setup at SS
     - -374.7 ps (``rst_n``), -578.6 ps (``scan_out[78]``)
     - -48.7 ps (11 BIST fail flags into ``mbist_top``), -104.0 ps (five
       scan outputs)
   * - slew at SS
     - 20 pins, 418 ps at worst
     - 52 pins, 539 ps at worst: 31 ``host_wr_be`` outputs and 21 cell pins
   * - port skew at SS, TT, FF
     - 34.5 ps (32 registers over 32 ps), TT and FF pass
     - 24.8, 28.2 and 30.8 ps, none over
   * - clock-pin slew at TT
     - 53.6 ps
     - 58.4 ps (at most 60)
   * - drop, VDD and VSS
     - 0.48%, 0.48% (levels failing, so the slices counted little power)
     - 1.37%, 1.43%
   * - power at the workload
     - 43.9 mW (levels failing)
     - 352.2 mW (estimate)
   * - routing, DRC (453 windows), LVS, crossings, sdc, constrained,
       exceptions, levels
     - pass, apart from stale pending rows and the rewritten slice GDS
     - pass
   * - gate-level runs, equivalence, coverage, mutants
     - 24 of 24; pass; 99.5% and 98.9%; 27 of 30 and 17 of 20
     - the same

By start and end, from the run's timing facts (func, SS):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``host_wr_ready``
     - ``write_word``
     - 575
     - -155.2
   * - ``host_rd_ready``
     - read register and skid
     - 66
     - -161.9
   * - ``host_rsp_data``
     - intake register
     - 512
     - -110.6
   * - relays
     - request queues
     - 163
     - -115.8
   * - queue heads and read flags
     - lock table and candidate addresses
     - 395
     - -84.2
   * - ``in_data``
     - head and skid registers
     - 546
     - -89.5 (the opcode decode into ``head_data_message``)
   * - ``u_reset_sync.rst_later``
     - relays' valid, credit and flush registers, the beat FIFOs' resets
     - 20
     - -201.2

The ingress inputs missed by up to -140.6 ps before and now by -89.5 ps,
and the worst path is new: the late stage of the reset synchronizer, in the
middle channel, reaches the relays' credit registers of slice 2 through a
tree of nine inverters and buffers and a gate, 605 ps of data path. The
``host_wr_be`` outputs are tied high in the RTL; they reach their pins from
tie cells over long wires, which the new slew limit at the outputs now
counts. Both want a change in the flow (a tie cell at each pin, the reset
tree's depth) and a new layout.

Own checks on this layout: both scan shifts, netlist BIST and the reset
check pass; hold buffers are 5.97% of the cell area. Flat timing (func SS
-199.6 ps, FF hold -8.6 ps, shift SS -191.7 ps on five scan outputs), the
clock tree (507.7 to 661.8 ps at SS, spread 154.2 ps) and the south band's
28.08 um fail and stay listed in ``signoff/pending``.
