Hand-off views of both levels
=============================

``make handoff`` gathers what chip integration needs of each level under
``build/handoff/LEVEL`` and then reads it back. Most files are copies of
what the final and views stages already wrote. The constraints are new: the
SDC of each sign-off mode is read by the router on the final database with
its parasitics and written out again as the timer holds it, so the port
budgets name the reference register that this layout gives, and the files
no longer source the sign-off helper that the committed constraints use.
The flow's own SDC, written in no sign-off mode, is not handed off.

We ran the hand-off on the top's sixth routed pass (flow of b89aca7) and on
the slice whose views that pass was built on, four threads a session. The
slice's stages ran in place, and the top's in a folder of links to the sixth
pass's stage files, so that make wrote its keys and GDS beside them. Every
stage of both levels was up to date by its key. The first run rebuilt each
GDS under its new key: the slice's came out byte for byte the same as
before, and the top's, with the slice merged, the same as the sixth pass's
(sha256 d3452188...). After the fix under GDS below, one run rebuilt the
slice's GDS once more under its corrected key, again unchanged, and the
next rebuilt neither and took 109 s: 19 s for the slice, 40 s for the top
and 50 s for the reading. ``make handoff`` from
a clean checkout, which first runs the whole flow of both levels, was not
run.

On the ninth pass (the slice of 5709521 and the top of d64b3d6), ``make
handoff THREADS=8`` took 3 min 46 s. The slice's stages from placement on
ran again after a comment change in its settings, its GDS came out unchanged,
and no stage of the top ran again. Every view of both levels read back
without a message (``check_handoff: PASS``); the top's func SDC reads setup
-136.5 ps and hold +10.0 ps as written and as read.

What is handed off
------------------

.. list-table::
   :header-rows: 1

   * - view
     - files
     - slice (MB)
     - top (MB)
     - read back
   * - database and DEF
     - ``LEVEL.odb``, ``LEVEL.def``
     - 174.8, 101.2
     - 400.2, 275.0
     - no
   * - GDS, the top's with the slice's merged
     - ``LEVEL.gds``
     - 118.9
     - 417.9
     - once, by hand (below)
   * - abstract
     - ``LEVEL.lef``
     - 0.1
     - 48.2
     - pins against Liberty and netlist
   * - Liberty at SS, TT and FF
     - ``LEVEL_SS.lib`` and so on
     - 2.0 each
     - 5.0 to 5.1 each
     - pins at every corner; SS and FF timed at the top
   * - netlist, with fill, decap and tap cells
     - ``LEVEL.v``
     - 17.1
     - 40.9
     - linked; the top's slice copies checked
   * - parasitics, one file for every corner
     - ``LEVEL.spef``
     - 98.1
     - 337.0
     - every loaded net annotated
   * - constraints of func, shift, capture and bist
     - ``LEVEL_MODE.sdc``
     - 0.3 to 0.4 each
     - 1.1 each
     - every command accepted, slack as written

Parasitics
----------

The kit's extraction rules hold one model (``DensityModel 0`` only), and
the tech LEF has no corner of its own, so an extraction at TT or FF gives
the same file as one at SS. The final stage extracts once and reads that
file for both of its corners, and sign-off does the same: its three SPEF
files of the top's run from b89aca7 are byte for byte equal. One
``LEVEL.spef`` is therefore handed off for all three corners, not three
copies.

The handed-off file is the final stage's extraction, not sign-off's. Over
the top's 130,785 nets the two differ: 448.6 pF against sign-off's 411.6 pF
of total net capacitance (9.0% more), and 74.41 against 75.55 MOhm of
summed resistance (1.5% less). Sign-off sets the platform's via resistances
on the cut layers before it extracts, and the tech LEF has none. Timed with
the handed-off SPEF and SDC, the top's func mode reads -187.8 ps of setup
and +2.0 ps of hold over SS and FF, the final stage's figures, where
sign-off reads -178.3 ps at SS and -8.3 ps at FF. The SDC's reference
register differs as well: sign-off picks one at each corner on its own
extraction, and the hand-off one nearest the mean arrival at SS and FF
together on the flow's.

GDS
---

The top's GDS has the slice merged. In ``scatter_engine.gds`` the cell
``scatter_slice`` is placed six times and holds 1,084,220 instances of 375
cells and 883,122 shapes on 13 layers. KLayout's layout comparison found it
equal, instance for instance and shape for shape, to the top cell of the
slice's own GDS; the only difference it reports is the six layers that
only the top uses (its M7 to M9 and the vias below them, 65/0 to 90/0), on
which the slice cell has no shape. With one shape of the slice's copy
erased, the same comparison reports it. This comparison is a one-off and
is not part of ``make handoff``.

The GDS stage is now keyed by content, as the other stages are, where it
used to run again whenever ``gds.py`` was newer than the GDS, which it is in
every fresh checkout. It also writes the new GDS aside and replaces the old
one only when the content differs, and a touched ``gds.py`` rebuilds
nothing. The first hand-off showed the slice's GDS rebuilt twice, once for
the slice and once from the top's stages, under two different keys. The
sub-make that the top starts for the slice inherited the top's
``BLOCK_LEF``, since the list of the top's own settings was built with
``filter-out``, which read make's ``%D`` and ``%F`` in ``.VARIABLES`` as
patterns and so kept every name ending in D or F off it (``BLOCK_LEF``,
``PLACE_AREA_PER_PERIOD``, ``PINS_CENTRED`` and three more). With each name
looked up on its own, both sides give the slice's GDS the same key. Before
and after these runs, every file of the slice's build had the same sha256,
and the one new file was the GDS key.

