Checks beside sign-off
======================

Sign-off judges timing, layout, the testbench and equivalence at each level,
but it does not shift the scan chains, run the BIST through the TAP, time the
two levels flat or measure a few of the plan's targets. Short scripts in
``scripts/`` cover those. Each one prints a line per figure, ends with
``NAME: PASS`` or ``NAME: FAIL`` and exits non-zero on a miss. A missing
netlist, chain description, report line or tool setting is a failure, never a
skip. Work files go to ``build/checks/``.

The scripts take the simulator and the router from the environment (``SIM``
and ``PNR``), which the make include in ``tools/`` sets, so they hold no tool's
own command line. The simulator must run four-state, with the cells' timing
checks off, because every netlist run starts from X. Cell models are the
kit's, copied at run time into ``build/checks/cells/`` for the LVT and SLVT
flavours, which the kit ships only as RVT. The macros are the models in
``tb/macros/``.

Unless told otherwise, the scripts read sign-off's own outputs of each level
(``build/signoff/LEVEL/layout/final.v`` and ``parasitics/CORNER.spef``), the
chain descriptions that scan insertion writes
(``scan_chains.json`` of ``build/scatter_slice/place`` and
``build/scatter_engine/cts``) and the final DEF
(``build/LEVEL/final/final.def``). Options point them at earlier stages.

Scan shift
----------

``scripts/sim_scan.py LEVEL`` shifts a random pattern through every chain of
a level at once, with ``test_mode`` and ``scan_en`` high and the functional
inputs idle. Every flop starts unknown, so a chain of length ``L`` must show
its first known bit just before rising edge ``L``, and from then on the bit
that entered ``L`` edges earlier. The expected polarity is the chain's own,
since each SDFH flop inverts and the lockup latch does not. The benches are
``tb/netlist/slice_scan_tb.sv`` and ``tb/netlist/engine_scan_tb.sv``, which
share ``scan_checker.sv``.

At the top, the engine's chains run through the slices' netlists. The low
``SLICES * SLICE_SCAN_CHAINS`` bits take each slice's chain lengths, slice 0
lowest, and the ``TOP_SCAN_CHAINS`` bits above them the top's own. The script
reads these counts from ``scatter_pkg``. Every chain of the engine starts at
the top's input stage register, which adds one bit to each length and no
inversion.

Before simulating, the script traces every chain in the netlist from its
lockup latch back to ``scan_in`` through buffers, delay cells and inverters,
the kit's clock inverters (``CKINVDC``) among them, which the repair on
extracted wires of the third routed top put on two chains. The order
must match the description flop for flop, every scan flop must be in exactly
one chain, and the inversion count must agree. The description is what test
engineering receives, so a layout that drifts from it fails here even when
the shift still works.

.. code-block:: text

   scripts/sim_scan.py scatter_slice
   scripts/sim_scan.py scatter_engine
   scripts/sim_scan.py scatter_slice --def build/scatter_slice/place/placed.def

Memory BIST through the TAP
---------------------------

``scripts/sim_bist.py`` runs ``tb/netlist/engine_bist_tb.sv`` on the engine
with its six slices. The bench resets both domains, reads IDCODE, reads
MBIST_STATUS (all zero before a run), loads MBIST_RUN, waits 200 ``tck``
cycles in Run-Test/Idle, then loads MBIST_STATUS and polls it until all six
done flags are set. The instruction codes and the status layout are those of
the specification (Memory BIST).

The script runs the bench twice. The first run must report all 42 macros
passing. The second gives the macro models ``+bist_fault=u_slice3.u_tags.u_macro``,
whose coupling fault March C- finds only in its last element, and must report
exactly that macro failing (status bit 32). ``--stage`` selects the final
netlists (default), the synthesized ones or the RTL.

.. code-block:: text

   scripts/sim_bist.py
   scripts/sim_bist.py --stage synth

Control outputs after reset
---------------------------

``scripts/sim_reset_x.py`` runs ``tb/netlist/engine_reset_tb.sv`` in four
states from an unknown start. ``rst_n`` is held low for the specification's
minimum of 4 cycles and ``trst_n`` is pulsed. From six cycles after ``rst_n`` falls, ``in_ready``,
``in_flush_done``, ``host_wr_valid``, ``host_rd_valid``, ``host_rsp_ready``
and ``host_rsp_stray`` must be 0 or 1 in every cycle, and ``tdo`` from the
end of the ``trst_n`` pulse. To give the outputs something to do, the bench
sends a flush, which must complete, and then a read response with tag 31,
which must set ``host_rsp_stray``. By default it runs on the RTL and on the
final netlists.

