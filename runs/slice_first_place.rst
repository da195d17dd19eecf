Slice: first placements of the real netlist
===========================================

The slice was placed for the first time once ``scatter_slice.sv`` existed,
and again on the RTL of commits 0e58197 and 475affc. Every run reached
placement with the floorplan of the layout flow document: a die of about
172 um by 171 um, all seven macros by query, taps on every row and the grid up
to the M6 supply pins.

Chains over their limit
-----------------------

The netlist has 15,603 flops, all on ``clk``, and the package gives the slice
10 chains of at most 1,500. The stitch at first stopped on that:

::

   Error: place.tcl, 11 scan: 15599 flops do not fit 10 chains of 1500

We changed it to stitch the chains anyway (1,560 and 1,561 flops) and leave
the failure to the floorplan check, so that placement, the timing views and
the top could go on. The check now fails on exactly that:

::

   check_floorplan: scatter_slice: FAIL chains: longest chain 1561, at most 1500
   check_floorplan: scatter_slice: 55 passed, 1 failed

The limit holds only with 11 chains a slice (``SLICE_SCAN_CHAINS``, and the
engine's scan ports with it) or with fewer flops. This is left to the
specification.

Timing at placement
-------------------

Timing is at the slow corner with the SDC of the constraints folder, its
uncertainties and 5% OCV, ideal clocks and wires estimated from placement.
Only ``repair_design`` has run, so long wires are buffered for slew alone.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - worst paths
   * - 0e58197
     - -305.6
     - -192.7
     - ``u_sequencer.addr_outside``, ``u_pack.hl_valid``
   * - 475affc
     - -181.0
     - -177.5
     - ``u_pack.hl_valid``, ``u_pack.window_data``

The worst path of 475affc runs from ``u_pack.queue_addr[0][4]`` through 17
gates to ``u_pack.hl_valid``. To see what placement leaves to the later
stages, we ran ``repair_timing -setup`` on each placed design in a separate
session (not part of the flow):

.. list-table::
   :header-rows: 1

   * - placed design
     - constraints
     - WNS after repair (ps)
     - TNS after repair (ns)
   * - 0e58197
     - SDC as committed then, ``scan_en`` free
     - -205.5
     - -96.2
   * - 0e58197
     - the same with ``scan_en`` held at 0
     - -66.3
     - -28.0
   * - 475affc
     - SDC of dcd9d5b, which leaves ``scan_en`` setup to the shift mode
     - -14.7
     - -0.88

So the slice is close to meeting at placement. The remaining misses are in
``u_pack`` and ``u_sequencer`` and belong to their RTL.

Early sign-off
--------------

``signoff run --early`` on the placed DEF of 0e58197 passed the tap rule on
all 85,601 cells and failed on the constraints' exceptions: two without a
reason and three that match no path. On the placed DEF of 475affc, with the
constraints of that commit, every early check passed (SIGNOFF PARTIAL), the
tap rule on all 79,847 cells.

Not checked
-----------

No clock tree, routing or DRC has run. The hold figures (+18 ps) are with
ideal clocks.
