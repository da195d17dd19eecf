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
test descriptions that ``make test-descriptions`` writes into
``build/handoff/test/`` and the final DEF (``build/LEVEL/final/final.def``).
Options point them at earlier stages.

Scan shift
----------

``scripts/sim_scan.py LEVEL`` shifts a random pattern through every chain of
a level at once, with ``test_mode`` and ``scan_en`` high and the functional
inputs idle. Every flop starts unknown, so a chain of length ``L`` must show
its first known bit just before rising edge ``L``, and from then on the bit
that entered ``L`` edges earlier, inverted as the chain inverts. The benches
are ``tb/netlist/slice_scan_tb.sv`` and ``tb/netlist/engine_scan_tb.sv``,
which share ``scan_checker.sv``.

The chains are those that test engineering receives, the chain files of the
test descriptions (``LEVEL_chains.json``, see the production test document,
section Description files). Each chain's length and inversion in the bench are the
file's, so the engine's chains are counted with their input stage register and
with whatever inverters the layout put on them. The script reads the chain
counts from ``scatter_pkg``, and there is no fall-back to the flow's own
description: a missing file fails.

Before simulating, the script traces every chain in the netlist from its
lockup latch back to ``scan_in`` through buffers, delay cells and inverters,
the kit's clock inverters (``CKINVDC``) among them, which the repair on
extracted wires of the third routed top put on two chains. The scan flops
must be those of the file in its order, the input stage register its named
one, the inversion at the lockup latch the file's, and every scan flop must
be in exactly one chain. At the engine the top's 36 chains are traced in the
top's netlist and the 12 chains of the slice's file in the slice's, and each
of the engine's 72 slice chains must be its slice's chain behind the input
stage, flop for flop.

The files themselves are traced from the final DEFs, and writing them fails
unless each chain has the flops, input stage and lockup of the description
that the stitching stage wrote (``scan_chains.json``), in its order. For an
earlier stage, write a slice file from that DEF first:

.. code-block:: text

   scripts/sim_scan.py scatter_slice
   scripts/sim_scan.py scatter_engine
   scripts/test_descriptions.py --slice-only --slice-def build/scatter_slice/place/placed.def --out build/checks/placed
   scripts/sim_scan.py scatter_slice --def build/scatter_slice/place/placed.def \
       --chains build/checks/placed/scatter_slice_chains.json

Memory BIST through the TAP
---------------------------

``scripts/sim_bist.py`` runs ``tb/netlist/engine_bist_tb.sv`` on the engine
with its six slices. The bench takes the register map of the test
descriptions (``bist_registers.json``) as plusargs: the instruction length
and capture value, the four codes, the IDCODE value and length, the status
length, the done bits and the status that the run must end with. It resets
both domains and then:

#. reads IDCODE,
#. loads BYPASS and reads it,
#. loads MBIST_STATUS and reads it (all zero before a run),
#. in the first run only, loads each of the 12 codes without a name and reads
   a 1-bit bypass,
#. loads MBIST_RUN, reads its bypass bit and waits 200 ``tck`` cycles in
   Run-Test/Idle,
#. loads MBIST_STATUS and polls it until every done bit is set, and compares
   the whole register with the expected value.

Every instruction load must shift out the map's capture value, and every data
register read shifts ones in behind the register, which must appear exactly
after the map's length.

The script runs the bench 44 times, four at a time (``--jobs``). The first
run has no fault and must read every done bit and no fail bit. The second
gives the macro models three faults at once: the coupling fault that March
C- finds only in its last element in ``u_slice3/u_tags.u_macro`` (status bit
32), and stuck bits in ``u_slice0/u_stage_lo.u_macro`` (bit 6) and
``u_slice5/u_masks.u_macro`` (bit 47), the first and the last flag. Then each
of the 42 macros gets the coupling fault on its own and must raise exactly
the bit that the map gives it, so every entry of the map is simulated. The
macros are named as in the map, and the script hands them to the models with
one wildcard after the slice, which also matches a netlist that renamed the
levels inside a slice. ``--no-sweep`` leaves out the 42 runs, and ``--stage``
selects the final netlists (default), the synthesized ones or the RTL.

.. code-block:: text

   scripts/sim_bist.py
   scripts/sim_bist.py --stage synth --no-sweep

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
wrong path. Each of the eight sessions takes about 30 seconds on four
threads at 596,000 instances.

