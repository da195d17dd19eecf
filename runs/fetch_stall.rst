Eleventh pass: the fetch's long steps while fields stall
=========================================================

A data message whose payload runs far past its last record, followed by a
long descriptor write, could stop a slice for good. While the last group of
the data message stalled in the issue register (``advance`` low, the
write-combining buffer waiting on the host), the descriptor write completed
and its retirement moved the fetch pointer past the whole write in one
cycle, for example from entry 14 to 139 with the stalled group at entry 10.
The window guard takes stalled fields a cycle late. In the next cycle it
held entry 10, 129 entries behind the pointer, which reads as ahead in the
pointers' 256 values, so the fetch jumped back to entry 10 with the head at
139. The ring then counted 129 entries in its 128 places, the loader took
no further beat and only ``rst_n`` recovered the slice. The same logic
stands in every RTL since the window guard's first version.

The guard's rule rested on the fetch moving one entry while the guard is a
cycle old. Four steps move it further: a descriptor write's retirement, its
drain, the follow through a write's words and the jump over entries that no
field reads. The drain already needs an empty issue register and the follow
an idle sequencer. The jump could do the same harm as the retirement, with
the next message's first field up to a full ring ahead of a stalled group.
6d40893 holds the retirement and the jump while fields stall in the issue
register, so every field that still reads the window is in the guard of the
cycle before any long step. The specification's Dispatch section is
unchanged, since it already asks for this.

With the RTL of 6d40893 and the bench as it stood, the slice's bench check
passed its 15 items in 68 s with every figure unchanged: line rate 100 and
100.00% in each ``packed23`` part, first field 17, first line 24, eviction
stall 7, workload 26.2 to 3,973.1 ns. The logs of the latency, line-rate,
eviction and workload runs are the same line for line as on e6bc0c3, so the
first field of 15 cycles with a held layout and the first line of 23 where
it ends the message hold as well.

Test
----

The ``write_behind`` part, the last part of the random run of seed 1
(27ba798, written from the specification apart from the RTL change), builds
the sequence on every slice in two rounds: a data message of four 1-byte
fields widened to 8 bytes at stride 4096 with a payload of 800 to 880 bytes
after its last record, held in a slice by a host that takes nothing, then a
descriptor write to all slices padded to 300 or 304 words, so that the
write ends 127 to 131 staging entries past the last stalled group. The host
then takes writes in 30% of cycles and reads in 50% for 200 cycles, later
every request, and data messages on the new layout and a flush follow. The
flush must be done within 2,000 cycles of the host's release.

.. list-table:: The slice's bench check (``--only lock,design,bench``)
   :header-rows: 1

   * - field sequencer
     - random run of seed 1
     - other runs
   * - e6bc0c3
     - ``ERROR cycle 15159: no flush done 2000 cycles after the host's
       release: 1169 of 1291 beats taken, the last 1679 cycles ago``
     - pass
   * - 6d40893
     - pass (``part write_behind passed at cycle 14762``)
     - pass, every figure as before

The part adds about 2,150 cycles to that run; the slice's bench check took
78 s with it and 68 s without. The fail above is the first watchdog of the
run and stops it, so the number of the twelve variants that hang on
e6bc0c3 was not counted. The part holds its record counts for ``LANES`` of
4 and the slice's present pipeline depth, which set how many groups pass the
issue register while the host is held. The forward jump of the fetch over a
message's long tail while a group stalls (the second step that 6d40893
holds) is argued above from the RTL; no test builds it on its own.

Layout
------

Both levels were laid out again from synthesis on eight threads (flow
unchanged since f4ae3ad). The slice's netlist came out a little smaller,
so its planned die is 0.432 um narrower, 181.008 by 149.04 um, and the top
579.312 by 384.48 um; the bump points were written again (ee729a3). The
slice's flow took 1 min 45 s and the top's about 20 minutes.

.. list-table:: Final stages, tenth and eleventh passes (SS setup, FF hold)
   :header-rows: 1

   * - level
     - tenth pass (f838688, flow of f4ae3ad)
     - eleventh pass (6d40893)
   * - slice
     - setup met, hold +10.9 ps, 16,341 um2
     - setup met, hold +11.9 ps, 16,331 um2
   * - top, placement
     - -36.3 ps, TNS -2.07 ns
     - -57.1 ps, TNS -0.97 ns
   * - top, tree
     - -71.2 ps, TNS -68.0 ns
     - -73.0 ps
   * - top, eco stage before its repair
     - -199.6 ps, hold -83.7 ps
     - -142.8 ps, hold -2.9 ps
   * - top, final
     - -199.3 ps, TNS -288.2 ns, hold +10.1 ps
     - -262.1 ps, TNS -179.2 ns, hold +9.7 ps

The top's final figure is now set by ``scan_out[65]``, which the flow's
constraints give two clk cycles from its lockup latch (1,211 ps from the
latch's opening through 13 buffers). Sign-off times the scan outputs only in
shift, at 100 MHz, where that path has 99.5 ps in hand at SS. In a session
on the same final database outside the flow, the worst path to a register
read -150.5 ps (the host merge's queue head select into the write lock
address, launched 82 ps after its capture clock) and to a host port -44.8
ps (``host_rd_valid``). The eco stage's repair put 1,284 hold cells and its
hold pass 2,029 more on the host response data inputs. Both levels end
with no router violation; the top's global route left 237 gcell edges over
their adjusted capacity, all with free tracks (695 in the tenth pass).

Sign-off
--------

The slice's whole run from d475774 (43 min 2 s, eight jobs) gives SIGNOFF
PASS with all 28 checks: setup +30.8 ps at SS, hold +12.2 ps at FF, drop
0.41% (VSS; VDD 0.39%), 51.9 mW, port skew 5.1 ps, coverage 99.7% and
99.1%, mutants 28 of 30 and 15 of 20, the bench's 15 items (tenth pass:
+25.8 ps, +11.0 ps, 0.44%, 50.9 mW, 8.6 ps).

