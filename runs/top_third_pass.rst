Top: third routed pass
======================

Why the relay wires went round the slices
-----------------------------------------

The second pass's global route stood at up to 152% where the middle channel
meets the first column channel, and 1,100 of its 1,402 router violations lay
there. The congestion report of that route names 1,027 nets in the middle
channel between x = 150 and 190 um: 463 join two repair buffers, 310 join a
relay of slice 0 to a repair buffer. Tracing single bits of the relay of
slice 0 through the placed database shows why:

::

   gen_relay[0].req_data_q[20] at (77.4, 176.6)
     rebuffer186     (61.2, 183.3)   middle channel
     load_slew26675  (9.1, 244.9)    west strip
     u_host_merge._29457_ (28.3, 367.7)
   gen_relay[0].req_data_q[166] at (145.7, 176.3)
     rebuffer524     (147.0, 183.3)
     rebuffer33944   (191.8, 183.6)  beside the first column channel
     rebuffer39499   (191.6, 348.8)  HB1xp67, in the north band
     rebuffer39500   (194.5, 366.9)  HB1xp67
     u_host_merge._29603_ (178.0, 366.9)

Each relay bit runs from the middle channel to its stream queues in the
north band, across slice 3, where no cell can stand. The repairs wanted a
buffer part way along these wires, and the nearest rows to such a point lie
in the west strip or beside the column channels, so the wires were led
sideways along the middle channel first. The global route's guides show the
same: of 29,299 M7 guides only 1,110 lie over a slice.

The route log of that pass names the reason. Its repairs warn that among the
hardened blocks "switching neighbours may throw wires with edges over
71.263" at 92,906 pins, and aim the blocks' input slews under 192 ps: the
router's own cures against crosstalk, which it applies without being asked
to wires over and into hardened blocks. No limit of the specification asks
for them; sign-off times the layout without coupling. ``tools/pnr_parts.tcl``
turns them off for a level that sets ``NOISE_CURES = 0``.

Trials at placement and global route
------------------------------------

Each trial below took the top from synthesis (or from the second pass's scan
database) to the global route of the route stage, on the slice's unchanged
views, stopped before the detailed route. Figures are the stages' own: placed
WNS with ideal clocks, the tree stage's WNS after its repair, the first global
route's overflow, and WNS and hold buffers at the end of the route stage's
repair on the global routes.

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS (ps)
     - tree WNS (ps)
     - first global route
     - WNS on global routes (ps)
     - hold buffers there
   * - second pass (9d24911)
     - -75.0
     - -161.4
     - 183 gcell edges short, up to 152%
     - -687.4
     - 14,898
   * - A: second pass, no noise cures
     - -67.1
     - -135.5
     - 3 edges short, up to 137% at (230, 17)
     - -394.8
     - 9,484
   * - B: write register selecting on ``host_wr_ready`` last (placement only)
     - -62.8
     -
     -
     -
     -
   * - C: A, B and the scan input registers in the west strip (flow of a86c750)
     - -26.7
     - -116.0
     - no edge short (1,174 over the adjusted capacity, all with free tracks)
     - -216.8
     - 11,725
   * - C with setup repair on the global routes
     - -26.7
     - -116.0
     - as C
     - -211.4 (TNS -310 ns against -503)
     - -
   * - C with a clock slew limit of 80 ps (tree stage only)
     - -26.7
     - -101.8 (TNS -80 ns against -135)
     -
     -
     -

B was first written without the ``keep`` attribute on the two next values;
synthesis folded them back into one load enable through an OA21, and the
path stood at -68.1 ps. With the attribute each flop's last gate is an AO22
or AO32 that ``host_wr_ready`` steers, and the ready's path loses the OR, AND
and inverter ahead of its buffer tree.

Setup repair on the global routes gained 5 ps of WNS and brought back three
short gcell edges at the junction (140%), so the route stage still repairs
only hold, and the new eco stage repairs setup on extracted wires after the
detailed route. A clock slew limit of 80 ps at SS shortened the tree (the
latest register at 618 ps instead of 684) and the tree stage's TNS, but
sign-off holds clock pins to 60 ps at the typical corner, and the trial did
not measure that; it was not taken.