Reading
-------

``scripts/check_handoff.py`` reads each level in fresh router sessions,
loading the views as the flow does. One session reads the abstract and the
Liberty at all three corners. One session a mode links the netlist with the
kit's cells at SS and FF (at the top with the slice's handed-off abstract
and Liberty), reads the SPEF and the mode's SDC, and times the result. Any
warning fails a line unless it names only objects that the kit or the design
explains: the macros' typical Liberty read for a second corner, three arcs of
the kit's FF Liberty, fill, decap and tap cells without Liberty, the engine's
constant byte enables, and the slice's ``scan_en`` and ``rst_n`` pins where
a mode holds them constant. All 49 lines passed::

   handoff scatter_slice SS: liberty_pins 755 missing 0 extra 0 direction 0 messages 0 ok
   handoff scatter_slice func spef: unannotated_drivers 50 with_load 0 partial 0 messages 0 ok
   handoff scatter_slice shift sdc: read/written worst_slack_max 28.7217/28.7217 worst_slack_min 11.8494/11.8494 tns_max 0.0000/0.0000 tns_min 0.0000/0.0000 messages 0 ok
   handoff scatter_engine lef: signal_pins 1968 supply_pins 2 messages 0 ok
   handoff scatter_engine slices: copies 6 (u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5) messages 0 ok
   handoff scatter_engine u_slice3: pins 755 open 0 inputs_not_driven_once 0 outputs_with_other_drivers 0 messages 0 ok
   handoff scatter_engine func spef: unannotated_drivers 6 with_load 0 partial 0 messages 0 ok
   handoff scatter_engine func sdc: read/written worst_slack_max -187.8311/-187.8311 worst_slack_min 1.9645/1.9645 tns_max -190253.7304/-190253.7304 tns_min 0.0000/0.0000 messages 0 ok
   check_handoff: PASS

The slice's 755 signal pins agree in name and direction between its
abstract, its Liberty at each corner and its netlist, and so do the top's
1,968. Every signal pin of each of the six slice copies is on a net, every
input net has one driver, and every output is the only driver of its net.
The drivers without parasitics drive nets with no load, so those nets have
no wire. In the slice, 38 are inverted carry outputs of full adders and 12
are buffers fed by a tie cell whose outputs reach nothing. At the top they
are six inverters, one in each
``u_host_merge.gen_slice[N].gen_stream[1].u_queue``. Each mode's SDC, read
on the netlist, times exactly as the mode's own constraints did on the
database when the file was written.

The reading was tried on two bad copies of the hand-off. With the top's
netlist connecting ``in_valyd`` instead of ``in_valid`` on ``u_slice0``, it
failed: the link warned that the slice has no such pin, ``u_slice0`` showed
one open pin, and the SPEF reading warned six times of a pin that the net
lacks::

   handoff scatter_engine func netlist: ports 1968 missing 0 extra 0 direction 0 messages 2 FAIL
   handoff scatter_engine u_slice0: pins 755 open 1 inputs_not_driven_once 0 outputs_with_other_drivers 0 messages 0 FAIL
   handoff scatter_engine func spef: unannotated_drivers 6 with_load 0 partial 0 messages 6 FAIL
   check_handoff: FAIL

With ``in_data[0]`` renamed ``in_dota[0]`` in the slice's func SDC, the
three commands that named it were reported, and the reading failed
although the slack did not change::

   handoff scatter_slice func sdc: read/written worst_slack_max 19.9347/19.9347 worst_slack_min 11.8494/11.8494 tns_max 0.0000/0.0000 tns_min 0.0000/0.0000 messages 3 FAIL
   check_handoff: FAIL

What was not read
-----------------

- The databases and DEFs are copies of the final stage's and were not read
  back. The database is in the router's own format, so other tools need the
  DEF.
- The GDS files were read only by the one-off comparison above.
- The TT Liberty was compared on pins but not timed, and no Liberty's arcs
  were compared with the netlist's timing.
- The Liberty of each level is one timing model a corner, written with the
  flow's constraints (``test_mode`` held at 0, ``scan_en`` free), not one a
  mode. At the top, a mode that holds the slice's ``scan_en`` or ``rst_n``
  therefore times the slice as in the flow's mode, and what those pins switch
  inside the slice is not seen. The top's Liberty has no arc to
  ``test_mode`` and none to the 64 constant ``host_wr_be`` outputs.
- The netlists have no supply connections.
- The top's hand-off carries its pass's open items (``signoff/pending``).

``make handoff`` ran again on the seventh pass (flow of ae4c7d6) and passed
in 2 min 24 s, with the top's SDC of each mode timed as written on the
database: setup -147.7 ps and hold +0.3 ps in func, as the final stage
reads.
