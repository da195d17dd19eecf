Eighth pass: the RTL repairs in a new layout of both levels
===========================================================

The RTL of b32c48f mends four faults (descriptor writes that span more
than 127 staging entries, fetch bounds left behind by old data messages, a
flush whose write-back ends before its last beat, and the release of
``trst_n`` into MBIST_STATUS). Both levels were laid out again from
synthesis. The top's scan stitching also puts a lockup latch where each of
the 72 slice chains enters its slice (e2e0944), and the top's eco stage
takes hold padding beyond need out before its repair (2efa6c2). The slice's
flow took 2 min 48 s from synthesis to GDS and views on four threads, and
the top's 14 min 12 s from synthesis to GDS on eight (11 min 1 s to the eco
stage, 3 min 11 s for the final stage and the GDS).

The slice
---------

The slice's first layout of the new RTL met setup (WNS 0.0 ps) and hold
(+13.2 ps) in its final stage, on 16,303 um2. Its whole sign-off run passed
every check that finished (slack in all four modes, electrical, equivalence,
LVS, crossings, bench, power, coverage and 14 more) but failed the static
drop check:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1700 s
           fail drop/VDD: 1.0573 % (at most 0.6), 7.4 mV at clkbuf_leaf_89_clk (128.574, 17.01)
           fail drop/VSS: 0.86229 % (at most 0.6), 6.04 mV at clkbuf_leaf_89_clk (128.574, 16.74)

The drop map had one hot row: the row at y = 17.01 um starts at 128.03 um,
beside the table macro's halo, and its first M5 strap stands at 131.76 um.
The row's M1 and M2 rails reach the grid only where a strap crosses them, so
the clock leaf buffer at the row's end was fed through 3.7 um of rail from
one side. Every other 10 um square stayed under 3.7 mV. The run was stopped
there. ``flow/scatter_slice/rail_keepouts.tcl`` (a13c9e5) now puts a
placement blockage, after the grid is built, on each row's stretch from its
end to within 1.08 um of its first strap, around the end caps and taps: 1,052
pieces, 437.5 um2 of the 26,591 um2 core. The slice was laid out again from
its floorplan. Its final stage meets setup (WNS 0.0 ps) with hold +6.5 ps,
no router violation and 6 gcell edges over the adjusted capacity, all with
free tracks, on 16,288 um2. Its DEF has SHA-256 ``44ea571a``, its GDS
``024848bd``.

The second whole run, on that layout, passed the drop check (0.38% on VDD
and 0.40% on VSS, from the run's own drop maps) and every other check that
finished but one:

.. code-block:: text

   FAIL  slack        71 of 72 items passed, 1286 s
           fail setup/shift/SS: -0.072496 ns (at least 0), rst_n to u_pack.hl_data[231]$_DFF_P_/D; 891 of 49011 endpoints miss, by 32.02 ns in all

In shift the reset synchronizer is bypassed, and the path from ``rst_n``
through the reset logic into the pack shifter's registers is held to the
640 ps bound on ``rst_n``. The flow times ``test_mode`` at 0 and never sees
it, and the engine's shift mode holds ``rst_n`` at 1, because the tester
holds the reset inactive through shift and capture (test document, Shift and
capture). The slice's shift mode now does the same, as its capture mode
already did (fe78e53); the slice's layout, GDS and views came out the same to
the byte. The third whole run then passed slack in every mode but failed
the crossings check on its own configuration:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 1435 s
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken; ...

The entry that took ``rst_n`` in the test modes had nothing left to take,
and was removed as the engine's configuration has none (b4505be). Both runs
were stopped once their verdict was known.

The fourth whole run, ``make signoff-slice`` from b4505be (four jobs, 64
min 44 s), on the same layout, passed:

.. code-block:: text

   SIGNOFF PASS scatter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - eighth run (f341f51)
     - this run (b4505be)
   * - die
     - 27,303 um2
     - 27,107 um2 (179.28 by 151.2 um)
   * - setup slack, SS
     - +25.8 ps
     - +28.0 ps (shift +772.9 ps)
   * - hold slack, FF
     - +12.0 ps
     - +6.4 ps
   * - clock arrival at the registers, SS
     - 266 ps
     - 261 ps, port skew 15.1 ps
   * - static drop
     - 0.52%
     - 0.40% (2.77 mV)
   * - power at the workload
     - 51.3 mW
     - 50.6 mW, of which the macros 34.0 mW
   * - lines and branches covered
     - 99.5% and 98.9%
     - 99.7% and 99.1%
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - synthesized and placed cells
     - 61,321 and 78,054
     - 60,378 and 78,635

The bench's figures are unchanged (first field 17 cycles, first line 24,
line rate 100%, evict stall 7 cycles). The seven surviving mutants are those
of the eighth run. This run signs the slice off; its figures are in
``runs/signoff.csv`` (``--record``).