.. code-block:: text

   scripts/sim_reset_x.py
   scripts/sim_reset_x.py --stage rtl synth

Flat timing
-----------

Sign-off times the top with the slice's Liberty view, so paths that cross
into a slice are only as good as that view. ``scripts/check_flat_timing.py``
links both levels' final netlists flat, reads the top's parasitics and the
slice's for each copy (``read_spef -path u_sliceN``), and times each mode
(``func``, ``shift``, ``capture``, ``bist``) at SS and FF with the top's
constraints and propagated clocks. The macros inside the slices get the 10%
derate for their typical-only views, as in the slice's own constraints. The
run fails on negative setup or hold slack in any mode at either corner, and
on any net without parasitics, which would mean a copy was read under the
wrong path. Note that the port budgets then count from the mean clock arrival
over all registers of the flat design, the slices' included, so port paths
can read a few picoseconds apart from the top's own sign-off. Each of the eight sessions takes a few seconds at 385,000
instances.

With ``--stage placed`` it reads the placed DEFs instead, writes their
netlists and parasitics estimated from the placement, and times with ideal
clocks. That only tests the script and the constraints, since there is no
tree.

.. code-block:: text

   scripts/check_flat_timing.py
   scripts/check_flat_timing.py --stage placed

Layout targets
--------------

