Slice: clock tree, route and GDS
================================

The slice now runs past placement through four more stages: ``cts`` (tree,
then setup and hold repair at SS and FF), ``route`` (global route, repair on
its wires, fill, detailed route), ``final`` (rule check, database and DEF,
extraction, timing at both corners) and ``gds``. The views for the top come
from the final database. ``make gds-slice views-slice`` takes the slice from
synthesis to its views in three to four minutes on four threads, of which the
detailed route takes 20 seconds.

The RTL moved under every run, since the front and back end of the slice were
being retimed at the same time. The runs below are on working trees from
fde2f97 to 370d61d, each synthesized afresh, so their timing differs by netlist as much
as by layout.

Macro clocks
------------

The first tree left each macro's clock pin on its own clock gate, as the RTL
has it. The builder balanced those gated branches against the registers, and
the macros came out within the registers' spread at SS (early and late
arrival, ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ps)
   * - registers
     - 248 to 311
   * - macro clock pins
     - 257 to 311

We then held the macros' clock pins off the tree and put them back once it
stood. With no sink left behind them, the macro
gates were not balanced at all, and the macros were clocked 433 to 696 ps
after the edge. Hold repair then needed 7,622 buffers against 3,454, so the
flow keeps the macros on their gates and reports each macro clock arrival in
``cts.log``.

Pins of the staging macros
--------------------------

On a netlist whose die put ``u_stage_lo`` at x = 74.79 um, the detailed route
stopped with 787 violations after seven rounds, all on M4 at the left pins of
``u_stage_lo`` and the right pins of ``u_stage_hi``:

::

   violation type: Metal Spacing
   	srcs: net:u_stage_lo._022_ net:VSS
   	bbox = (74.8190, 1.9680) - (74.8380, 2.0160) on Layer M4

The router stopped with 787 violations left after seven rounds.

The pins are 24 nm squares at the macro's edge, with the macro's own M4
supply bars 24 nm inside. At that x an M5 track runs right over the pin
column, and a via from it puts its M4 landing within spacing of the bar. The
die of the earlier run had put the same macro 0.216 um further east, off that
track, and routed clean. The route stage now puts an M5 blockage over each
macro's pin column before the global route and removes it after the detailed
route, so the pins are reached along M4 from outside.

.. list-table::
   :header-rows: 1

   * - detailed route on the same global routes
     - violations left
   * - as it was
     - 787
   * - vias kept inside the M4 pins
     - 801
   * - M5 kept off the pin columns
     - 1

The one left is between two macros (below). The blockages first stayed in the
final database and met the M5 straps, which the rule check counted as two
more faults, hence their removal after the route.

Stacked macros
--------------

The rule check of the final stage finds three M4 spacing faults where a data
macro stands on a tag or mask macro:

::

   violation type: Metal Spacing
   	srcs: inst:u_data_hi.u_macro inst:u_masks.u_macro
   	bbox = (157.4020, 101.1040) - (165.5620, 101.1360) on Layer M4

The floorplan places the lower macro flush under the upper one, 32 nm apart,
while M4 shapes wider than 25 nm need 72 nm. The floorplan must leave at least
that gap. Sign-off's own routing check did not count these (below).

Ports and hold at sign-off
--------------------------

``signoff run --only timing`` on the database of the fourth row below failed
two ways besides the RTL's setup paths:

::

   fail port_buffers: 23 ports meet logic with no buffer or pad between: in_data[0], in_data[1], ...
   fail setup/func/SS: -0.01293 ns (at least 0), u_sequencer.lane_size_step[3][0]$_DFFE_PP_/QN to
        u_sequencer.desc_record[3][16]$_DFFE_PP_/D; 66 of 33389 endpoints miss, by 0.1705 ns in all

Its hold slack at FF was +1.8 ps, where the flow had read +4.5 ps with a
margin of 8 ps. Inputs such as ``in_data[0]`` fed a NOR2 beside their hold
buffer, and outputs such as ``req_valid`` came straight from a gate. The tree
stage now puts a BUFx2 on each port whose net meets anything but a buffer or
an inverter (416 of them on the last netlist), keeps them from repair, and
the hold margin is 15 ps. The first timing run with all twelve sessions at once
was killed for memory (about 3 GB a session beside other work), so
``make signoff-slice`` runs four jobs at a time.

Runs
----

Setup is at SS with 5% OCV and the SDC's uncertainty, and hold is the worse of
SS and FF. The ``cts`` and ``route`` figures are on estimated wires, the final
ones on extracted wires. The hold and SLVT shares are from
``scripts/check_layout_targets.py`` on the final DEF.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - router faults
     - hold buffers
   * - setup margin 5 ps
     - final
     - -7.3
     - -0.197
     - +5.9
     - 1
     - 6,060 (3.2%)
   * - margin 15 ps, pins blocked
     - final
     - -1.1
     - -0.004
     - +5.7
     - 5
     - 
   * - margin 15 ps, blockages removed
     - final
     - 0.0
     - 0.000
     - +5.6
     - 3
     - 4,925 (2.6%)
   * - the same on later RTL
     - final
     - -16.9
     - -1.163
     - +4.5
     - 3
     - 4,575 (2.4%)
   * - port buffers, hold margin 15 ps
     - final
     - +21.2
     - 0.000
     - +12.4
     - 3
     - 8,198 (4.4%)