The detailed route of C
-----------------------

C was committed (a86c750) and routed. The junction of the middle channel and
the first column channel routed clean, and the detailed route stopped after
its fifth iteration with 3,146 violations, 3,025 of them in the south band
between x = 192 and 384 um, where it found more nets than tracks. The
router's mending (``finish_route``) left 3,084. The cells there, the beat
FIFOs of slices 1 and 4 and the ingress register, stood at 70% (x = 192 to
288 um) and 76% (x = 288 to 384 um) of the band's area after the tree and the
repairs, against 51 to 61% in the rest of the band. The band had been sized
for its synthesized cells at the channels' 60%.

The south band is now sized for half its area (``SOUTH_BAND_UTILIZATION =
50``), 28.08 um instead of 23.76, and the die is 4.32 um taller (578.016 by
388.8 um). The bump sources were written again for that die.

With the wider band the placed WNS came out at -42.9 ps, again on
``host_wr_ready`` into the write register, against -26.7 ps on the band of
23.76 um. Three trials on this floorplan, placement only, did not bring it
back, and none was kept:

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS (ps)
     - TNS (ns)
   * - third pass (32eacef)
     - -42.9
     - -14.5
   * - write handshake pins at x = 420 um, over the middle of the write register
     - -59.4
     - -3.9
   * - the router's high effort in the place stage
     - -44.3
     - -14.3
   * - write data and address pins within 200 um of the die's middle
     - -42.1
     - -12.3

In each the repair built the ready's tree as a spine of six to eight
inverters of fanout one or two before its leaves, about 120 ps, so the path
depends on how far the spine must run rather than on where the pins stand.

The clock slew limit again, routed
----------------------------------

