Ninth pass: the window guard, and both levels laid out again
============================================================

Five-beat messages of 23 packed fields in a 64-byte record (six of 1 byte,
nine of 2, six of 4 and two of 8, so 2.78 bytes a field) fell short of line
rate when the 8-byte fields came first. We traced it in the field sequencer.
A fetch of staging entry ``n`` for the extractor's window waits until the
window guard, the earliest entry that a waiting field may still read, is no
more than three entries behind. The guard is a register, a cycle old, and it
still held the group issued in the cycle before. The descriptor stage gave
the start of its record, not the position of its first field. An entry can
be read three cycles after its fetch, so the fetch reached at most three
entries past the start of the group five ahead of the one that needed it. A
group moves about two thirds of an entry at this mix, and with the large
fields first the last field of a group often lay beyond that reach.

977d9a3 changes the guard. A field issued in a cycle reads the window in the
next cycle unless the extractor stalls, and a fetch overwrites its slot four
cycles after it is decided. So the lanes issued in a cycle leave the guard in
that cycle, the descriptor stage gives its first field from its record and
source offset, and the fetch is held at once, from the issue register, while
a stalled field's entry is four or more behind the fetch pointer. The
registered guard takes a stalled field from the next cycle on, as before.

Tests
-----

The line-rate run carries four new parts, ``packed23 A`` and ``B`` with
five- and four-beat messages (7b4348c, written from the specification apart
from the RTL change). Sign-off's bench check reads:

.. list-table:: Line rate of the ``packed23`` parts, 6,000 beats each
   :header-rows: 1

   * - part
     - RTL of b32c48f (cycles, rate)
     - RTL of 977d9a3 (cycles, rate)
   * - ``packed23 A five-beat``
     - 6,000, 100.00%
     - 6,000, 100.00%
   * - ``packed23 A four-beat``
     - 6,000, 100.00%
     - 6,000, 100.00%
   * - ``packed23 B five-beat``
     - 6,353, 94.44%
     - 6,000, 100.00%
   * - ``packed23 B four-beat``
     - 6,224, 96.40%
     - 6,000, 100.00%

The other eleven runs pass on both, and the figures of the goals check are
unchanged (``line_rate_pct`` 100, ``first_field_cycles`` 17,
``first_line_cycles`` 24, ``evict_stall_cycles`` 7, ``workload_end_ns``
3,973.1). The latency run's log is the same line for line, so the first
field still reaches its line in 17 cycles with a loaded layout and 15 with a
held one. The table loader is untouched.

Smallest first (A) kept line rate on the old RTL in every run that we made,
with other layout indices, bases, leading traffic and 1,610 different
messages a part, so only B shows the fault.

Outside the regression, on a copy of the testbench with a larger beat store
and a measuring window from message 60 to 460 of 480, we ran random mixes of
1-, 2-, 4- and 8-byte fields in random, ascending and descending order, in
records of 16, 32, 64 and 128 bytes, with five-beat messages and a host that
never stalls:

.. list-table::
   :header-rows: 1

   * - mixes
     - RTL of b32c48f at 100%
     - RTL of 977d9a3 at 100%
   * - 60 with 5, 11, 23 and 32 fields (3.2, 2.91, 2.78 and 4 bytes a field)
     - 56
     - 60
   * - 60 with 6, 12, 24 and 32 fields (2.67 bytes a field, 4 in 128 bytes)
     - 57
     - 60

Every miss was in a 64-byte record. The random runs of the bench, with seeds
1 to 10, fail with bytes that no field gives when the stalled-issue hold is
left out, or when its distance is taken as five, so the hold is needed and
exact.

Layout
------

The new logic took the slice's plan at 62% one step wider (180.144 by
151.2 um), and the engine to 576.72 by 390.96 um, 225,474 um2 against the
specification's 225,000. The slice is now planned at 62.5% (72f7e1d), which
gives 181.44 by 149.04 um (27,042 um2) and an engine of 580.608 by 384.48 um
(223,232 um2). The slice's flow took 2 min 31 s from synthesis to GDS and
views on four threads, and its final stage meets setup (WNS 0.0 ps) with
hold +10.7 ps and no router violation.

The top's flow on eight threads (12 min 47 s) ended at setup -97.4 ps (TNS
-72.4 ns) with hold -16.1 ps at FF on 1,073 endpoints. The eco stage had
taken back all three rounds of its repair, because the setup that their hold
padding cost weighed more than the hold that they mended:

.. code-block:: text

   [INFO RCX-0912] Round 1 undone: ... setup slack -122.212, total -108443.153, hold slack 0.831
   [INFO RCX-0912] Round 3 undone: ... setup slack -118.023, total -108343.605, hold slack 0.823

The endpoints that missed hold were 492 bits of the host port's intake
register, 112 of the write register and a few of its read address and tags,
and 317 relay registers of slice 5, whose clock came 50 ps after the
launching registers inside the slice at FF. The global routes had read hold
+1.2 ps there; the extracted wires read -16.2 ps before the trim.

A hold miss fails at any clock period, so the eco stage now pads hold alone
on the extracted wires after its repair, with 5 ps beyond the repair's margin
and setup allowed to break (d8898ea). That pass put in 4,352 hold buffers.
Sign-off's slack and electrical checks on that layout read hold +8.1 ps at
FF, setup -133.8 ps, and 63 pins over the 320 ps slew limit at SS (523 ps the
worst): the rounds that were taken back had held the repair of the route
stage's slew misses too. We then tried the repair of slew and load in three
places on the same route, each routed and extracted. Before the hold pass,
the hold padding went onto ``host_wr_ready`` itself. Ahead of the repair's
rounds, the one round that was kept gained nothing. After the hold pass
(d64b3d6) it kept the hold pass's setup:

