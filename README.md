# Receive unpack-and-scatter engine

This block takes reassembled messages from the transport layer of an 800G
network adapter at 64 bytes a cycle, extracts packed 1- to 8-byte fields from
each record, byte-swaps and extends them, and writes them to host memory as an
array of structs. It is built in ASAP7 at 1.5625 GHz as a top level,
`scatter_engine`, around six hardened copies of `scatter_slice`, with 42 SRAM
macros, full scan, at-speed March C- BIST of every macro and an IEEE 1149.1
TAP. The adapter carries one engine per port.

![The routed top, 578 by 389 um: the six slices with the top's M7 over them, and the bands and channels between (drawn by make image with the seventh pass's final DEF, flow of ae4c7d6)](doc/layout.png)

The slice is **signed off**: its eighth whole sign-off run, from f341f51,
passes all 28 checks in every mode, the outline goal among them, with the
layout figures of its earlier runs (`runs/slice_signoff.rst`).
The engine is **not**. Its seventh routed pass (flow of ae4c7d6), whose
clock tree is priced and routed on M6 and M7, has no router violation. Its
whole sign-off run from ae4c7d6 (2 h 24 min) passes 26 checks, among them
LVS, DRC, routing, crossings, equivalence, IR drop, levels, the goals and
shift timing, and the port registers now lie within 32 ps of their mean at
every corner. It misses setup by 145 ps at SS (2,972 endpoints, 143 ns in
all, most of them on the host port's handshake and data inputs, whose
budgets leave 224 ps inside the engine and count from a tree of about 570 ps
with 5% derates), 42 ps at TT, hold at FF by 6.3 ps on 192 `host_rsp_data`
inputs, and 12 pins exceed the slew limit (`runs/top_seventh_pass.rst`).
What is open stands in `signoff/pending`, and the table below gives each
target against its latest measured figure.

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
`tck`.

## Targets and results

