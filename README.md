# Receive unpack-and-scatter engine

This block takes reassembled messages from the transport layer of an 800G
network adapter at 64 bytes a cycle, extracts packed 1- to 8-byte fields from
each record, byte-swaps and extends them, and writes them to host memory as an
array of structs. It is built in ASAP7 at 1.5625 GHz as a top level,
`scatter_engine`, around six hardened copies of `scatter_slice`, with 42 SRAM
macros, full scan, at-speed March C- BIST of every macro and an IEEE 1149.1
TAP. The adapter carries one engine per port.

![The routed top, 579 by 384 um: the six slices with the top's M7 over them, and the bands and channels between (drawn by the flow's image step from the eleventh pass's final DEF, flow of 6d40893)](doc/layout.png)

The slice is **signed off**: its whole sign-off run from d475774, on the
layout of the field sequencer of 6d40893, passes all 28 checks in every
mode, the outline goal among them (`runs/fetch_stall.rst`).
The engine is **not**. Its eleventh routed pass, on that slice, has no
router violation. Its whole sign-off run from c316dab passes DRC, LVS,
routing, crossings, equivalence and the RTL comparison, the bench, the
gate-level runs, coverage, mutants, the goals, hold at every corner and the
test modes' timing. It misses setup by 132 ps at SS (2,744 endpoints, 160 ns
in all, on the host port's handshake and data inputs and the host merge's
registers, on a tree of about 500 to 600 ps with 5% derates) and 34 ps at
TT, output setup by 3 ps on `host_rd_valid`, port skew (49.7 ps at SS
against 32), the clock slew limit on one pin at TT and the slew limit on 7
pins at SS. Its `levels` check failed because the slice's own run of this
GDS came after it. A run of `levels`, power and IR drop alone after the
slice's run passes all three (355.8 mW, drop 1.56%). What is open stands in
`signoff/pending`, and the table below gives each target against its latest measured figure.

**RTL freeze** was declared at 683cfc7. The RTL changes since are 2bd113e
(the host write register takes its next value for both values of
`host_wr_ready` from registered state, with the ready selecting last),
40c8dd9 (a copy of the top's last reset stage beside each relay and for the
ingress) and 3776fc9 (each slice's BIST done and fail flags registered
beside the slice before they cross into `tck`); each commit message gives
the paths that it was for. b32c48f mends four faults that tests showed at
the ports: descriptor writes whose words span more than 127 staging
entries, fetch bounds left from old data messages after long descriptor
payloads, a flush whose write-back ends before its last beat, and the
release of `trst_n` into MBIST_STATUS, now through a reset synchronizer on
`tck`. 977d9a3 lets the window's fetch run ahead of fields that have issued,
holding it only for fields that stall in the issue register, so that 23
packed fields of 2.78 bytes on average keep line rate with the large fields
first (specification, Dispatch). f838688 keeps every staging entry of a
taken message in the window until its fields have read it, for messages cut
short by their payload and messages of at most one entry. 6d40893 holds a
descriptor write's retirement and the fetch's jump over unread entries while
fields stall in the issue register, since either could move the fetch 128
or more entries past a stalled field's entry and stop the slice for good.

## Targets and results