The tree trial with a slew limit of 80 ps was taken through the detailed
route, the eco stage and the final stage on the third pass's placement
(32eacef, four threads, ``CTS_MAX_SLEW=80`` on make's command line). The
latest register came at 608 ps instead of 684 and the detailed route was
clean again, but the global routes' hold repair took 19,926 buffers instead
of 13,293, and the final stage read -185.0 ps of setup (TNS -359.7 ns)
against -179.6 ps (TNS -202.5 ns), with hold at +0.8 ps. The limit stays at
60 ps.

Third pass
----------

The flow of 32eacef built the top from synthesis on the slice's unchanged
views (its final DEF and views byte for byte those of the signed-off slice),
with ``make eco-top gds-top views-top`` on eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - second pass (9d24911)
     - third pass (32eacef)
   * - place, WNS with ideal clocks
     - -75.0 ps
     - -42.9 ps
   * - tree stage, WNS after its repair
     - -161.4 ps
     - -118.9 ps
   * - first global route
     - 183 gcell edges short, up to 152%
     - 140 edges over the adjusted capacity, all with free tracks
   * - hold buffers on the global routes
     - 14,898
     - 13,293
   * - detailed route
     - 1,467 violations after 8 iterations
     - 0 (29,565 after the first iteration, 1 after the seventh)
   * - eco stage on extracted wires
     -
     - -187.0 to -179.7 ps setup, -40.9 to +1.8 ps hold; 768 hold
       buffers, 99 slew buffers
   * - final stage's rule check
     - 1,402 violations
     - 0
   * - extraction
     - refused (395 faults)
     - done
   * - setup and hold, final stage
     - -215.3 ps, +23.8 ps (estimated wires)
     - -179.6 ps, +1.8 ps (extracted)

Sign-off
--------

``make signoff-top`` ran from 32eacef on this layout, six jobs at a time, in
2 hours 43 minutes, DRC on 453 windows and the four timing audits (each about
an hour a mode) included, with no time-out at a patience of 6.

::

   SIGNOFF FAIL scatter_engine (not signed off): 17 passed; failed: routing, drc, lvs,
     parasitics, sdc, constrained, exceptions, levels; open: slack, clocks, electrical, goals
   FAIL  parasitics   3 of 4 items passed, 1800 s
           fail pending/*: nothing fails under the pending row scatter_engine:parasitics: remove the row
   OPEN  slack        67 of 84 items passed, 1819 s
           fail setup/func/SS: -0.183 ns (at least 0), host_rd_ready to u_host_merge.host_rd_valid$_DFFE_PP_/D;
             3708 of 89045 endpoints miss, by 191 ns in all
   FAIL  lvs          7 of 8 items passed, 2354 s
           fail pending/*: nothing fails under the pending row scatter_engine:lvs: remove the row
   PASS  ir           2 of 2 items passed, 4354 s
   FAIL  routing      6 of 7 items passed, 5338 s
           fail pending/*: nothing fails under the pending row scatter_engine:routing: remove the row
   FAIL  drc          3 of 4 items passed, 7539 s
           fail pending/*: nothing fails under the pending row scatter_engine:drc: remove the row
           note: 1699109 markers lie in 20 rules that stock blocks break too, and are not judged
   OPEN  clocks       29 of 32 items passed, 9658 s
           fail port_skew/func/SS/clk: 0.034509 ns (at most 0.032), scan_in_q[4]$_DFF_P_/CLK at 0.594,
             mean 0.6285; 32 of 2326 port registers over
   FAIL  levels       0 of 1 items passed, 0 s
           fail scatter_slice: no run of its own has judged this GDS; see 'signoff help levels'

.. list-table::
   :header-rows: 1

   * - check
     - second pass (4214d37)
     - third pass (32eacef)
   * - routing, DRC, LVS, parasitics
     - open: 1,762 findings, 7 rules, 125 shorts and 1 open, 1 net
     - pass (each fails only on its pending row, now removed)
   * - sdc, constrained, exceptions
     - time-out
     - pass (each fails only on its pending row, now removed)
   * - clocks
     - time-out
     - open: port skew 34.5 ps against 32 at SS (32 registers); clock-pin
       slew 53.6 ps against 60 at TT
   * - setup at SS, func
     - -567.7 ps, 3,944 endpoints, 277.2 ns
     - -183.0 ps, 3,708 endpoints, 191 ns
   * - setup at TT and FF, func
     - -334.9 ps, -280.9 ps
     - -71.8 ps, -13.2 ps
   * - hold at FF
     - -8.2 ps
     - +1.4 ps, every mode
   * - shift: setup, output setup at SS
     - -323.8 ps
     - -374.7 ps (``rst_n``), -578.6 ps (``scan_out[78]``)
   * - slew at SS
     - 336 pins, 1.154 ns at worst; 5 over their load
     - 20 pins, 418 ps at worst; none over its load
   * - drop, VDD and VSS
     - 1.36%, 1.43%
     - 0.48%, 0.48%
   * - gate-level runs, equivalence, coverage, mutants
     - 24 of 24; pass; 99.5% and 98.9%; 90% and 85%
     - 24 of 24; pass; 99.5% and 98.9%; 27 of 30 and 17 of 20
   * - levels
     - pass
     - fail: the slice's GDS had been written again

The slice's GDS is written by KLayout with the time of writing in its
library and structure headers, so redoing the slice's final stage (to clear
the eco stage that the top's make had run on it, a86c750) gave a GDS whose
bytes differ from the judged one in 576 places, all time stamps, while its
DEF and views are those of the signed-off slice byte for byte. The levels
check asks for a run of the slice on the same GDS; ``make signoff-slice``
was run again on it from aaa4764 (four jobs,
78 minutes): ``SIGNOFF PASS scatter_slice: 27 passed``, with
setup +25.8 ps at SS, hold +12.0 ps at FF, 51.3 mW and the other figures of
its earlier runs, so ``runs/signoff.csv`` did not change. A run of the
top's levels check alone then passed::

   $ signoff run signoff/scatter_engine.toml --only levels --out build/signoff/engine_levels
   PASS  levels       1 of 1 items passed, 16 s

Own checks on this layout: every one of the 108 chains shifts through the
final netlists (after 599d1df, see ``doc/checks.rst``), netlist BIST passes
all 42 macros and finds the faulty one, the four-state reset check passes,
and hold buffers take 6.21% of the cell area. Flat timing (func SS setup
-165.4 ps, FF hold -6.8 ps, shift SS -642.1 ps), the clock tree (539.2 to
715.8 ps, spread 176.6 ps at SS) and the south band's 28.08 um fail and are
listed in ``signoff/pending``.

Where the top's setup misses stand now
--------------------------------------

Sorted by start and end from the whole run's timing facts (func, SS; the run
from 32eacef below), the worst misses are all on the host and ingress ports'
inputs (3,711 endpoints in all; sign-off's own count is 3,708):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``host_rd_ready``
     - read register and skid
     - 66
     - -183.0
   * - ``host_wr_ready``
     - ``write_word``, the output pair, valid and accept
     - 581
     - -151.6
   * - ``host_rsp_*``
     - intake registers
     - 519
     - -139.4
   * - ``in_*``
     - skid and head registers
     - 987
     - -140.6
   * - queue heads
     - lock table and candidate addresses
     - 576
     - -88.2
   * - ``column_rsp_data``
     - relays
     - 54
     - -92.2
   * - all others: slices 0 and 1 into their relays (377), relays into the
       queues (137), column stage into the output pair (104), ``scan_in``
       into its input registers (58), FIFO reads, resets and the slices'
       ready inputs into the FIFOs' clock gates
     -
     - 928
     - -150.9

The worst path shows why. The port budget counts from a reference register
that sign-off picks near the registers' mean arrival, here a queue entry
reached at 628.5 ps at SS (the mean of all 43,240 registers is 628.5 ps;
406.9 ps at FF). With 5% late derate on the reference's 674 ps and 5% early
derate on the capture register's 607 ps, 66 ps of the 224 ps that the 65%
budget leaves are gone before any wire. At FF the same derates ask about
55 ps of the input path for hold, which the repairs met with delay cells
that are three times slower at SS: ``host_rd_ready`` passes an HB1, an HB3
and an HB2 cell, 204 ps at SS, on its way to ``host_rd_valid``. The tree is
that deep because the top's registers are balanced with the slices' own,
which sit 264 ps behind each slice's clock pin. A shallower tree at the
top's ports, or hold met by wire rather than by delay cells, would serve
these paths; neither is tried here.

In shift mode two groups fail that the func figures do not show:

- ``rst_n`` into registers across the die, -374.7 ps at SS in sign-off and
  -642.1 ps in flat timing (into slice 2's pack shifter). In shift mode
  ``test_mode`` bypasses the reset synchronizers, and the SDC bounds
  ``rst_n`` to 640 ps, one cycle of the functional clock, in every mode;
  its comment says one cycle, and the shift clock's cycle is 10 ns. The
  bound is left as it stands in this pass.
- ``scan_out`` of the top's own chains, -578.6 ps at SS: chain 78 ends in
  the south band's east part, and its lockup latch drives, through one
  BUFx8, 161 fF of wire to its pin on the west edge (4.1 ns of slew at the
  pin). The flow's constraints take the setup of ``scan_out`` off outside
  shift mode, so no repair saw this path; the chains' ends stand where the
  stitcher left them.

A trial after the run took the same placement (32eacef) through the tree,
route, eco and final stages with the kit's delay cells (HB1 to HB4) barred
from the repairs (``set_dont_use`` in the three stages, four threads), so
that hold would be met with buffers, whose delay grows less from FF to SS.
It is not committed.

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - delay cells barred
   * - hold buffers on the global routes
     - 13,293
     - 17,240
   * - eco stage, before its repair: setup, hold
     - -187.0 ps, -40.9 ps
     - -114.4 ps, -40.9 ps
   * - final stage: setup (TNS), hold
     - -179.6 ps (-202.5 ns), +1.8 ps
     - -165.0 ps (-178.1 ns), +2.6 ps
   * - cell area with the slices
     - 188,336 um2
     - 189,324 um2

The worst path stays on ``host_rd_ready`` into the read register. The eco
stage's hold repair (495 buffers) cost 50 ps of the setup that the trial had
before it, so hold at the ports, not the cells that meet it, is what binds.
