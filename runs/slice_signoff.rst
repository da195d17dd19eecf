Slice: whole sign-off on the final floorplan
============================================

``signoff run signoff/scatter_slice.toml -j 4 --record`` ran on the slice of
aa89da3 (the RTL before the front-end latency changes of fb2d44d and
b7dc382), laid out by ``make gds-slice views-slice``: 179.712 um by 151.2 um,
the tag and mask macros 96 nm below the data macros, 0 router violations. It
took 70 minutes on four jobs.

::

   SIGNOFF FAIL scatter_slice (not signed off): 26 passed; failed: record; open: gatesim;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row scatter_slice:record: remove the row
   OPEN  gatesim      20 of 24 items passed, 3163 s
           fail synth/test=bist_fault,bist_fault=u_slice3.u_tags.u_macro: fails from seed1, seed2, seed3,
             ones: BENCH FAIL, after: ERROR cycle 19578: MBIST_STATUS reads 00000000003f, expected 00010000003f

Every check that reads the layout passed, in all four modes:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +30.7 / +157.1 / +194.0 ps
   * - hold slack, func, SS / TT / FF
     - +32.0 / +20.7 / +11.8 ps
   * - clock arrival at the registers, SS / TT / FF
     - 260 / 195 / 159 ps
   * - rule check (DRC)
     - 0 violations
   * - static drop (``ir``)
     - 0.48% (3.4 mV)
   * - power at the workload
     - 50.8 mW, of which the macros 34.0 mW
   * - wire length
     - 537,690 um
   * - lines and branches covered
     - 99.5% and 98.7%
   * - mutants caught, all and control
     - 93.3% and 70.0% (bars 26 of 30 and 14 of 20)

The record check passed on its own figures (this run wrote the first rows of
``runs/signoff.csv``) and failed only on the stale pending row, which is gone.

The four gate-level failures are the two BIST fault runs on the synthesized
and on the final netlist. Sign-off flattens the slice's netlist and renames
its macro instances (``u_u_tags.u_macro``), so no macro model took the fault
that ``+bist_fault=u_slice3.u_tags.u_macro`` names, and MBIST_STATUS showed
no failing macro. The fault plusargs now take one ``*``
(``u_slice3.*u_tags.u_macro``, 8fc6ed7), which names the macro in both the
RTL and the flattened netlist. The other 20 gate-level runs passed from three
random starts and from all ones.

Not covered by this run: the slice RTL of b7dc382 and later, whose first
field reaches the open line two and three cycles earlier. Its whole run is
the next record.