The top by stage
----------------

The top's synthesis changed with the RTL, and the placement that followed
is not the seventh pass's. On the first slice layout it started 45 ps worse,
on the lock compare (``u_host_merge.read_flight_addr`` into
``read_checked_hit``, -68.6 ps), and its tree put the host port's registers
later against the rest than the seventh pass's did. The slice with its rows'
ends blocked gave the top new views, and the top was laid out again from
synthesis (fe78e53, with the trim and four eco rounds).

.. list-table:: The top's stages, setup at SS and hold as the worse corner
   :header-rows: 1

   * - stage
     - seventh pass (ae4c7d6)
     - first slice layout, flow of e2e0944
     - first slice layout, with the trim (2efa6c2)
     - trial on the first slice layout: gates cloned, with the trim
     - slice with rows' ends blocked, trim, four eco rounds (fe78e53)
   * - placed
     - -18.4 ps, TNS -1.40 ns
     - -63.9 ps, TNS -3.09 ns
     - as before
     - as before
     - -21.5 ps, TNS -0.42 ns
   * - tree, after repair
     - -74.9 ps, TNS -56.9 ns
     - -137.7 ps, TNS -80.7 ns, 5,993 hold buffers
     - as before
     - -71.6 ps, TNS -73.1 ns, 5,728 hold buffers
     - -85.0 ps, TNS -72.9 ns, 6,013 hold buffers
   * - global routes, after hold repair
     - -151.9 ps, TNS -207.1 ns
     - -240.3 ps, TNS -332.3 ns, 274 hold buffers
     - as before
     - -190.1 ps, TNS -282.2 ns, 7,888 hold buffers
     - -184.4 ps, TNS -212.5 ns, 16,580 hold buffers
   * - eco stage, after the trim
     -
     -
     - -198.6 ps, TNS -217.2 ns (2,334 hold buffers out)
     - -152.3 ps, TNS -180.8 ns (1,063 out)
     - -143.0 ps, TNS -167.2 ns, hold -14.8 ps (1,118 out)
   * - final
     - -147.7 ps, TNS -161.7 ns, hold +0.3 ps
     - -230.1 ps, TNS -315.3 ns, hold +1.1 ps
     - -197.2 ps, TNS -216.8 ns, hold +1.4 ps
     - -186.7 ps, TNS -188.8 ns, hold +0.4 ps
     - -143.1 ps, TNS -200.8 ns, hold -0.2 ps
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0

On the last layout the extracted wires left -14.8 ps of hold at FF before
the eco stage's repair (+0.1 ps on the global routes), on the relays' request
registers and the merge queues that the slices' outputs feed. With two
rounds, both were undone for the setup that mending hold cost (RCX-0912),
and the stage ended at -14.8 ps with 79 pins at their limits. In four, the
third round, which changes few cells near by, was kept:

.. code-block:: text

   [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack -147.479, total -206948.282, hold slack 0.679, pins at or over limits 0; ...
   [INFO RCX-0912] Round 2 undone: ... setup slack -143.187, total -200250.288, hold slack 0.527, pins at or over limits 79; ...
   [INFO RCX-0911] Round 3 kept: setup slack -147.079, total -208099.571, hold slack 0.940, pins at or over limits 0.

The final stage's own extraction reads hold -0.2 ps. A round of the
repair's hold alone, with the setup target a whole period below, was also
undone twice, and was not kept. The final top has a design area of 187,054
um2, no router violation, 192 gcell edges over the adjusted capacity (all
with free tracks), and DEF SHA-256 ``06c68fc9``. Its top-level netlist
scan simulation, test descriptions, floorplan check and equivalence proof
pass.

Where the time goes
-------------------

The analysis below is of the first slice layout's top. The flow's own
routed arrivals of its first final database, with the 5% late
derate, by group of registers (ps):

.. list-table::
   :header-rows: 1

   * - registers
     - SS mean
     - FF mean
   * - all of the top's
     - 587.7
     - 374.6
   * - intake (``host_rsp_data``), 519
     - 611.7
     - 397.2
   * - host read address, 64
     - 623.0
     - 401.4
   * - lock compares, 606
     - 598.9
     - 376.5
   * - ingress head, 523
     - 573.3
     - 363.9

The intake register lies about 23 ps after the mean at both corners. Its
517 registers follow their pins along 545 um of the north edge (42 to 537
um), behind one clock gate at x = 302 um, so the tree below that gate is
about 119 ps deep at FF. At FF the port budgets' reference register
(``u_host_merge.gen_lock[3].addr_q[16]``) was reached at 327.7 ps with the
early derate and the intake register at 413.9 ps with the late one. The tree
stage and the global routes then padded each ``host_rsp_data`` input for
hold at FF: ``host_rsp_data[19]`` had seven hold cells (340 ps at SS) and
still 50.4 ps of FF hold slack on the extracted wires, at -230.1 ps of SS
setup. ``host_wr_ready`` has 64 ps of FF padding ahead of its 576-register
fanout and 67.8 ps of FF hold slack into ``write_word[551]``.

``flow/scatter_engine/hold_trim.tcl`` takes out, before the eco stage's
repair, each hold buffer on a path that misses setup where the hold slack
through it, less its own fast delay, stays over 15 ps (sign-off read hold
about 7 ps worse than the flow at FF on the seventh pass). It took 2,334 of
the 9,548 candidates out. By class, the flow's own final timing in one SS
session:

.. list-table::
   :header-rows: 1

   * - endpoints
     - without the trim: count, TNS, worst
     - with the trim
   * - ``write_word`` (``host_wr_ready``)
     - 576, -117.7 ns, -222.2 ps
     - 576, -86.1 ns, -167.3 ps
   * - ``intake_data`` (``host_rsp_data``)
     - 512, -92.0 ns, -229.7 ps
     - 512, -67.5 ns, -193.0 ps
   * - the relays' request data
     - 777, -31.8 ns, -76.7 ps
     - none
   * - ``host_wr_data`` outputs
     - 512, -21.9 ns, -79.1 ps
     - 512, -20.7 ns, -76.8 ps
   * - ``host_rd_addr``
     - 58, -10.7 ns, -200.3 ps
     - 58, -10.1 ns, -181.2 ps
   * - lock addresses (read and write)
     - 464, -17.4 ns
     - 464, -16.2 ns
   * - all
     - 3,491, -316.5 ns
     - 2,444, -213.6 ns

The trim is taken. The seventh pass's final figures (-147.7 ps, -161.7 ns)
are not reached: the host port's classes are the misses of the design
review's C1 and C2, and this placement starts them later on the tree.

Cloned clock gates (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scatter_engine/gate_clones.tcl`` gives a clock gate whose registers
span more than 150 um one clone for each stretch of its registers, placed
at the stretch's middle (93 clones; the intake and beat gates spanned 545
um). It halved the tree stage's WNS, and with the trim the final stage came
to -186.7 ps and -188.8 ns. Its equivalence proof ran before the proof
joined the entry latches to their loads; it failed on those latches and
listed the 93 clones as clock gates without a partner. It was not run
again, nor sign-off's equivalence on it, so the clones are not taken.

Lockup latches into the slices' chains
--------------------------------------

The 72 latches stand beside the input stage registers in the west strip
(``scan_lockup_entry_<b>``). ``make test-descriptions`` and the netlist
scan simulation of the top (108 chains, every one shifted without a
mismatch) pass on the final DEFs, and each failed on a layout with one latch
bypassed or a description without it. The project's equivalence proof of
the top passes with each latch joined to its loads (scan_en held low).
Sign-off's equivalence check cannot be told of them: its ``[[inserted]]``
entry names only ports, a pattern of slice pins is refused ("matches no
port of the final netlist"), and with their clock pins held at 0 the latches
still count as unpaired registers, so it fails on the 72 slice inputs
(``signoff/pending``, a 'tool:' row).

The top's whole sign-off run
----------------------------

``make signoff-top`` from 43390d1 (six jobs, 2 h 24 min) on the layout of the
flow of fe78e53 and the slice signed off from b4505be:

.. code-block:: text

   SIGNOFF FAIL scatter_engine (not signed off): 22 passed; failed: rtl, drc, lvs, clocks; open: equiv, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.13824 ns (at least 0), host_wr_ready to u_host_merge.write_word[506]$_DFF_P_/D; 2976 of 89157 endpoints miss, by 159.8 ns in all
   fail hold/func/FF: -0.006526 ns (at least 0), host_rsp_data[461] to u_host_merge.intake_data[461]$_DFF_P_/D; 163 of 89214 endpoints miss, by 0.4641 ns in all
   fail port_skew/func/SS/clk: 0.043657 ns (at most 0.032), u_host_merge.write_word[463]$_DFF_P_/CLK at 0.6098, mean 0.5662; 5 of 2326 port registers over
   fail rule/FIN.W.2: 10 of 'Min. horizontal width of WELL : 108nm' at (199.99, 9.19) in scatter_engine, ...
   fail wells: 1 n-wells reach no tap (fill every row): 221.778,26.19 um

.. list-table::
   :header-rows: 1

   * - figure
     - seventh pass (ae4c7d6)
     - eighth pass (43390d1)
   * - setup at SS, func
     - -144.8 ps, 2,972 endpoints, 143.0 ns
     - -138.2 ps, 2,976 endpoints, 159.8 ns
   * - setup at TT, func
     - -42.5 ps, 691 endpoints
     - -45.9 ps, 505 endpoints
   * - hold at FF
     - -6.3 ps, 192 endpoints
     - -6.5 ps, 163 endpoints
   * - output setup at SS
     - passes
     - -25.4 ps on ``host_rsp_ready`` (3 endpoints)
   * - port skew at SS, TT, FF (at most 32 ps)
     - 27.7, 25.0, 27.2 ps
     - 43.7 ps at SS (5 write register flops), TT and FF pass
   * - pins over the slew limit at SS
     - 12 (327.4 ps)
     - 1 (321 ps)
   * - static drop, power
     - 1.43%, 352.8 mW
     - 1.44%, 347.8 mW
   * - coverage, mutants
     - 99.7% and 98.9%; 28 of 30, 20 of 20
     - 99.8% and 99.1%; 28 of 30, 20 of 20
   * - DRC, LVS
     - pass
     - fail (below)

The DRC markers and the untapped n-well lie where the eco stage's trim took
hold buffers out after the route stage had placed its fillers: the repair
filled some of the holes and left others, and a one-site filler between two
empty stretches is narrower than the well's minimum width. A count of empty
row sites in the final DEF (a script that was not kept) found 1,008
stretches and 5,423 sites. The eco stage now places fillers into every
empty site after its repair (93f2f8b); from the same routed database that
left none, with the same final-stage timing and no router violation, but
that layout has not been through a whole run.

The RTL comparison and the equivalence check fail on the 72 slice scan
inputs behind the entry lockup latches (``signoff/pending``, 'tool:' rows);
the project's proof passes. The levels check passes on the slice's run from
b4505be, and the goals check on the die of 224,461 um2. The run's figures are
in ``runs/signoff.csv``.
