Tenth pass: the window's fetch at message boundaries, and both levels laid out again
===================================================================================

Two kinds of legal traffic made a slice write bytes that no field holds into
the first struct of a data message. Both come from the field sequencer's
fetch into the extractor's window, around the cycle in which the slice takes
a message's job, and in both an entry of the taken message is skipped or
replaced in the window before its fields read it.

A message cut short by its payload still runs its generator to its record
count, so its last groups can stand past the payload, in entries of the
message behind it. Those groups held the window guard. Once the next job was
taken, the fetch limit became that job's end while the guard still held the
dying group's entry, and the fetch jumped over the new message's first entry.
The residency check then let its first group read a slot that held an entry
four older. This came with 977d9a3, which let issued lanes leave the guard.

A short message (a header alone, or a payload of one entry at most) ahead of
a longer one in the ring took its job a cycle before its end was bound, so
for one cycle the fetch ran to everything written and took an entry of the
message behind. Three of them ran the fetch three entries into that message,
and nothing held its first entry until its generator started a cycle after
its take, so the fetch went on over it. This is older than 977d9a3.

f838688 mends both where they arise. Groups that start past their payload
(the generator's record, the descriptor stage's first field, address lanes
known to be outside) no longer set the guard. A job bound to a complete
message takes that message's end at the take. The taken job's first entry
holds the guard from the take on. The specification's Dispatch section says
so.

Tests
-----

Two later parts of the random runs, written from the specification apart
from the RTL change (merged at ba57916), build both cases on every slice in
two rounds each: ``cut_short`` after ``long_descriptor`` in seed 1 and
``queued_short`` after ``descriptor_drift B`` in seed 2
(``doc/verification.rst``, Messages cut short).

.. list-table:: Variants that fail, of 12 in each part
   :header-rows: 1

   * - part
     - RTL of 15525ff
     - RTL of f838688
   * - ``cut_short``
     - 9 (``write of line 000000000390200 byte 0 is 7b, which no field gives it``)
     - 0
   * - ``queued_short``
     - 9 (``write of line 0000000003d02c0 byte 8 is 0e, which no field gives it``)
     - 0

The other runs and parts pass on both with the same cycles and figures:
line rate 100 and 100.00% in each ``packed23`` part, first field 17 (15
with a held layout), first line 24, eviction stall 7 and workload end
3,973.1 ns. The latency run's log is the same line for line as on 7b4348c.

Outside the regression we also ran 96 random cases in which most data
messages were cut short or held one entry at most, with 40% of the layouts
at stride 4096, on both RTLs. Every one passed on both, so that traffic
does not reach either case. The directed parts are the only tests that do.

Layout
------

The slice's flow (2 min 47 s on four threads) keeps its plan, 181.44 by
149.04 um. Its final stage meets setup with hold +10.9 ps and no router
violation. The slice's pins are placed from its own first placement, and the
new logic moved 744 of its 755 pins, so the top was placed and routed anew.

We tried keeping the pins where the layout of a6a9e3e had put them, from a
file written from that layout's LEF (c91b041). The slice's LEF was then
identical to the ninth pass's and the slice's final stage met setup with
hold +11.3 ps, but the top's global route left 661 gcell edges over their
adjusted capacity around the junction of the middle channel and the first
column channel (120 in the ninth pass), and the detailed route stopped at 221
violations there:

.. code-block:: text

   [WARNING DRT-9910] 217 violations are left after 5 rounds; this call does not close the route.
   route: 221 markers left after mending

Two further router calls on that database took it to 19, and a third, one
with another seed, one with off-track wires and one with the violating nets
ripped up took it no lower (377 with the nets ripped up). Those were hand
runs, outside the flow. The pin file was taken out again (f107970). A whole
slice sign-off run on that layout was stopped after 19 checks had passed
(bench 15 of 15 items with the new parts, coverage, slack, electrical, LVS,
equivalence, IR drop and power among them), since no top could be built on
it in the time.

With the pins from the slice's own placement the top's detailed route
closed (0 markers after mending), but setup is worse than the ninth pass at
every stage:

.. list-table:: The top by stage (SS setup, FF hold; ps and ns)
   :header-rows: 1

   * - stage
     - ninth pass (d64b3d6)
     - tenth pass
   * - placement
     - -58.0, TNS -2.27
     - -36.3, TNS -2.07
   * - tree
     - -73.8, TNS -61.5
     - -71.2, TNS -68.0
   * - eco stage, before its repair
     - -97.5, hold -16.2
     - -199.6, hold -83.7
   * - final
     - -136.5, TNS -137.7, hold +10.0
     - -199.3, TNS -288.2, hold +10.1

The worst paths are the host port's inputs as before. Their hold at FF is
padded on the global routes, and on the extracted wires the port's data
inputs carry chains of up to nine hold cells (about 200 ps at SS), where
each cell still has about 19 ps of hold in hand, so the eco stage's trim of
padding beyond need takes none of them. ``host_wr_ready`` itself carries
one HB4 cell (44 ps at FF, 126 ps at SS) ahead of its 576 loads. A smaller
hold cell there would give -140.6 ps through it with hold +17.5 ps, but the
data inputs' chains keep the worst at -198 ps, so the layout keeps it. The
design review's C1 and C2 (a registered ready and a skid buffer at the host
port) remain the cure, and stay outside this change.

The eco stage's pass of slew and load had left 5 relay registers of slice 3
up to 20.2 ps short of hold at FF. The stage now pads hold once more where
that pass leaves it short (f4ae3ad). The final stage reads hold +10.1 ps,
setup -199.3 ps, 186,775 um2 of design area, 3 pins over the slew limit by
its own extraction, and no router violation.

Sign-off
--------

The slice's whole run from 46e4e2f on this layout gives SIGNOFF PASS with
all 28 checks in 78 min 13 s: setup +25.8 ps at SS, hold +11.0 ps at FF,
drop 0.44%, 50.9 mW, port skew 8.6 ps, coverage 99.7% and 99.1%, mutants 28
of 30 and 15 of 20, the bench's 15 items and the figures above (row of
f64aa57 in ``runs/signoff.csv``).

The engine's whole run from f64aa57 on the layout above ended with setup
-214.6 ps and hold -2.9 ps (349.9 mW, row of e6bc0c3 in
``runs/signoff.csv``). Its log and reports were not kept, so which other
checks passed in it is not known, and no figure of it beyond the run table's
row is given here. The hand-off views of this layout were written and read
back for the engine, and failed for the slice on one kit message (an FF
arc group of XNOR2x2 that the check did not list), which the eleventh pass
mends.