Two parts of the setup follow the levels' constraints as sign-off applies them:

* The port budgets count from the register nearest the mean clock arrival
  of the top's own registers, as in the top's sign-off, where a slice is a
  timing view and adds no register. The slices' registers are left out of
  that mean while the constraints are read. Counted with them, the mean of
  the sixth routed top came 10.5 ps earlier at FF and 16.7 ps at SS, which
  made every input's hold look that much worse and its setup that much
  better.
* Each slice's reset synchronizer is timed as the slice's constraints time
  it: from the slice's own ``rst_n`` pin to the first stage, within the
  slice's ``set_max_delay`` (640 ps) with clock latency ignored, and without
  a hold check. The script takes the bound from the slice's constraints and
  fails if they no longer hold it in that form. The paths start again at
  each copy's pin, so the top's share of ``rst_n`` up to that pin is not
  timed here. Sign-off times that share through the slice's view. Left as
  one path from the engine's pin, the two shares counted against a single
  period, which neither level's constraints ask.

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
   * - channel widths
     - top
     - at most 12 um
     - the middle channel and both channels of each row between slice
       outlines, and the west and east strips from the die edge
   * - band widths
     - top
     - the planned width
     - from the die edge to the nearest row of slices, against the width
       that the floorplan derives for each band (``south_band_um`` and
       ``north_band_um`` of ``floorplan/plan.json``), within 1 nm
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

The specification limits the channels between slices to 12 um. The
south and north bands lie along the die's edges, and the floorplan sizes each
of them from the cells that it holds and the wires along it, as the layout
flow document derives in its Top floorplan section. A band narrower than its
derivation no longer holds them, and a wider one is not the plan, so either
fails. ``--plan`` points at another floorplan's sizes. Each level is held to
the SLVT and hold-buffer shares alone, which bounds the engine as a whole.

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

We then traced the flat run's paths on the same inputs against sign-off's
reports. Its port budgets had counted from a reference register 10.5 ps
earlier at FF and 16.7 ps at SS than sign-off's, because the mean took in the
slices' registers. Its ``rst_n`` bound ran from the engine's pin to each
slice's first stage, 844.7 ps to slice 5 at SS, of which the top's share up
to the slice's pin is 766.3 ps in sign-off's report. Sign-off passes that
share by 0.8 ps, because the view gives ``rst_n`` a setup of -127 ps against
``clk`` at that slew. Both parts now follow the levels' constraints as
sign-off reads them, and the layout targets hold each band to its planned
width. The same inputs then gave:

.. list-table:: Sixth routed top, flat timing and layout targets as revised
   :header-rows: 1

   * - figure
     - before
     - after
     - sign-off
   * - ``func`` setup at SS
     - -238.6 ps, ``rst_n`` into slice 5's synchronizer
     - -180.7 ps, ``host_rsp_data[117]`` into the intake register
     - -178.3 ps on the same path
   * - slice reset synchronizers at SS
     - -238.6, -152.6 and -103.9 ps in slices 5, 2 and 4, from the engine's
       pin
     - +514.0 ps or more, from each slice's pin
     - the top's share +0.8 ps through the view
   * - ``func`` setup at FF
     - +9.1 ps
     - -1.2 ps, ``host_wr_ready`` into the write register (11 endpoints)
     - -2.2 ps (16 endpoints)
   * - ``func`` hold at FF
     - -17.8 ps, 520 endpoints
     - -7.1 ps, 40 ``host_rsp_data`` inputs
     - -8.3 ps, 64 ``host_rsp_data`` inputs
   * - ``func`` hold at SS
     - -4.2 ps, 3 endpoints
     - +8.0 ps
     - passes
   * - other modes
     - ``capture`` setup -159.5 ps at SS (``rst_n`` held), ``bist`` as
       ``func``, ``shift`` setup +121.0 ps at SS and hold as ``func``
     - ``capture`` and ``bist`` as ``func``, ``shift`` setup +121.0 ps at SS
       and hold as ``func``
     -
   * - layout targets, top
     - fail: the south band of 28.08 um against 12 um
     - pass: the south band 28.08 um and the north band 47.52 um at their
       planned widths, channels and west strip 10.8 to 11.664 um, east strip
       1.296 um
     -

All 520 hold misses of the earlier run at FF ended in the host merge's input
registers, and each of the 400 worst, reported in full, started at a host
port input:

