Top: first clock trees and global routes
========================================

These runs took the placed top through the tree stage and into the route
stage for the first time, on the slice's routed views. Each is
``make -f flow/common/stages.mk LEVEL=scatter_engine`` to ``route``, some
with ``BLOCK_FIXED=1`` and another build folder so that the slice's own work
went on beside them.

Placement
---------

Two RTL changes came before the tree. The port hold was an OR of two reset
registers in the middle channel, and it reached ``host_wr_valid`` 54 ps late
and ``in_ready`` 27 ps late. It is now a register with a copy at each edge
(7671bc3). Every scan input now enters a register first, so the far slices'
chains and the top's own chains no longer cross the die within the port's
budget (-85 ps at slice 5 before). Placed WNS went from -85.2 ps to -40.2 ps
(aa89da3), with the worst path from ``write_word`` to ``host_wr_data``.

The tree
--------

The first tree (aa89da3) reached the top's 43,204 registers at 605 to 656 ps
(late, SS), because the builder balances each slice's clock pin against the
264 ps of insertion delay in the slice's timing view. With the SDC's 5% early
and late derates on that depth, paths between branches lose about 50 ps, and
integrated clock gates stood 190 to 260 ps ahead of their registers:

::

   u_host_merge.gen_write[6].u_gate.u_icg/ENA   1031.89  1239.61  -207.73 (VIOLATED)

Hold repair then found 10,997 endpoints short at FF and inserted 22,339
buffers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - median latency (ps)
     - WNS after the tree stage (ps)
     - TNS (ns)
     - hold buffers
   * - working tree after 7671bc3
     - first tree, hold margin 15 ps
     -
     - -193.7
     - -14.5
     - 23,808 (stopped at its limit)
   * - aa89da3
     - hold margin 5 ps
     - 622
     - -211.0
     - -66.2
     - 22,339
   * - dbc05c7
     - write and read registers on load enables, output pins in the middle
       180 um, repair kept out of the column channels
     -
     - -181.5
     - -126.1
     - 24,070
   * - 6b9ff41, pins in the middle 180 um
     - chains stitched after the tree by leaf buffer
     -
     - -240.3
     - -233.8
     - 8,196
   * - 6b9ff41
     - trunks on M5 to M7, tree cells at most 150 um apart, pins spread again
     -
     - -138.0
     - -133.4
     - 8,086

16,623 of the hold buffers of the first rows fed scan inputs: shift hops
between flops of different branches. Stitching the chains after the tree, with
the flops of each leaf buffer kept together, cut the buffers to about 8,000.
The tree settings come from trials on a copy of the placed database, which
measured the median latency at 645 ps with the clock nets on the signal
layers and 573 ps with the trunks on M5 to M7 and cells at most 150 um apart.

The host port stays the worst path. ``host_wr_ready`` comes at 65% of the
period and must reach 576 load enables, and the write register's clock
arrives about 90 ps before the mean arrival that the budget counts from:

::

   host_wr_ready (in)                                     1089.40
   u_host_merge.write_word[529]$_DFFE_PP_/D                1404.47
   clock network delay (propagated)              552.75   1192.75
                                                           -252.19   slack (VIOLATED)

Global routes
-------------

Every route stage so far stopped on congestion:

.. list-table::
   :header-rows: 1

   * - run
     - where
     - message
   * - aa89da3
     - after the tree stage put 557 repair buffers in the channel between
       slices 4 and 5
     - 1,113 nets to cross 993 tracks there
   * - dbc05c7 (repair kept out of the channels)
     - the north band east of the middle, the middle channel near x = 165 um
       and the south band over the middle column
     - 5% of the die over capacity, up to 149%
   * - 6b9ff41, pins in the middle 180 um
     - a vertical cut through the middle column
     - 5,437 nets to cross 5,058 tracks
   * - 6b9ff41, pins spread, 10% layer reserve
     - first global route
     - 7% of the die over 115%, up to 136%, no edge short: passes
   * - the same, after the repair on the global routes
     - the middle channel near (212, 186) um
     - 11% of the die over, up to 305%, and the router stopped

On the global routes the south row's relay wires to the north band read up to
660 ps short, with a BUFx12f taking 784 ps into 46 fF, and the repair there
buffered them into the middle channel. Without the setup step it still
reached 312%. The first routed pass of the top therefore repairs only hold
on the global routes (``ROUTE_REPAIR = hold``) and is routed with its setup
misses.

Not checked
-----------

None of these rows was routed in detail, so no figure here comes from
extracted wires. The relay wires' delay on the global routes was not traced
to its layers.
