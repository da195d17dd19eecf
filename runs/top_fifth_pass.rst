Top fifth pass: reset copies, output ties and the placement's repair
=====================================================================

The fourth pass's whole sign-off run (e2e7571) left three kinds of miss that
have a single cause each, and the placed WNS stayed at -40.4 ps against the
target of about -32 ps. This pass takes them on in the RTL and the flow. All
runs below are the top's flow on eight threads, on the slice's unchanged
views, from placement to the final stage.

Reset paths
-----------

The worst setup miss at SS, -201.2 ps, ran from ``u_reset_sync.rst_later``
to ``gen_relay[2].credit_q[1]``. The register stands in the middle of the
middle channel, and 20 of its paths missed, to the relays at both ends of
the channel and to the beat FIFOs' reset registers in the south band::

  u_reset_sync.rst_later$_DFF_P_/CLK   0.6756 (launch, late)
  gen_relay[2].credit_q[1]$_DFF_P_/D   1.2803 (arrival, 605 ps of buffers and wire)
  slack (VIOLATED)                    -0.2012

Each relay now has its own copy of that register, and the ingress one in
the middle of the south band, all loaded from the stage before in the same
cycle (40c8dd9). The slice's synthesized netlist stayed the same to the byte.
In the final stage of the flow of bf24c07 no reset path is among the worst.

Constant outputs
----------------

Synthesis drives the 64 ``host_wr_be`` outputs, which are tied high, through
a buffer each from one tie cell. Placement left the buffers beside that tie
cell in the middle channel, so their outputs ran up to 200 um to the north
edge and 31 of them broke the outputs' 320 ps slew limit (539 ps at worst).
Each buffer now gets a tie cell of its own, and after global placement the
pair is put at the core's edge by its pin (bf24c07). A first version left
the new tie cells where the placer put them, in the middle channel again;
the final stage then still read 416 ps on ``host_wr_be[27]``. With the pairs
at their pins the final stage reports no slew miss on these outputs.

Placement
---------

The placement's setup repair had stopped at -40.4 ps with a fifth of the
core free, and advised a higher price of area for speed. It had also been
run without pin swaps. Trials, each from the same synthesis and floorplan:

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS (ps)
     - TNS (ns)
     - global routes WNS (ps)
     - hold buffers
     - detailed route
     - final WNS (ps)
     - final TNS (ns)
   * - fourth pass, 68f2ffc
     - -40.4
     - -12.7
     - -210.6
     - 13,308
     - clean
     - -170.1
     - -159.6
   * - pin swaps
     - -41.3
     - -13.0
     - -202.2
     - 9,849
     - clean
     - -148.2
     - -144.3
   * - pin swaps, higher price in every stage, all reachable ends
     - -26.0
     - -4.8
     - -227.3
     - 16,866
     - 58 left
     - none
     - none
   * - pin swaps, higher price in every stage
     - -27.3
     - -10.2
     - -279.1
     - 11,268
     - 41 left
     - none
     - none
   * - pin swaps, reset copies, own tie cells left by the placer
     - -48.8
     - -11.7
     - -246.8
     - 9,302
     - clean
     - -192.4
     - -221.8
   * - the same with the tie cells at their pins
     - -45.2
     - -8.7
     - -229.0
     - 13,185
     - clean
     - -259.9
     - -316.5
   * - the same with the higher price at placement alone (bf24c07)
     - -25.5
     - -9.0
     - -192.9
     - 12,281
     - clean
     - -180.5
     - -189.6

The global routes' WNS is before the route stage's hold repair. The two
trials with the higher price in every stage left their router violations at
one place, x = 166 um and y = 180 to 188 um, where the middle channel meets
the first column channel ("more nets than tracks"), and had no extraction.
With the price at placement alone the route was clean.