Slice figures are from its signed-off run from d475774. Top figures are
from the flow of 6d40893 and its whole sign-off run from c316dab (eleventh
pass, `runs/fetch_stall.rst`). The SRAM timing and power rest on
typical-only macro views, so figures that depend on them are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slice | 640 ps at SS, 5% OCV, every mode | setup +30.8 ps (SS), hold +12.2 ps (FF), all four modes pass | slice sign-off from d475774 |
| core clock, top | 640 ps at SS, 5% OCV | placed WNS -57.1 ps with ideal clocks (TNS -0.97 ns); -73.0 ps after the tree stage; -262.1 ps in the final stage on the flow's constraints, whose two cycles for the scan outputs set it (TNS -179.2 ns), hold +9.7 ps; sign-off setup -131.9 ps at SS (2,744 endpoints), -33.8 ps at TT, FF passes; hold passes at every corner (+3.4 ps at FF); output setup -2.6 ps on `host_rd_valid` (missed) | top stages of 6d40893, top sign-off from c316dab |
| port budgets, uncertainty, modes | 45%, 65%, 40%; 19/8 ps; four modes | both levels pass sign-off's sdc, constrained, exceptions and crossings checks; port skew 5.1 ps in the slice; at the top 53 of 2,326 port registers lie up to 49.7 ps from their mean at SS and 21 up to 37.6 ps at TT, against 32 ps (missed), FF passes | slice sign-off from d475774, top sign-off from c316dab |
| clock trees (ours) | insertion at most 400 ps in a slice and 550 ps at the top, spread at most 50 ps | slice 264.8 to 309.2 ps (44.5 ps) at SS; top 469.9 to 621.5 ps (151.7 ps) at SS and 288.6 to 409.7 ps (121.1 ps) at FF (missed) | `make checks` on the eleventh pass with each level's sign-off parasitics, `runs/top_clock_structure.rst` |
| line rate | a beat every cycle | `line_rate_pct` 100, where the host port keeps up with the read-merge-writes of partial lines (specification, Dispatch); 100% in each of the four `packed23` parts, 23 packed fields of 2.78 bytes on average in both orders of size with four- and five-beat messages | `test=line_rate`, sign-off's bench checks from d475774 and c316dab |
| first-field latency | at most 18 cycles | bench 17 with a loaded layout and 15 with a held one, where the first field completes its line; 24 to the completion of a first line of eight fields in a message of six records (`first_line_cycles`), 23 where that line ends the message | `test=latency`, sign-off's goals check; one-record messages measured the same way outside the regression |
| slice utilization | 62% | core sized for 62.5% of the planned cells, which count estimated growth; 62.2% routed (cells, taps and macros; missed by 0.2 points, `signoff/pending`) | floorplan, `make checks` on the slice of 6d40893 |
| SLVT, hold buffers | SLVT at most 32% of cells; hold buffers under 7% of cell area, at each level | slice SLVT 13.6%, hold buffers 4.88%; top SLVT 6.1%, hold buffers 7.16% of cell area (1,738.3 of 24,272.8 um2; missed, `signoff/pending`) | `make checks` on the eleventh pass |
| top channels | at most 12 um between slices; bands sized from their tracks and cells | middle 10.80 um, columns 11.66 um, west strip 11.66 um, all within 12 um; the bands at their planned widths, south 28.08 um and north 47.52 um | floorplan of 6d40893 |
| outline | about 3:2 | 579.3 by 384.5 um, 1.51:1 (222,734 um2); a slice 181.008 by 149.04 um (26,977 um2) | top and slice floorplans of 6d40893 |
| routing | slice M1 to M6, top to M7, no router violations | both levels 0 router violations; sign-off's routing, DRC and LVS pass on both levels | both levels' sign-off runs of the eleventh pass |
| static drop | 0.6% slice, 1.8% top | slice 0.41%; top 1.56% (estimates, typical macro views) | slice sign-off from d475774, top `--only levels,power,ir` from 589f656 |
| power at the workload | | slice 51.9 mW; engine 355.8 mW, each slice counted with its own run's 51.9 mW (estimates) | slice sign-off from d475774, top `--only levels,power,ir` from 589f656 |
| scan chains | at most 1,500 flops, within 5%; lockup latches wherever a chain crosses clock branches | slice 12 of 1,333 to 1,334; top 36 of 1,198 to 1,199, each after its input stage register; lockup latches at every chain end and where each slice chain enters its slice, none between leaf nets of one level's tree (missed, `signoff/pending`) | flow logs, test descriptions of the eleventh pass (`make checks`) |
| testbench | BENCH PASS | 12 of 12 runs with every part, `write_behind` among them (sign-off's bench check); gate-level 24 of 24 on each level's netlists; the unit testbench of the BIST status register passes | slice sign-off from d475774, top sign-off from c316dab, `make unit` |
| coverage | 90% lines and branches | slice 99.7% and 99.1%; engine 99.8% and 99.1%; both levels pass the coverage check in CI | slice sign-off from d475774, top sign-off from c316dab, `make ci` |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 and 15 of 20; engine 28 of 30 and 20 of 20; both levels pass in CI | slice sign-off from d475774, top sign-off from c316dab, `make ci` |
| equivalence | last netlist equal to RTL | both levels proved by sign-off's equivalence and RTL checks, the top's with each slice's scan inputs held at 0 behind their lockup latches; the project's proof of the top, with each entry latch joined to its loads, runs in CI as well | both levels' sign-off runs of the eleventh pass, `make equiv-top` in CI |
| instances as placed | about 335,000: 50,000 a slice and 35,000 at the top | 78,054 a slice and 127,557 at the top, 595,881 in the engine, SRAMs aside and without fill, decap or taps (synthesized 61,321 and 90,726); the planned size was corrected to the measured one, the design neither padded nor cut, and LANES stays at 4 for the line rate | the slice signed off from f341f51 and the top's sixth pass, final stages (the slice of the RTL repairs places 78,635); `runs/size.rst`, `runs/synthesis.rst` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow of both levels at full size through detailed routing (the top through its eco stage), the floorplan, flow and early checks and the equivalence proofs; CI's run of c8d6d1c took 35 min 15 s and a local run of 91c7710 from an empty build folder 38 min 14 s, over the 30 minutes aimed at |
| `make flow` | synthesis, floorplan, scan, placement, clock tree and routing of both levels, and the top's eco stage; the slice on to GDS and views |
| `make gds-top` | the top's GDS with the slice's merged |
| `make handoff` | for each level under `build/handoff/LEVEL`: the final database and DEF, GDS (the top's with the slice's merged), LEF, Liberty at SS, TT and FF, netlist, one SPEF for every corner, and the SDC of func, shift, capture and bist; then reads them back in fresh sessions (`scripts/check_handoff.py`, logs in `build/handoff/logs`) |
| `make unit` | the unit testbench of the BIST status register's release after `trst_n` (first step of `make ci`) |
| `make test-descriptions` | chain order of both levels and the BIST register map, read from the final DEFs, under `build/handoff/test` |
| `make signoff-slice`, `make signoff-top`, `make signoff` | whole sign-off runs, and with `signoff` the project's own checks after them |
| `make model` | the two Murphi models of the ordering protocol and the write-combine pipeline (outside CI; needs Debian's `rumur`) |
| `make image` | pictures of the placed levels |

`flow/scatter_engine/gate_clones.tcl`, a trial of the eighth pass that no
layout uses, stays outside the build and CI; it runs at 2efa6c2 with
`CLOCK_GATE_CLONES_TCL=flow/scatter_engine/gate_clones.tcl` on make's
command line (`runs/top_eighth_pass.rst`).

The project needs the installed `signoff` command (sign-off is its verdict
alone), OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`, Verilator,
Yosys, OpenROAD and KLayout. The team's own synthesis, place-and-route,
simulation and equivalence tools are named only in `tools/`, whose README
gives their versions and which step each one runs. `build/` may be a link to
a cache folder, since each stage is rebuilt only when its inputs' content
changes.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, status and the outcome of requests that meet
- `doc/integration.rst`: placing and connecting the engine: outline, pins, clocks, resets, budgets, supplies, host ordering and test access
- `doc/test.rst`: production test, with scan modes and chains, the TAP and memory BIST, and the description files for test engineering
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/verification.rst`, `doc/models.rst`, `doc/checks.rst`: the testbench, the protocol models and the project's own checks
- `flow/README.rst`: the layout flow and the derivation of its sizes
- `runs/README.rst`: the table of layout runs and their records