``scripts/check_layout_targets.py LEVEL`` reads a level's DEF and the LEF
sizes and checks the targets of the statement of work that sign-off does not
judge.

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - limit
     - how it is counted
   * - utilization
     - slice
     - at most 62%
     - cells, taps and macros over the core (the rows' extent), fillers and
       decaps left out
   * - region widths
     - top
     - at most 12 um
     - west strip and south band from the die edge, both channels of each
       row, and the middle channel, between slice outlines
   * - outline
     - top
     - 1.35 to 1.65
     - die width over height, 3:2 within 10%
   * - SLVT share
     - both
     - at most 32%
     - SLVT cells over standard cells by count, taps, fillers and decaps left
       out
   * - hold buffers
     - both
     - under 7%
     - area of the cells that hold repair inserted (named ``holdN``) over the
       standard cell area

The north band is reported and not judged, because it is sized from the
track count at the column boundaries and is not a channel between slices. Each
level is held to the shares alone, which bounds the engine as a whole.

.. code-block:: text

   scripts/check_layout_targets.py scatter_slice
   scripts/check_layout_targets.py scatter_engine

Clock tree
----------

``scripts/check_clock_tree.py LEVEL`` times a level's tree at SS and FF with
the functional constraints, propagated clocks and no derates, and reports
the insertion delay to every clock pin and the spread between the earliest
and latest one. At the top, the slices count through their timing views.

The specification gives no figure for either, so these are our own targets.
A slice may have at most 400 ps of insertion. With the 5% derates, the part
of a slice's tree that a path into the slice does not share with its launch
costs up to 10% of it, which is 40 ps or about 6% of the period. The top may
have 550 ps, which leaves 150 ps for the trunk from the west pin to the
furthest slice. The spread may be at most 50 ps at each level.

The constraints set no ``set_max_transition -clock_path``, so the clock-pin
slew is not measured. The script fails if one ever appears, until a
measurement is added.

Until sign-off's outputs exist, ``--layout`` takes a DEF or the router's
database of a stage with a tree, and ``--spef`` its extracted parasitics.

.. code-block:: text

   scripts/check_clock_tree.py scatter_slice
   scripts/check_clock_tree.py scatter_engine
   scripts/check_clock_tree.py scatter_slice --layout build/scatter_slice/final/final.def \
       --spef build/scatter_slice/final/final.spef

Runs so far
-----------

The first rows were run before any level had sign-off outputs or a final
DEF, on the stages that existed: the RTL, both levels' synthesized netlists
and their placed DEFs with stitched chains. The last rows are on the signed-off
slice and the top's third routed pass. Each was also seen to fail on a broken copy
of its input. Before the slice RTL was written, a throw-away slice holding
only the BIST controller, the seven wrappers and their macros stood in, and
trial placements of a scratch slice and top served the layout scripts.

.. list-table:: Design as it stands
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift, slice
     - placed slice, 15,395 flops in 12 chains
     - pass, every chain's first bit at exactly its length (1,282 or 1,283),
       and the trace matches the description
   * - scan shift, engine
     - placed top with the placed slice, 100 chains
     - pass, 72 slice chains and 28 of the top's (1,382 or 1,383)
   * - scan shift, slice
     - the first placement, 15,599 flops in 10 chains
     - fail: every chain shifts, but 1,560 flops is over the 1,500 limit
       (the chain counts were raised to 12 and 28 after this)
   * - BIST
     - RTL of both levels
     - pass, 42 of 42 clean, only ``u_slice3.u_tags`` with the fault
   * - BIST
     - synthesized top and slice netlists
     - pass, as on the RTL
   * - reset
     - RTL of both levels
     - pass, flush done and stray flag set. An earlier version failed
       because two assertions of ``write_combine`` fired at the first edge,
       while ``rst`` was still unknown
   * - reset
     - synthesized top and slice netlists
     - pass
   * - flat timing
     - placed DEFs, estimated parasitics, ideal clocks, 529,940 instances
     - fail: ``func`` SS setup -1.568 ns and hold -0.007 ns, ``shift`` SS
       setup -1.399 ns, before timing repair. 2,550 nets, most of them from
       tie cells, have no estimated parasitics, which fails only at the
       final stage
   * - layout targets, slice
     - placed slice
     - pass: utilization 57.6%, SLVT 18.5%, no hold buffers yet
   * - layout targets, top
     - placed top
     - pass: regions 10.8 to 11.664 um, aspect 1.373, SLVT 17.7%
   * - scan shift, slice
     - routed slice (the flow's final DEF), 16,261 flops in 12 chains
     - pass, chains of 1,355 and 1,356, traced through the hold buffers
   * - layout targets, slice
     - routed slice
     - pass: utilization 60.9%, SLVT 18.7%, hold buffers 2.42% (4,575
       cells)
   * - clock tree, slice
     - routed slice with the flow's extracted parasitics
     - pass: insertion 233.5 to 277.4 ps and spread 43.9 ps at SS, 142.9
       to 167.2 ps and 24.3 ps at FF
   * - clock tree, slice
     - routed slice with parasitics estimated from the placement
     - fail: spread 50.6 ps at SS, which is why ``--spef`` was added
   * - scan shift, slice
     - the signed-off slice of 39223fb (sign-off's final netlist), 15,992
       flops
     - pass, 12 chains of 1,332 and 1,333
   * - layout targets, slice
     - the signed-off slice
     - pass: utilization 61.2%, SLVT 11.4%, hold buffers 5.08%
   * - clock tree, slice
     - the signed-off slice with sign-off's parasitics
     - pass: insertion 247.5 to 289.4 ps and spread 42.0 ps at SS, 151.6 to
       179.2 ps and 27.6 ps at FF
   * - scan shift, engine
     - the top's third routed pass (sign-off's final netlist from 32eacef)
       with the signed-off slice, 108 chains
     - pass: every chain shifts, each one bit longer than its flops for the
       input stage register; the structure check first failed chains 76 and
       105, whose input inverter the eco stage had sized to a clock inverter
       (``CKINVDCx20``), until 599d1df counted that cell as an inverter (on
       the first pass chains 83, 88 and 100 failed, whose input net kept its
       port's name)
   * - BIST
     - the same final netlists
     - pass, 42 of 42 clean, only ``u_slice3.u_tags`` with the fault
   * - reset
     - the same final netlists
     - pass
   * - flat timing
     - the same, with sign-off's parasitics of both levels, 601,810
       instances
     - fail: ``func`` SS setup -165.4 ps, FF setup -6.5 ps and hold -6.8 ps;
       ``shift`` SS setup -642.1 ps, ``rst_n`` into slice 2 (second pass
       -568.5, -16.1 ps hold and -493.1 ps; first pass -596.4, -17.7 and
       -535.0 ps)
   * - layout targets, top
     - the third routed top
     - fail: the south band is 28.08 um against 12 um (23.76 um on the first
       two passes, when this table missed it on the first); hold buffers
       6.21% of cell area (6.14% on the second pass, 7.91% on the first),
       aspect 1.487, SLVT 9.4% and every channel and the west strip at most
       11.664 um pass
   * - clock tree, top
     - the third routed top with sign-off's parasitics
     - fail: insertion 539.2 to 715.8 ps and spread 176.6 ps at SS, 343.7 to
       471.6 ps and 127.9 ps at FF (second pass 535.1 to 677.9 ps and
       142.8 ps at SS)

The fourth routed top (flow of e2e7571), with sign-off's netlists and
parasitics from its whole run:

.. list-table:: Fourth routed top
   :header-rows: 1

   * - check
     - result
   * - scan shift, engine
     - pass: 108 chains, the top's 36 of 1,198 and 1,199 bits with their
       input stage register
   * - scan shift, slice
     - pass, as before (the slice is unchanged)
   * - BIST
     - pass, 42 of 42 clean, only ``u_slice3.u_tags`` with the fault
   * - reset
     - pass
   * - flat timing
     - fail: ``func`` SS setup -199.6 ps, FF setup -0.8 ps and hold -8.6 ps;
       ``shift`` SS setup -191.7 ps on five scan outputs (``scan_out[90]``
       the worst), with ``rst_n`` now held in shift
   * - layout targets, top
     - fail: the south band of 28.08 um; hold buffers 5.97% of cell area
       (19,938 cells), SLVT 7.0% and every channel pass
   * - clock tree, top
     - fail: insertion 507.7 to 661.8 ps and spread 154.2 ps at SS, 318.4 to
       442.7 ps and 124.3 ps at FF

The fifth routed top (flow of aea9241), with sign-off's netlists and
parasitics from its whole run:

.. list-table:: Fifth routed top
   :header-rows: 1

   * - check
     - result
   * - scan shift, engine
     - pass: 108 chains, the top's 36 of 1,199 and 1,200 bits with their
       input stage register (43,151 scan flops, the BIST flag registers
       among them)
   * - scan shift, slice
     - pass, as before (the slice is unchanged)
   * - BIST
     - pass, 42 of 42 clean, only ``u_slice3.u_tags`` with the fault
   * - reset
     - pass
   * - flat timing
     - fail: ``func`` SS setup -165.6 ps, FF setup -43.3 ps (``in_flush_done``)
       and hold -24.8 ps (``host_rsp_data`` into the intake register);
       ``shift`` SS setup +109.5 ps, which now passes, since the flow times
       the scan outputs
   * - layout targets, top
     - fail: the south band of 28.08 um; hold buffers 5.62% of cell area
       (18,283 cells), SLVT 9.9% and every channel pass
   * - clock tree, top
     - fail: insertion 490.5 to 645.5 ps and spread 155.0 ps at SS, 310.0 to
       443.4 ps and 133.4 ps at FF

The sixth routed top (flow of b89aca7), with sign-off's netlists and
parasitics from its whole run:

.. list-table:: Sixth routed top
   :header-rows: 1

   * - check
     - result
   * - scan shift, engine
     - pass: 108 chains, the top's 36 of 1,199 and 1,200 bits with their
       input stage register (43,151 scan flops)
   * - scan shift, slice
     - pass, as before (the slice is unchanged)
   * - BIST
     - pass, 42 of 42 clean, only ``u_slice3.u_tags`` with the fault
   * - reset
     - pass
   * - flat timing
     - fail: ``func`` SS setup -238.6 ps (``rst_n`` into slice 5's reset
       synchronizer, which sign-off, through the slice's view, passes by
       0.8 ps; the intake register -159.5 ps), SS hold -4.2 ps, FF setup
       +9.1 ps and hold -17.8 ps; ``shift`` SS setup +121.0 ps
   * - layout targets, top
     - fail: the south band of 28.08 um; hold buffers 4.72% of cell area
       (15,626 cells), SLVT 8.2% and every channel pass
   * - clock tree, top
     - fail: insertion 486.6 to 641.6 ps and spread 155.0 ps at SS, 302.8 to
       432.9 ps and 130.1 ps at FF

.. list-table:: Broken inputs and stand-ins
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift
     - trial slice with the SI nets of flops 100 and 400 of chain 3 swapped
     - fail: traced as 548 flops, first bit at 548, 139 mismatches
   * - BIST
     - BIST-only slice with the tags wrapper's mismatch output tied low
     - fail: the fault run reports no failing macro
   * - reset
     - BIST-only slice with its ``in_ready`` register never reset
     - fail: ``in_ready`` unknown at cycle 56, ``in_flush_done`` at 55, and
       the flush never completes
   * - flat timing
     - trial placements of the scratch slice and top
     - fail: ``func`` SS setup -0.973 ns
   * - layout targets
     - trial slice with 24,133 hold buffers added
     - fail: hold buffers 20.4%, utilization 64.3%
   * - layout targets
     - trial slice with every RVT cell made SLVT
     - fail: SLVT 53.4%
   * - layout targets
     - trial top with the middle column moved 2 um east
     - fail: two channels 13.664 um
   * - clock tree
     - trial slice with a quick tree
     - pass, insertion up to 382.6 ps, spread 45.2 ps at SS
   * - clock tree
     - trial top with a quick tree (81 levels deep)
     - fail: insertion up to 4,065 ps, spread 1,095 ps at SS
   * - clock tree
     - trial slice, placed, without a tree
     - fail: insertion over 11 ns
