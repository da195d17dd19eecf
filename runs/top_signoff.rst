Top: first routed pass and whole sign-off run
=============================================

The top of 9060323 was taken from synthesis through its clock tree, a
routing pass that repairs only hold on the global routes (the other repairs
there overfilled the middle channel, ``top_first_tree.rst``), an eight
iteration detailed route and GDS, on the signed-off slice's views. Then
``signoff run signoff/scatter_engine.toml -j 4 --record`` ran on it from
683f2c5, whose flow files are those of 9060323 with the final stage going on
without parasitics.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - other
   * - place, ideal clocks
     - -68.6
     - -26.1
     - -7.4
     - 186,391 um2
   * - tree stage, after its repair
     - -124.9
     - -122.3
     - +0.9
     - 8,086 hold buffers, chains stitched by leaf
   * - global route, before the hold repair
     - -977.1
     - -848.5
     - -13.9
     - 8% of the die over 115% of its tracks, at most 141%
   * - detailed route, eighth iteration
     -
     -
     -
     - 4,650 violations (14,649 after the first)
   * - final, estimated wires
     - -225.5
     -
     - +22.7
     - 4,529 violations in the router's check, 188,784 um2

Extraction in the final stage kept no parasitics (879 shorts), so
the stage timed nothing on extracted wires, and the figures of that row are
the flow check's on estimated wires. The layout targets script gives the
outline as 1.503:1, every channel at most 11.7 um, SLVT 9.0% of cells and
hold buffers 7.91% of cell area, over the 7% target.

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 434 s
   PASS  coverage     3 of 3 items passed, 695 s
   FAIL  structure    6 of 7 items passed, 59 s
           fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers":
             scan_out[100], scan_out[83], scan_out[88]
   FAIL  crossings    13 of 14 items passed, 773 s
           fail reset/rst_n: rst_n reaches u_slice0.rst_n, which is no flip-flop, ...
   FAIL  parasitics   0 of 3 items passed, 1872 s
           fail SS: 2 of 139954 loaded nets have no or partial parasitics (unrouted or open?): net38255, net5774
   FAIL  electrical   1 of 25 items passed, 1873 s
           fail slew/func/SS: 287 pins over; worst rebuffer18384/A 1.314 ns (at most 0.32)
   FAIL  slack        60 of 84 items passed, 1886 s
           fail setup/func/SS: -0.61471 ns (at least 0), scan_in[101] to scan_in_q[101]$_DFF_P_/D;
             6021 of 89045 endpoints miss, by 463.4 ns in all
           fail hold/func/FF: -0.017984 ns (at least 0), u_slice2/req_data[221] to gen_relay[2].req_data_q[221]$_DFF_P_/D
   FAIL  gatesim      0 of 24 items passed, 1911 s
           fail synth/test=share: fails from seed1: %Error: write_combine.sv:418: Assertion failed in
             scatter_tb.dut.u_u_slice3.u_combine: 'assert' failed.
   OPEN  lvs          5 of 7 items passed, 1937 s
           fail shorts: 199 shorts: net35390 to net39501, ...
           fail opens: 2 of 139962 nets open: net5774, net38255
   OPEN  ir           0 of 2 items passed, 2072 s
           fail drop/VDD: 2.0519 % (at most 1.8), 14.4 mV at u_slice5 (486.44, 258.504)

Design, bench, size, corners, and the checks of the grid, power, macros,
placement and antenna passed, the last five against pending rows that
said they could not run yet, which is why they show as failures above.
Those rows are gone.

What the failures say:

- The crossings failure is the configuration's: rst_n goes on into each
  slice's pin, where the slice's own synchronizer takes it, and the reset
  entry allowed it to reach the top's synchronizer only. An entry of its own
  for the slices' pins (18fe8a7) passes in ``signoff run --only crossings``
  on the same layout. A whole run has not confirmed it yet.
- The three nets of the structure failure are chain inputs: scan
  stitching reuses the port's old net, still named ``scan_out[N]``, between
  the input stage register and the chain's first flop.
- Every gate-level run stops at time 0 on a write-combine assertion in a
  slice's RTL, from a random start in which ``rst`` reads 0 before the reset
  has reached the logic. The slice's own gate-level runs use its netlist,
  which has no assertions, so they never met this.
- Shorts, opens, slew and the relay wires' setup all come from the route:
  the leftover violations, and no electrical or setup repair on the global
  routes.
- The drop misses by 0.25 points on VDD and 0.02 on VSS, with each slice
  counted at the 51.3 mW of its own run.

The routing check reported later, open against its pending row: 35 of its
38 items fail, with the two open nets and about 5,100 rule findings, most of
them end-of-line keep-outs and spacing on M2 and M4 and about 600 shorts.

Not reported when this record was written: the run had checked 173 of the
453 windows of its DRC deck 98 minutes in, and mutants, clocks, sdc,
constrained, exceptions, levels and record had not printed a result.
So the top has no DRC verdict and no sign-off verdict yet. The engine's
mutant draw itself passes in CI (``signoff run --only mutants``, the
rehearsal of 18fe8a7).

The project's own checks on this layout (``doc/checks.rst``): 105 of the 108
chains shift through the final netlists and the three named above fail, the
BIST through the TAP passes on the final netlists with all 42 macros and
finds the faulty one, the four-state reset check passes, and flat timing
(func SS setup -596.4 ps, FF hold -17.7 ps), the clock tree (533 to 682 ps,
spread 150 ps at SS) and the hold-buffer share (7.91%) fail.

Every miss stands in ``signoff/pending`` with its figure.