The placed WNS of -25.5 ps met the target. Its worst path is again
``host_wr_ready`` into the host write register, now through pin-swapped
selects, and the lock compares follow. It did not hold: with the two RTL and
constraint changes below, the same flow placed at -41.0 ps (aea9241), and a
price of 30 instead of 10 on that netlist at -42.9 ps. Over this pass's
placements the higher price gave -26.0, -27.3, -25.5, -41.0 and -42.9 ps,
and the default price -40.4, -41.3, -48.8 and -45.2 ps. The ready's tree
runs about six inverters long over the write register's 265 um before its
last select, and where the placer puts those 576 flops moves the result by
more than the repair's settings do::

  host_wr_ready (in)                          429.82
  rebuffer8720 .. rebuffer8707 (six stages)   597.40
  u_host_merge._32947_/Y (AO22x1)             638.72
  slack (VIOLATED)                            -40.99

The routed figures move by tens of picoseconds between runs that should not
differ much in timing: the two trials that differ only in where 64 tie cells
stand read -192.4 and -259.9 ps in the final stage, with different worst
paths (``host_rd_addr`` through the read register's ready in one,
``host_wr_addr`` outputs in the other). So one routed run per setting does
not rank these settings. The pin swaps' -148.2 ps against -170.1 ps is one
draw of that kind, and bf24c07's -180.5 ps is within the same spread.

BIST flags and scan outputs
---------------------------

The fourth pass's shift mode missed in two places. Eleven BIST fail flags
crossed from the slices into ``tck`` at ``mbist_top`` 48.7 ps over their
bound of one ``clk`` period, which counted from the slice's clock pin through
the slice's own 264 ps of insertion. Each slice's done and fail flags are
now registered in ``clk`` in its relay group, both in the same cycle, so the
crossing starts at the top (3776fc9). Five scan outputs were 104.0 ps late
in shift (``scan_out[90]``), on wires from the chains' DLLx1 lockup latches
that the flow had never timed, since its constraints took no setup to
``scan_out``. In the flow's own mode the scan outputs now have two cycles,
704 ps after the latch opens, against about 1000 ps in shift (aea9241).

Fifth pass
----------

The flow of aea9241 built the top from synthesis on the slice's unchanged
views in 15 min 26 s on eight threads (``make gds-top views-top``). The
slice's rebuild under the changed place script gave its final DEF, GDS, LEF
and Liberty views byte for byte as before.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - placement
     - -41.0
     - -9.3
     -
   * - tree
     - -117.8
     - -118.2
     - -0.4
   * - global routes, after hold repair (9,771 buffers)
     - -173.2
     - -258.4
     - +0.3
   * - eco stage, before and after its repair
     - -133.1, -157.5
     - -46.0, -206.2
     - -37.9, +0.7
   * - final
     - -157.5
     - -200.3
     - +0.7

The final stage reports no slew or load miss. Its worst paths are the
``host_rsp_data`` inputs into the intake register. The equivalence proof of
the eco stage's netlist against the RTL passes.

Where the host port's time goes
-------------------------------

The host port's input paths cannot meet both setup and hold as the tree
stands. In the fourth pass's sign-off run at SS, ``host_rd_ready`` into
``read_skid_steer`` counts from the reference register that the port
budgets use, reached at 626.3 ps with the late derate, while the capturing
register is reached at 556.2 ps with the early one. Of the 224 ps that the
65% input budget leaves, those 70 ps (about 60 of them the two derates on
some 600 ps of tree each, which a port path shares with nothing), 19 ps of
uncertainty and 35 ps of setup leave about 100 ps for the path. At FF the
same derates ask the path for hold, and the repair met that with two delay
cells of about 90 ps each at SS. The path read -183.6 ps. The same holds in
varying degree for the 575 ``host_wr_ready`` and 512 ``host_rsp_data``
endpoints.

The tree is that deep because the builder balances the top's registers
against the slices' 264 ps of inside insertion: it reaches the slices' clock
pins at 247 to 272 ps and the top's registers at 285 to 587 ps (fourth pass,
tree stage). On the fifth pass's final database the way from ``clk`` to
``u_slice2/clk``, about 400 um, runs through the BUFx24 root and five BUFx12f 60 to 120 um
apart along the middle channel, and reaches the pin at 237.3 to 272.7 ps at
SS. A shallower top tree, with the slices' pins reached earlier on a faster
trunk of their own, would let every register of the top come earlier and
narrow the derates' window on every top path. It was not tried here.

