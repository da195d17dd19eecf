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

On the fifth routed top (flow of aea9241) the check failed four chain rules
(2,819 flops on no chain). Each relay group's new ``bist_done_q`` is a chain
flop whose output also feeds the first stage of ``mbist_top``'s done
synchronizer, a plain flop, and the trace took every plain flop's ``D`` for
a possible next stop, since the RTL's input stage ahead of each chain is
one. It then found two and stopped. The trace now takes a plain flop only
where its name matches the input stage (``SCAN_INPUT_STAGE``), and the top
passes 45 of 45. A chain flop was then damaged on purpose: in a copy of the
routed DEF, ``gen_relay[0].rsp_data_q[121]`` became a plain flop of the same
size (``SDFHx1`` to ``DFFHQNx1``):

::

   check_floorplan: scatter_engine: FAIL chains: every chain from scan_in to a lockup latch at scan_out (chain 85 does not end in a lockup latch at scan_out[85], and 0 more)
   check_floorplan: scatter_engine: FAIL chains: every scan flop on a chain (4 not)
   check_floorplan: scatter_engine: FAIL chains: chain description matches the layout
   check_floorplan: scatter_engine: 42 passed, 3 failed