.. code-block:: text

   PASS  slack        72 of 72 items passed, 581 s
   PASS  clocks       20 of 20 items passed, 2564 s
   PASS  mutants      2 of 2 items passed, 1944 s
   SIGNOFF PASS scatter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's whole run from c316dab (1 h 58 min, nine jobs) ends in
SIGNOFF FAIL with 25 checks passed. DRC, LVS, routing, equivalence and the
RTL comparison, crossings, the bench's 16 items, the gate-level runs,
coverage (99.8% and 99.1%), mutants (28 of 30, 20 of 20), the goals and the
test modes' timing pass, and hold passes at every corner (+3.4 ps at FF,
-2.9 ps in the tenth pass's run). The ``levels`` check failed because the
slice's own run of this GDS had not yet been made, and without it the run
counts no slice power (44.5 mW) and no slice current in its drop (0.75%). A run of
``levels``, ``power`` and ``ir`` alone from 589f656, after the slice's run,
passes all three in 45 min: the engine draws 355.8 mW with each slice at its
own run's 51.9 mW, and drops 1.56% on VDD (1.54% on VSS, limit 1.8%; ninth
pass 1.51%).

.. code-block:: text

   OPEN  slack        87 of 96 items passed, 1516 s
           fail setup/func/SS: -0.13187 ns (at least 0), u_host_merge.gen_slice[5].gen_stream[0].u_queue.head_select[1]$_DFFE_PP_/QN to u_host_merge.write_lock_addr[13]$_DFF_P_/D; 2744 of 89157 endpoints miss, by 160.2 ns in all
           fail output_setup/func/SS: -0.002604 ns (at least 0), u_host_merge.host_rd_valid$_DFFE_PP_/QN to host_rd_valid; 1 of 640 endpoints miss
           fail setup/func/TT: -0.033788 ns (at least 0), host_wr_ready to u_host_merge.write_word[68]$_DFF_P_/D; 712 of 89157 endpoints miss, by 10.28 ns in all
   OPEN  clocks       22 of 32 items passed, 7067 s
           fail port_skew/func/SS/clk: 0.049663 ns (at most 0.032), scan_in_q[40]$_DFF_P_/CLK at 0.5972, mean 0.5476; 53 of 2326 port registers over
           fail slew/func/TT: 70.509 ps (at most 60), gen_relay[0].rsp_data_q[77]$_DFF_P_/CLK; 1 of 43492 pins over
   OPEN  electrical   21 of 25 items passed, 1500 s
           fail slew/func/SS: 7 pins over; worst rebuffer12/A 0.4903 ns (at most 0.32), rebuffer2/A 0.4902 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
           fail scatter_slice: no run of its own has judged this GDS; see 'signoff help levels'

.. list-table:: The engine's whole runs
   :header-rows: 1

   * - figure
     - ninth pass (from d296bd6)
     - eleventh pass (from c316dab)
   * - setup at SS
     - -134.0 ps, 1,640 endpoints, 125.3 ns
     - -131.9 ps, 2,744 endpoints, 160.2 ns
   * - setup at TT
     - -40.9 ps, 655 endpoints
     - -33.8 ps, 712 endpoints
   * - output setup at SS
     - -35.1 ps (``host_wr_valid``)
     - -2.6 ps (``host_rd_valid``)
   * - hold
     - passes
     - passes (+3.4 ps at FF)
   * - port skew
     - 40.9 ps at SS, TT passes
     - 49.7 ps at SS, 37.6 ps at TT
   * - clock slew
     - passes
     - 70.5 ps at TT on one pin (limit 60)
   * - data slew at SS
     - 9 pins, 346 ps
     - 7 pins, 490 ps

Own checks
----------

``make checks``, run script by script on both sign-off runs' netlists and
parasitics: the test descriptions, both levels' scan shift, the BIST, the
reset run and the slice's clock tree pass. Flat timing fails on setup alone
(func SS -132.3 ps, TNS -165.9 ns; FF hold +2.9 ps, shift +33.7 ps). The
top's clock tree reaches its registers at 469.9 to 621.5 ps at SS, a spread
of 151.7 ps (ninth pass: 462.1 to 597.0 ps, 134.9 ps). Two layout targets
that passed in the ninth pass now fail: the slice's cells, taps and macros
fill 62.2% of its core against 62% (its die shrank with the netlist, the
routed area did not), and hold cells take 7.16% of the top's cell area
against 7% (4.80% in the ninth pass). All are rows of ``signoff/pending``.
``make handoff``, ``check-floorplan``, ``check-flow``, ``early``, both
equivalence proofs and ``make unit`` pass on this layout, the hand-off
check after the XOR and XNOR cells of the kit's FF Liberty were listed
(29acb26).

Not done: the slice's die was not widened back under 62%, and the top's
setup, port skew, slew and hold share were not worked on, since each needs
another layout of both levels and their whole runs. CI's time was not
measured on this tree.