Slice figures are from its signed-off runs (those from 4b43c07, aaa4764,
795f8d3, cf64169 and f341f51 give the same layout figures); top figures from
the flow of ae4c7d6 and its whole sign-off run from ae4c7d6 unless another
run is
named. The
SRAM timing and power rest on typical-only macro views, so figures that depend
on them are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slice | 640 ps at SS, 5% OCV, every mode | setup +25.8 ps (SS), hold +12.0 ps (FF), all four modes pass | slice sign-off |
| core clock, top | 640 ps at SS, 5% OCV | placed WNS -18.4 ps with ideal clocks (TNS -1.40 ns); -74.9 ps after the tree stage; -147.7 ps in the final stage; sign-off setup -144.8 ps at SS (2,972 endpoints), -42.5 ps at TT, FF passes; hold -6.3 ps at FF on 192 endpoints (missed) | top `place`, `cts`, `final` stages, top sign-off, `runs/top_seventh_pass.rst` |
| port budgets, uncertainty, modes | 45%, 65%, 40%; 19/8 ps; four modes | both levels pass sign-off's sdc, constrained, exceptions and crossings checks; the top's 2,326 port registers lie within 27.7 ps (SS), 25.0 ps (TT) and 27.2 ps (FF) of their mean arrival, against 32 ps | slice and top sign-off |
| clock trees (ours) | insertion at most 400 ps in a slice and 550 ps at the top, spread at most 50 ps | slice 247.5 to 289.4 ps (42.0 ps) at SS; top 498.9 to 669.9 ps (171.1 ps) at SS and 323.2 to 461.8 ps (138.6 ps) at FF (missed) | `make checks` with each level's sign-off parasitics, `runs/top_clock_structure.rst` |
| line rate | a beat every cycle | `line_rate_pct` 100, where the host port keeps up with the read-merge-writes of partial lines (specification, Dispatch) | `test=line_rate` |
| first-field latency | at most 18 cycles | bench 17 with a loaded layout and 15 with a held one, where the first field completes its line; 24 to the completion of a first line of eight fields in a message of six records (`first_line_cycles`), 23 where that line ends the message | `test=latency`, sign-off's goals check; one-record messages measured the same way outside the regression |
| slice utilization | 62% | core sized for 61.9%; 61% routed (cells, taps and macros) | floorplan, slice `final` stage |
| top channels | at most 12 um between slices; bands sized from their tracks and cells | middle 10.80 um, columns 11.66 um, west strip 11.66 um, all within 12 um; the bands at their planned widths, south 28.08 um and north 47.52 um | floorplan and layout targets checks |
| outline | about 3:2 | 578.0 by 388.8 um, 1.49:1 | top floorplan |
| routing | slice M1 to M6, top to M7, no router violations | both levels 0 violations; sign-off's routing, DRC and LVS pass at both levels | slice sign-off, top `final` stage, top sign-off |
| static drop | 0.6% slice, 1.8% top | slice 0.52%; top 1.37% on VDD and 1.43% on VSS (estimates, typical macro views) | slice and top sign-off |
| power at the workload | | slice 51.3 mW, of which the macros 34.0 mW; engine 352.8 mW, each slice counted with its own run's figure (estimates) | slice and top sign-off |
| scan chains | at most 1,500 flops, within 5%; lockup latches wherever a chain crosses clock branches | slice 12 of 1,332 to 1,333; top 36 of 1,198 to 1,199, each after its input stage register; lockup latches at every chain end and where each slice chain enters its slice, none between leaf nets of one level's tree (missed, `signoff/pending`) | flow logs |
| testbench | BENCH PASS | 12 of 12 runs (sign-off's bench check, 16 of 16 items); gate-level 24 of 24 on the top's netlists | sign-off's bench and gatesim checks, top run from ae4c7d6 |
| coverage | 90% lines and branches | slice 99.5% and 98.9%; engine 99.7% and 98.9% | slice sign-off from f341f51, top from ae4c7d6 |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 and 15 of 20; engine 28 of 30 and 20 of 20 | slice sign-off from f341f51, top from ae4c7d6 |
| equivalence | last netlist equal to RTL | both levels proved in their sign-off runs and in CI | slice and top sign-off, `make ci` |
| instances as placed | about 335,000: 50,000 a slice and 35,000 at the top | 78,054 a slice and 127,557 at the top, 595,881 in the engine, SRAMs aside and without fill, decap or taps (synthesized 61,321 and 90,726); the planned size was corrected to the measured one, the design neither padded nor cut, and LANES stays at 4 for the line rate | slice's signed-off layout and the top's sixth pass, final stages; `runs/size.rst`, `runs/synthesis.rst` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow of both levels at full size through detailed routing (the top through its eco stage), the floorplan, flow and early checks and the equivalence proofs |
| `make flow` | synthesis, floorplan, scan, placement, clock tree and routing of both levels, and the top's eco stage; the slice on to GDS and views |
| `make gds-top` | the top's GDS with the slice's merged |
| `make handoff` | for each level under `build/handoff/LEVEL`: the final database and DEF, GDS (the top's with the slice's merged), LEF, Liberty at SS, TT and FF, netlist, one SPEF for every corner, and the SDC of func, shift, capture and bist; then reads them back in fresh sessions (`scripts/check_handoff.py`, logs in `build/handoff/logs`) |
| `make unit` | the unit testbench of the BIST status register's release after `trst_n` (first step of `make ci`) |
| `make test-descriptions` | chain order of both levels and the BIST register map, read from the final DEFs, under `build/handoff/test` |
| `make signoff-slice`, `make signoff-top`, `make signoff` | whole sign-off runs, and with `signoff` the project's own checks after them |
| `make model` | the two Murphi models of the ordering protocol and the write-combine pipeline (outside CI; needs Debian's `rumur`) |
| `make image` | pictures of the placed levels |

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