.. list-table:: Flat hold misses at FF, sixth routed top
   :header-rows: 1

   * - path
     - endpoints, worst, before
     - after
     - cause
   * - ``host_rsp_data`` into ``u_host_merge.intake_data``
     - 360, -17.8 ps
     - 40, -7.1 ps
     - layout, as in sign-off
   * - ``host_wr_ready`` into ``u_host_merge.write_word``
     - 154, -6.3 ps (and 3 at SS, -4.2 ps)
     - pass
     - the reference register
   * - ``host_rsp_tag`` into ``u_host_merge.intake_tag``
     - 4, -6.6 ps
     - pass
     - the reference register
   * - ``host_rd_ready`` into ``u_host_merge.host_rd_valid``
     - 1, -2.9 ps
     - pass
     - the reference register
   * - ``host_rsp_valid`` into ``u_host_merge.host_rsp_ready``
     - 1, -2.5 ps
     - pass
     - the reference register

The misses left are those that sign-off reports. The intake register is
clocked through its gate (``u_host_merge.u_intake_gate.u_icg``) and four
more buffers at 440.3 ps at FF, 96.5 ps after the reference register, while
the hold cells of each input add too little. For bit 230, ``hold46372``,
``port_buffer41572``, ``hold51930`` and ``hold66169`` take 104.1 ps where
111.2 ps are needed:

.. code-block:: text

   343.79  343.79   clock network delay (propagated)
     0.92  344.72 v host_rsp_data[230] (in)
    20.94  365.66 v hold46372/Y (HB2xp67_ASAP7_75t_R)
    17.95  383.61 v port_buffer41572/Y (BUFx2_ASAP7_75t_R)
    41.35  424.95 v hold51930/Y (HB3xp67_ASAP7_75t_R)
    22.88  447.83 v hold66169/Y (HB2xp67_ASAP7_75t_R)
   440.29  440.29   clock network delay (propagated)
     8.00  448.29   clock uncertainty
     6.72  455.01   library hold time
            -7.13   slack (VIOLATED)

The seventh routed top (flow of ae4c7d6, the tree on M6 and M7), with
sign-off's netlists and parasitics from its whole run, by ``make checks``
(6 min 30 s, beside that run):

.. list-table:: Seventh routed top
   :header-rows: 1

   * - check
     - result
   * - test descriptions
     - pass: 12 slice chains and 108 engine chains as stitched, 42 macros in
       the map
   * - scan shift, slice and engine
     - pass: every chain as described
   * - BIST
     - pass: 42 of 42 clean, the three faults found, and each macro faulty
       on its own raises exactly its own flag
   * - reset
     - pass
   * - flat timing
     - fail: ``func`` SS setup -146.4 ps (``host_rd_ready`` into
       ``host_rd_addr[45]``; sign-off -144.8 ps on the same endpoint) and FF
       hold -4.8 ps on ``intake_data[134]`` (sign-off -6.3 ps); capture and
       BIST as func; ``shift`` SS setup +55.6 ps and FF hold -4.8 ps
   * - layout targets, top
     - pass: every channel within 12 um, the bands at their planned 28.08 and
       47.52 um, hold buffers 4.93% of cell area (16,897 cells), SLVT 9.3%
   * - clock tree, slice
     - pass: 247.5 to 289.4 ps (42.0 ps) at SS, 151.6 to 179.2 ps (27.6 ps)
       at FF
   * - clock tree, top
     - fail: 498.9 to 669.9 ps and a spread of 171.1 ps at SS, 323.2 to
       461.8 ps and 138.6 ps at FF

.. list-table:: Eleventh routed pass (flow of 6d40893), with the
   parasitics of both levels' whole sign-off runs (slice from d475774, top
   from c316dab), ``make checks`` run script by script
   :header-rows: 1

   * - check
     - result
   * - test descriptions
     - pass: 12 slice chains of 1,333 and 1,334 flops (16,003), 108 engine
       chains of 1,199 to 1,335 (139,170 scan flops), 42 macros in the map
   * - scan shift, slice and engine
     - pass: every chain as described
   * - BIST
     - pass: 42 of 42 clean, the three faults found, and each macro faulty
       on its own raises exactly its own flag
   * - reset
     - pass
   * - flat timing
     - fail: ``func`` SS setup -132.3 ps (TNS -165.9 ns), capture and BIST
       as func; FF hold +2.9 ps and ``shift`` SS setup +33.7 ps pass
   * - layout targets, slice
     - fail: 62.2% of the core against 62%; hold buffers 4.88% of cell
       area, SLVT 13.6%
   * - layout targets, top
     - fail: hold buffers 7.16% of cell area (24,698 cells) against 7%;
       every channel within 12 um, the bands at their planned 28.08 and
       47.52 um, SLVT 6.1%
   * - clock tree, slice
     - pass: 264.8 to 309.2 ps (44.5 ps) at SS, 160.4 to 187.7 ps (27.3 ps)
       at FF
   * - clock tree, top
     - fail: 469.9 to 621.5 ps and a spread of 151.7 ps at SS, 288.6 to
       409.7 ps and 121.1 ps at FF