The fourth row missed on ripple-carry chains of FAx1 cells in
``u_sequencer`` (``lane_size_step`` to ``desc_record``), twelve adder stages in
a row, which belong to the RTL and its synthesis. On the RTL of the last row
these paths meet. The last row is the database of the whole sign-off run, on the RTL of 370d61d
(60,393 cells from synthesis, a die of 165.456 um by 164.16 um). Its global
route kept every gcell edge within the 25% reserve, the detailed route ended
after five rounds with the one fault between ``u_data_hi`` and ``u_masks``,
and it stands at 60.9% utilization with 14.0% SLVT cells. Synthesis to views
took 2 minutes 38 seconds on four threads.

The tree of that run at the final stage, at the registers' clock pins with the
SDC's derates:

.. list-table::
   :header-rows: 1

   * - corner
     - latency (ps)
     - spread (ps)
   * - SS
     - 222 to 289
     - 66
   * - FF
     - 135 to 179
     - 43

Without the derates the builder reported 278 to 293 ps (14.3 ps of skew) on
estimated wires.

Sign-off of the layout
----------------------

``signoff run --only placement,routing,grid,drc,lvs`` on the final DEF and
GDS of ``build/scatter_slice`` passed all five checks in 12 minutes:

::

   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 203 s
   PASS  drc          3 of 3 items passed, 653 s
           note: the deck ran on 58 of the die's 289 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 723 s

Whole sign-off run
------------------

``make signoff-slice`` ran the whole sign-off on the last row's database,
on the RTL of 370d61d, four jobs at a time, in 73 minutes. It ended:

::

   SIGNOFF FAIL scatter_slice (not signed off): 23 passed; failed: coverage, gatesim, ir, record;
     open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing met in every mode and corner, with the worst slacks (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - ``func``
     - +28.2
     - +9.3
   * - ``shift``
     - +13.3
     - +9.3
   * - ``capture``
     - +28.2
     - +9.3
   * - ``bist``
     - +28.2
     - +9.1

Sign-off's clock figures: a mean register clock arrival of 254.5 ps at SS,
192.0 ps at TT and 156.9 ps at FF (with the SDC's driver on ``clk``), 25.2 ps
of skew, port registers within 14.0 ps of the mean, and a clock-pin slew of
34.9 ps at TT. The slice draws 51.0 mW in the workload, 34.1 mW of it in the
macros.

Placement, grid, routing, DRC, LVS, electrical (with the port buffers),
clocks, constraints, equivalence, crossings and the bench passed. These
failed:

::

   FAIL  coverage     2 of 3 items passed, 793 s
           fail branches: 88.725 % (at least 90), 480 of 541 covered; ...
   FAIL  gatesim      0 of 2 items passed, 1016 s
           fail synth/test=workload: fails from seed1: %Error: host_merge.sv:1011: Assertion failed in
                scatter_tb.dut.u_host_merge: 'assert' failed.
           fail final/test=workload: (the same)
   FAIL  ir           0 of 2 items passed, 2586 s
           fail drop/VDD: 1.0176 % (at most 0.6), 7.12 mV at u_masks.u_macro (160.186, 84.864)
           fail drop/VSS: 0.92429 % (at most 0.6), 6.47 mV at u_masks.u_macro (160.186, 84.864)
   OPEN  mutants      0 of 2 items passed, 3373 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scatter_slice: run once with --record, and commit it

The coverage and mutant figures belong to the bench, which ``tb/pending``
already lists for the mutants. The netlist simulation stops on an assertion of
``host_merge`` at time 0, with the synthesized slice as with the routed one,
so it is not the layout's. The record check fails because no run of the slice
has been recorded yet.

Static drop
-----------

Only the two 64x64 register files broke the drop limit: ``u_masks`` at 7.1 mV
and ``u_tags`` at 7.0 mV, where the staging macros read 3.5 mV and the worst
cell 3.1 mV (0.44%). Each of these files is 8.36 um wide, so the core's M5
straps, 4.32 um apart, cross it once or twice, and its 4 mW reach the M6 pins
through those few straps. The macro grid now has M5 straps of its own every
1.08 um, joined to M6. On the same netlist the flow's drop trial (estimated
power) went from 3.1% at ``u_masks`` to 2.0% at a clock gate among the cells.
The layout with the new grid, routed by the flow, kept the same three faults,
and sign-off's ir check on it (``--only ir``, from a scratch copy of the
configuration that names its files) passed:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
     - at
     - register files
     - setup at SS (ps)
     - hold at FF (ps)
   * - core straps only
     - 1.02% (7.1 mV)
     - ``u_masks``
     - 7.1 mV
     - +21.2
     - +12.4
   * - macro straps every 1.08 um
     - 0.56% (3.9 mV)
     - a clock buffer on the south edge, east of ``u_table``
     - 2.8 mV
     - +19.3
     - +9.2

The first row is the whole run's square die (165.5 um by 164.2 um), the
second the die of 179.7 um by 151.2 um that the slice has had since c5453ff,
on the same netlist. The flow's drop trial above compared the two grids on
the wider die. The slack figures are the flow's own extraction. The margin to
0.6% is small, and the cells on the south edge east of the descriptor table
now set it.

Not checked
-----------

The whole run was made before the grid change, so its ir failure stands until
the next one, which also needs ``--record`` to write the slice's first row
of ``runs/signoff.csv``. The DRC deck ran on a sample of windows only. The congestion was read from
the report's list of gcells, not from a map drawn over the layout.
