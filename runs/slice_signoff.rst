Slice: whole sign-off on the final floorplan
============================================

The slice was first signed off by its third whole run below, on the layout that
the flow of 7d00e2c built from the RTL of 39223fb. The first two runs led up
to it.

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

Second run, the current slice
-----------------------------

The same command ran on the slice of f878ea6, with the front-end latency
changes and the wildcard fault plusargs (180.576 um by 151.2 um). It took
48 minutes on four jobs, beside other work.

::

   SIGNOFF FAIL scatter_slice (not signed off): 26 passed; failed: gatesim;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  gatesim      24 of 25 items passed, 2076 s
           fail pending/*: nothing fails under the pending row scatter_slice:gatesim: remove the row
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Every gate-level run passed, the BIST fault runs included, and the only
failure was the pending row that still listed them (removed in 7640e88).

Third run: signed off
---------------------

The same command on 39223fb, the same slice layout and RTL as the second run
with the pending row gone, took 52 minutes:

::

   PASS  gatesim      24 of 24 items passed, 2044 s
   PASS  drc          3 of 3 items passed, 2140 s
   PASS  mutants      2 of 2 items passed, 2679 s
   PASS  clocks       20 of 20 items passed
   PASS  sdc          42 of 42 items passed
   PASS  constrained  33 of 33 items passed
   SIGNOFF PASS scatter_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults, record

Its figures equal the second run's in the table below, and the same nine
mutants survived.

The signed-off layout comes from the flow of 7d00e2c. Later commits renamed
the route stage's repair setting (``ROUTE_REPAIR = all`` for the slice, the
same commands) and added options that the slice leaves empty, and CI's build
of the slice from the head of main is not byte for byte the same layout: its
final stage reads setup WNS 0.0 ps and hold +12.97 ps, against +11.85 ps for
the signed-off one. That rebuilt layout has not had a whole run of its own,
and why the two differ was not traced.

A fourth whole run, ``make signoff-slice`` from 4b43c07, went on the slice
that the flow of that commit rebuilt after a change to the scan script that
only the top uses. Its final stage reads hold +11.85 ps, as the signed-off
layout's did, and the run passed all 27 checks with the same figures as the
second and third runs (setup +25.8 ps, hold +12.0 ps, drop 0.52%, 51.3 mW,
26 of 30 and 15 of 20 mutants caught). CI's cached build of the slice was
replaced by this one.

A fifth whole run, ``make signoff-slice`` from aaa4764 (four jobs, 78
minutes), went on the slice that the head's flow rebuilt once the stage
scripts had changed for the top: its final DEF and views are byte for byte
those of the fourth run, but its GDS was written again, with new time stamps
in its headers, which the top's levels check does not accept without a run
of the slice on it. The run passed all 27 checks with the same figures as the
fourth (``runs/top_third_pass.rst``).

A sixth whole run, ``make signoff-slice`` from 795f8d3 (four jobs, 62
minutes), went on the same DEF and views with a GDS written for the first
time without time stamps (``gds.py``), so that a later rebuild of the slice
gives the same bytes and the top's levels check keeps matching. It passed
all 27 checks with the same figures and the same nine surviving mutants
(``SIGNOFF PASS scatter_slice: 27 passed``). The slice was rebuilt after
the run, once the place stage's scripts had changed and changed back for a
trial at the top, and its DEF and GDS came out the same to the byte (GDS
sha256 ``53f7337c``).

A seventh whole run, ``signoff run signoff/scatter_slice.toml -j 4 --record``
from cf64169 (four jobs, 73 minutes), went on the same DEF, views and GDS,
after the reset synchronizer gained an output that the slice leaves open,
the slice's instance of it named that output, and the testbench gained
checks. The slice's synthesized netlist came out the same to the byte. The
run passed all 27 checks with the same layout figures (setup +25.8 ps, hold
+12.0 ps, 51.3 mW), with 28 of 30 and 15 of 20 mutants caught and the first
field at 17 cycles (``SIGNOFF PASS scatter_slice: 27 passed``). The top's
levels check, run on its own from cf64169, then passed.

An eighth whole run, ``make signoff-slice`` from f341f51 (four jobs, 69
minutes), went on the same DEF, views and GDS after the specification's
limits gained the outline goals (at most 27,400 um2 for a slice). It passed
all 28 checks, the goals check with the die at 27,303 um2 among them, with
the same figures as the seventh run (setup +25.8 ps, hold +12.0 ps,
51.3 mW, first field at 17 cycles) and the same seven surviving mutants
(``SIGNOFF PASS scatter_slice: 28 passed``). It signed off the slice of
the RTL before b32c48f.

The slice of the RTL repairs (b32c48f) was laid out again and signed off
by a later whole run, from b4505be, after three runs that failed on the
static drop, on shift setup of the bypassed reset and on a crossing entry
left with nothing to take; ``runs/top_eighth_pass.rst`` gives those runs,
their fixes and the signed-off figures. That run signs the slice off.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (aa89da3)
     - second run (f878ea6)
   * - synthesized cells
     - 60,505
     - 61,321
   * - setup slack, func, SS
     - +30.7 ps
     - +25.8 ps
   * - hold slack, func, FF
     - +11.8 ps
     - +12.0 ps
   * - clock arrival, SS
     - 260 ps
     - 266 ps
   * - static drop
     - 0.48%
     - 0.52%
   * - power
     - 50.8 mW
     - 51.3 mW
   * - lines and branches covered
     - 99.5% and 98.7%
     - 99.5% and 98.9%
   * - mutants caught, all and control
     - 93.3% and 70.0%
     - 86.7% and 75.0%
   * - rule check (DRC)
     - 0
     - 0

Nine mutants survived the second draw, each a weakness of the bench that
stays listed here:

- ``write_combine`` bit 27 of ``msk_rdata`` stuck at 0 in the full-line test
  (3), and ``lookup_hit`` stuck at 1 in the open line's byte merge (101);
- ``slice_ingress``: the data-opcode compare of a header stuck at 0 (4);
- ``host_request``: bit 1 of the merge credits' reset value (12);
- ``wc_merge_buffers``: the low-beat response match inverted (25), and the
  merge buffers' reset inverted for ``flush_armed`` (99);
- ``descriptor_table``: a field-return enable stuck on (90);
- ``reset_sync``: the slice's port hold stuck at 0 (95). The top's units
  enter reset in the same cycles as the slice's, which may hide it; this was
  reasoned, not traced;
- ``pack_shifter``: ``~draining`` stuck at 1 in ``pack_idle`` (96).