.. list-table:: Top, ninth pass by eco variant (final stage; the eco stage's end for the two that went no further)
   :header-rows: 1

   * - eco stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - pins over the slew limit (flow)
   * - eighth pass (flow of fe78e53)
     - -143.1
     - -200.8
     - -0.2
     -
   * - rounds all taken back (72f7e1d)
     - -97.4
     - -72.4
     - -16.1
     - 161 at or over a limit before the rounds
   * - then the hold pass (d8898ea)
     - -136.8
     - -135.8
     - +10.3
     - 63 at sign-off
   * - slew repair, then the hold pass
     - -161.2
     - -145.6
     - +10.3
     - 11
   * - both passes ahead of the rounds
     - -190.4
     - -152.7
     - +10.4
     - 0
   * - the hold pass, then slew repair (d64b3d6)
     - -136.5
     - -137.7
     - +10.0
     - 8

The last is the layout of the ninth pass: no router violation, 186,371 um2
of cells, taps and macros. The flow's eco and final stages took 8 min 26 s on
eight threads.

Sign-off's equivalence and RTL checks at the top had failed on the 72 slice
scan inputs behind their lockup latches. A hold on ``u_slice*/scan_in*`` at 0
beside ``scan_en`` in the top's ``[[inserted]]`` entry passes both (6 of 6
items each, 93 s and 104 s), so the 'tool:' rows are gone (8801b11).

Sign-off of the slice
---------------------

``make signoff-slice``, started at a6a9e3e on the slice of 72f7e1d (the same
layout as 5709521's), took 74 min 32 s at four jobs beside the top's layout
runs and passed every check:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 2003 s
   PASS  electrical   25 of 25 items passed, 1995 s
   PASS  ir           2 of 2 items passed, 2355 s
   PASS  gatesim      24 of 24 items passed, 2978 s
   PASS  drc          3 of 3 items passed, 3494 s
   PASS  mutants      2 of 2 items passed, 4057 s
   SIGNOFF PASS scatter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The slice's whole runs
   :header-rows: 1

   * - figure
     - eighth pass (b4505be)
     - ninth pass (a6a9e3e)
   * - setup at SS, hold at FF (ps)
     - +28.0, +6.4
     - +27.6, +11.0
   * - port skew at SS (ps)
     - 15.1
     - 8.0
   * - static drop
     - 0.40%
     - 0.41%
   * - power at the workload (mW)
     - 50.6
     - 51.7 (macros 34.0)
   * - die (um2)
     - 27,107
     - 27,042
   * - lines and branches covered
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - mutants caught
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

Sign-off of the top
-------------------

The whole run (``signoff run signoff/scatter_engine.toml -j 6 --record``,
from d296bd6 on the layout of d64b3d6) took 2 h 45 min and ends in SIGNOFF
FAIL with 24 checks passed. DRC and LVS fail only on their pending rows,
which the filled rows of 93f2f8b had left with nothing to hold: every other
item of both passes, and ``--only lvs`` after the row was removed passes 7
of 7 items (609 s). Slack, clocks and electrical stay open on their rows.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 1890 s
           fail pending/*: nothing fails under the pending row scatter_engine:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 7764 s
           fail pending/*: nothing fails under the pending row scatter_engine:drc: remove the row
   OPEN  slack        87 of 96 items passed, 1722 s
           fail setup/func/SS: -0.13404 ns (at least 0), host_wr_ready to u_host_merge.write_word[427]$_DFF_P_/D; 1640 of 89157 endpoints miss, by 125.3 ns in all
           fail output_setup/func/SS: -0.035065 ns (at least 0), u_reset_sync.hold_q[0]$_DFF_P_/QN to host_wr_valid; 3 of 640 endpoints miss
   OPEN  clocks       29 of 32 items passed, 9893 s
           fail port_skew/func/SS/clk: 0.040928 ns (at most 0.032), u_host_merge.host_rd_addr[35]$_DFFE_PP_/CLK at 0.5729, mean 0.532; 42 of 2326 port registers over
   OPEN  electrical   17 of 25 items passed, 1704 s
           fail slew/func/SS: 9 pins over; worst u_host_merge._31349_/A 0.3459 ns (at most 0.32)
   SIGNOFF FAIL scatter_engine (not signed off): 24 passed; failed: drc, lvs; open: slack, clocks, electrical

.. list-table:: The top's whole runs
   :header-rows: 1

   * - figure
     - eighth pass (43390d1)
     - ninth pass (d296bd6)
   * - setup at SS, TT (ps)
     - -138.2 (2,976 endpoints), -45.9
     - -134.0 (1,640 endpoints), -40.9
   * - hold at FF (ps)
     - -6.5 on 163 endpoints
     - +8.1
   * - output setup at SS (ps)
     - -25.4 (``host_rsp_ready``)
     - -35.1 (``host_wr_valid``)
   * - port skew at SS (ps)
     - 43.7 (5 registers over)
     - 40.9 (42 registers over)
   * - pins over the slew limit at SS
     - 1 (321 ps)
     - 9 (346 ps)
   * - DRC, LVS
     - fail (emptied sites)
     - pass
   * - equivalence, RTL comparison
     - fail on the 72 entry latches
     - pass
   * - static drop
     - 1.44%
     - 1.51%
   * - power at the workload (mW)
     - 347.8
     - 355.7
   * - die (um2)
     - 224,461
     - 223,232
   * - lines and branches covered
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Not done: the top's whole run was not repeated with the two rows removed,
so the DRC pass rests on that run's items and the LVS pass on the run of
``--only lvs``.