The same layouts once the simulations read the test descriptions, written by
``make test-descriptions`` from the signed-off slice's final DEF and the sixth
top's (flow of b89aca7), with the slice's sign-off netlist from cf64169 and
the top's from b89aca7:

.. list-table:: Test descriptions
   :header-rows: 1

   * - check
     - result
   * - test descriptions
     - pass: 12 slice chains of 1,332 and 1,333 flops (15,992), 108 engine
       chains of 1,199 to 1,334 registers (139,103 scan flops and 108 input
       stages), each as the stitching stage described it; 4 instructions,
       48 status bits and 42 macros in the map; 11 s
   * - scan shift, slice
     - pass: 12 chains as described, each first bit at its length, 3 s
   * - scan shift, engine
     - pass: 36 top chains and 12 slice chains as described, 108 chains
       shifted, 13 of 1,199, 23 of 1,200, 24 of 1,333 and 48 of 1,334
       registers, 10 s
   * - BIST, final netlists
     - pass: IDCODE 0x10005001, the instruction capture, every register
       length and the 12 unnamed codes as the map gives them; 42 of 42 clean;
       the three faults read as bits 6, 32 and 47 (status 0x80010000007f);
       each of the 42 macros faulty on its own raises exactly its own bit;
       44 runs in 157 s
   * - BIST, synthesized netlists and RTL
     - pass, clean and with the three faults (``--no-sweep``)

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
   * - test descriptions
     - the slice's stitching description with flops 100 and 400 of chain 3
       swapped
     - fail: ``scan_in[3]: 1333 flops in the layout and 1333 described,
       apart from position 100``, and no file written
   * - scan shift
     - the slice's chain file with flops 100 and 400 of chain 3 swapped
     - fail: chain 3 wired apart from its description from position 100,
       11 of 12 chains as described
   * - scan shift
     - the engine's chain file with chain 80 marked not inverting
     - fail: chain 80 shifts with 256 mismatches
   * - BIST
     - the register map with the macros of bits 11 and 12 (``u_slice0``'s
       tags and masks) swapped
     - fail: the masks macro, which the map puts at bit 11, raises bit 12,
       and the tags macro the reverse, 40 of 42 macros as mapped
   * - BIST
     - the register map with MBIST_STATUS given code 1010
     - fail: the status reads 0x0000fffffffffffe before the run, a bypass
       register followed by the ones shifted in, and code 1001, which the map
       leaves unnamed, is longer than the 1-bit bypass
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
   * - layout targets
     - the sixth routed top's final DEF with the north row 2.16 um further
       north
     - fail: middle channel 12.96 um, north band 45.36 um against 47.52 um
   * - layout targets
     - the same DEF with both rows 2.16 um further north
     - fail: south band 30.24 um against 28.08 um, north band 45.36 um
   * - layout targets
     - the sixth routed top's plan with a north band of 45.36 um
     - fail: north band 47.52 um against 45.36 um
   * - layout targets
     - the same plan without the south band's width
     - fail: the plan gives no ``south_band_um``
   * - flat timing
     - a copy of the slice's constraints without the hold exception on
       ``rst_n``, given to the script's reading of the slice's bound
     - fail: the slice's constraints no longer bound ``rst_n`` as the flat
       run repeats it
   * - clock tree
     - trial slice with a quick tree
     - pass, insertion up to 382.6 ps, spread 45.2 ps at SS
   * - clock tree
     - trial top with a quick tree (81 levels deep)
     - fail: insertion up to 4,065 ps, spread 1,095 ps at SS
   * - clock tree
     - trial slice, placed, without a tree
     - fail: insertion over 11 ns
