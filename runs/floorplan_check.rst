Floorplan check on a damaged layout
===================================

``scripts/check_floorplan.py`` must fail where the layout breaks the
floorplan. Besides the chains over their limit, which it finds on both levels
as built, we damaged a copy of the slice's placed DEF of 475affc in two
places: ``u_data_lo`` turned from FN to N, so that its pins face the west
edge, and ``in_data[0]`` moved from the south edge to the north edge.

::

   $ python3 scripts/check_floorplan.py scatter_slice --def build/pnr/bad/placed.def
   check_floorplan: scatter_slice: FAIL macros: u_data_lo faces N, planned FN
   check_floorplan: scatter_slice: FAIL macros: u_data_lo pins face east
   check_floorplan: scatter_slice: FAIL pins: every pin on its edge (1 not, such as in_data[0] on the north edge)
   check_floorplan: scatter_slice: FAIL chains: longest chain 1561, at most 1500
   check_floorplan: scatter_slice: 52 passed, 4 failed

It exited with 1. On the undamaged DEF only the chain length fails.

.. list-table::
   :header-rows: 1

   * - input
     - passed
     - failed
   * - slice as built
     - 55
     - 1 (chain length)
   * - slice, damaged
     - 52
     - 4
   * - top as built
     - 45
     - 1 (chain length)

A FAIL line states the rule, not what was found, so "u_data_lo pins face
east" above reads as that rule failing. The keep-outs, utilization and layer
rules were not damaged in this test.

On the third routed top (flow of 32eacef) the check first failed five chain
rules, six chains, 2,395 flops and 29 slice outputs, where the repairs had
put the kit's clock inverters (``CKINVDC``) on scan paths and the trace did
not pass them. From af3994a the trace passes them, and a slice's scan
output may reach its port through inverters in pairs; the top then passes
45 of 45.

The rule that an odd number of inverters fails a slice's output was then
damaged on purpose. In a copy of the routed DEF of the flow of 3496134, the
port buffer between slice 0's ``scan_out[0]`` and the top's ``scan_out[0]``
was made an inverter of the same drive (``BUFx2`` to ``INVx2``):

::

   check_floorplan: scatter_engine: FAIL chains: every slice chain on top ports of its own (u_slice0 to scan_out[0], and 0 more)
   check_floorplan: scatter_engine: 44 passed, 1 failed

The undamaged DEF passes 45 of 45.