Whole sign-off run
------------------

The top's whole run from aea9241 took 2 h 25 min on six jobs. It ended in
SIGNOFF FAIL with 25 checks passed, among them DRC, LVS, routing,
crossings, equivalence, IR drop, sdc, constrained, exceptions, goals (the
first field at 17 cycles) and mutants::

   OPEN  electrical   13 of 25 items passed
           fail slew/func/SS: 15 pins over; worst load_slew67167/A 0.8731 ns (at most 0.32)
   OPEN  slack        68 of 84 items passed
           fail setup/func/SS: -0.15307 ns, host_rsp_data[144] to u_host_merge.intake_data[144]; 2873 of 89154 endpoints miss, by 177.9 ns in all
           fail output_setup/func/SS: -0.071635 ns, u_ingress_dispatch.in_flush_done to in_flush_done; 4 of 640 endpoints miss
           fail hold/func/FF: -0.004245 ns, host_rsp_data[123] to u_host_merge.intake_data[123]; 39 of 89139 endpoints miss
   FAIL  clocks       23 of 32 items passed
           fail port_skew/func/SS/clk: 0.041739 ns (at most 0.032), u_ingress_dispatch.flush_hold at 0.5195, mean 0.5613
   FAIL  levels       0 of 1 items passed
           fail scatter_slice: build/signoff/scatter_slice/report.json says PASS, but changed since: rtl/common/reset_sync.sv, rtl/slice/scatter_slice.sv, rtl/top/scatter_engine.sv

.. list-table::
   :header-rows: 1

   * - check
     - fourth pass (e2e7571)
     - fifth pass (aea9241)
   * - setup at SS, func
     - -201.2 ps, 2,703 endpoints, 156.7 ns
     - -153.1 ps, 2,873 endpoints, 177.9 ns
   * - setup at TT and FF, func
     - -69.9 ps, -16.0 ps
     - -44.7 ps, passes
   * - output setup at SS, func
     - passes
     - -71.6 ps (``in_flush_done``, ``in_ready``)
   * - hold at FF
     - +5.0 ps, every mode
     - -4.2 ps, 39 ``host_rsp_data`` inputs, every mode
   * - shift: setup, output setup at SS
     - -48.7 ps (BIST fail flags), -104.0 ps (five scan outputs)
     - both pass
   * - slew pins at SS, TT, FF
     - 52, 22, 17 (31 of them ``host_wr_be``)
     - 15, 6, 5
   * - port skew at SS, TT, FF (at most 32 ps)
     - 24.8, 28.2, 30.8 ps
     - 41.7, 41.5, 43.3 ps
   * - drop, VDD and VSS; power
     - 1.37%, 1.43%; 352.2 mW
     - 1.37%, 1.43%; 352.2 mW
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20; 28 of 30, 20 of 20 with the bench of cf64169

The reset, BIST and tie-cell fixes did what they were for: no reset path,
BIST flag or scan output misses, and the slew misses fell from 52 to 15.
The host port's inputs are still the worst setup paths. Three things got
worse on this placement. Port skew rose over its limit, since some port
registers (``flush_hold`` in the south band, the intake register at the
north edge) are reached 40 ps from the mean. Hold at FF misses by 4.2 ps on
the intake register, where the flow's final stage, which reads its
parasitics once with both corners loaded, read +0.7 ps; reading them for
each corner is what the flow should do next. And ``in_flush_done`` and
``in_ready`` leave the south band late.

The testbench gained checks against this draw's surviving mutants after
aea9241 (cf64169). Sign-off's bench, coverage, mutant, gate-level and goal
checks were run again on their own from cf64169, with the same layout: all
pass, with 28 of 30 and 20 of 20 mutants caught, 99.7% of lines and 98.9%
of branches, 24 of 24 gate-level runs and the first field at 17 cycles.

The levels check failed because the slice's sign-off run from 795f8d3
predates the text of the reset synchronizer and the slice's instance of it,
which changed here although the slice's netlist did not. The slice's
seventh whole run, from cf64169, passed all 27 checks, and the top's levels
check, run on its own from cf64169 afterwards, passed
(``runs/slice_signoff.rst``).
