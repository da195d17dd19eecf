# Receive unpack-and-scatter engine

This block takes reassembled messages from the transport layer of an 800G
network adapter at 64 bytes a cycle, extracts packed 1- to 8-byte fields from
each record, byte-swaps and extends them, and writes them to host memory as an
array of structs. It is built in ASAP7 at 1.5625 GHz as a top level,
`scatter_engine`, around six hardened copies of `scatter_slice`, with 42 SRAM
macros, full scan, at-speed March C- BIST of every macro and an IEEE 1149.1
TAP. The adapter carries one engine per port.

![The routed top, 574 by 391 um: the six slices with the top's M7 over them, and the bands and channels between (drawn by the flow's image step from the eighth pass's final DEF, flow of fe78e53)](doc/layout.png)

The slice is **signed off**: its whole sign-off run from b4505be, on the
layout of the RTL repairs of b32c48f, passes all 28 checks in every mode,
the outline goal among them (`runs/top_eighth_pass.rst`).
The engine is **not**. Its eighth routed pass (flow of fe78e53), on that
slice, has no router violation. Its whole sign-off run from 43390d1 (2 h 24
min) passes 22 checks, among them levels, the goals, IR drop, power,
crossings, the gate-level runs, coverage, mutants and the test modes'
timing. It misses setup by 138 ps at SS (2,976 endpoints, 160 ns in all, most
on the host port's handshake and data inputs, whose budgets leave 224 ps
inside the engine and count from a tree of about 570 ps with 5% derates) and
46 ps at TT, hold by 6.5 ps at FF on 163 `host_rsp_data` inputs, output
setup by 25 ps on `host_rsp_ready`, the port
skew by 12 ps on five write register flops, and one pin's slew by 1 ps. Its
DRC and LVS failed where the eco stage's hold trim had emptied sites after
the route stage's fill; the eco stage now fills them (93f2f8b), and that
layout has not been through a whole run. Sign-off's RTL comparison and
equivalence check cannot be told of the lockup latches in front of the
slices' scan inputs, and the project's own proof stands in for them there
(`signoff/pending`, 'tool:' rows). What is open stands in `signoff/pending`,
and the table below gives each target against its latest measured figure
(`runs/top_eighth_pass.rst`).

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

Slice figures are from its signed-off run from b4505be. Top figures are
from the flow of fe78e53 and its whole sign-off run from 43390d1 (eighth
pass) unless the row names the seventh pass's run from ae4c7d6. The SRAM
timing and power rest on typical-only macro views, so figures that depend on
them are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slice | 640 ps at SS, 5% OCV, every mode | setup +28.0 ps (SS), hold +6.4 ps (FF), all four modes pass | slice sign-off from b4505be |
| core clock, top | 640 ps at SS, 5% OCV | placed WNS -21.5 ps with ideal clocks (TNS -0.42 ns); -85.0 ps after the tree stage; -143.1 ps in the final stage (TNS -200.8 ns), hold -0.2 ps; sign-off setup -138.2 ps at SS (2,976 endpoints), -45.9 ps at TT, FF passes; hold -6.5 ps at FF on 163 endpoints; output setup -25.4 ps on `host_rsp_ready` (missed) | top stages of fe78e53, top sign-off from 43390d1, `runs/top_eighth_pass.rst` |
| port budgets, uncertainty, modes | 45%, 65%, 40%; 19/8 ps; four modes | both levels pass sign-off's sdc, constrained, exceptions and crossings checks; port skew 15.1 ps in the slice; at the top 5 of 2,326 port registers lie 43.7 ps from their mean at SS, against 32 ps (missed), TT and FF pass | slice sign-off from b4505be, top sign-off from 43390d1 |
| clock trees (ours) | insertion at most 400 ps in a slice and 550 ps at the top, spread at most 50 ps | seventh pass: slice 247.5 to 289.4 ps (42.0 ps) at SS; top 498.9 to 669.9 ps (171.1 ps) at SS and 323.2 to 461.8 ps (138.6 ps) at FF (missed); not yet measured on the eighth | `make checks` with each level's sign-off parasitics, `runs/top_clock_structure.rst` |
| line rate | a beat every cycle | `line_rate_pct` 100, where the host port keeps up with the read-merge-writes of partial lines (specification, Dispatch) | `test=line_rate` |
| first-field latency | at most 18 cycles | bench 17 with a loaded layout and 15 with a held one, where the first field completes its line; 24 to the completion of a first line of eight fields in a message of six records (`first_line_cycles`), 23 where that line ends the message | `test=latency`, sign-off's goals check; one-record messages measured the same way outside the regression |
| slice utilization | 62% | core sized for 62%; 61.7% routed (cells, taps and macros) | floorplan, slice sign-off |
| top channels | at most 12 um between slices; bands sized from their tracks and cells | middle 10.80 um, columns 11.66 um, west strip 11.66 um, all within 12 um; the bands at their planned widths, south 30.24 um and north 47.52 um | floorplan and layout targets checks, flow of fe78e53 |
| outline | about 3:2 | 574.1 by 391.0 um, 1.47:1 (224,461 um2); a slice 179.28 by 151.2 um (27,107 um2) | top and slice floorplans of fe78e53 |
| routing | slice M1 to M6, top to M7, no router violations | both levels 0 router violations; sign-off's routing, DRC and LVS pass on the slice; at the top routing passes, DRC (11 markers) and LVS (one untapped n-well) failed on sites emptied by the hold trim, which the flow now fills (not yet run) | slice sign-off, top `final` stage, top sign-off from 43390d1 |
| static drop | 0.6% slice, 1.8% top | slice 0.40%; top 1.44% (estimates, typical macro views) | slice sign-off, top sign-off from 43390d1 |
| power at the workload | | slice 50.6 mW, of which the macros 34.0 mW; engine 347.8 mW, each slice counted with its own run's figure (estimates) | slice sign-off, top sign-off from 43390d1 |
| scan chains | at most 1,500 flops, within 5%; lockup latches wherever a chain crosses clock branches | slice 12 of 1,333 to 1,334; top 36 of 1,198 to 1,199, each after its input stage register; lockup latches at every chain end and where each slice chain enters its slice, none between leaf nets of one level's tree (missed, `signoff/pending`) | flow logs, test descriptions of fe78e53 |
| testbench | BENCH PASS | 12 of 12 runs with every part (sign-off's bench check); gate-level 24 of 24 on each level's netlists; the unit testbench of the BIST status register passes | slice sign-off from b4505be, top sign-off from 43390d1, `make unit` |
| coverage | 90% lines and branches | slice 99.7% and 99.1%; engine 99.8% and 99.1%; both levels pass the coverage check in CI | slice sign-off from b4505be, top sign-off from 43390d1, `make ci` |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30 and 15 of 20; engine 28 of 30 and 20 of 20; both levels pass in CI | slice sign-off from b4505be, top sign-off from 43390d1, `make ci` |
| equivalence | last netlist equal to RTL | slice proved in its sign-off run; the top's layout proved equal to synthesis and to the RTL by the project's proof, with each entry lockup latch joined to its loads, since sign-off's check cannot be told of those latches ('tool:' row in `signoff/pending`) | slice sign-off, `make equiv-top` in CI |
| instances as placed | about 335,000: 50,000 a slice and 35,000 at the top | 78,054 a slice and 127,557 at the top, 595,881 in the engine, SRAMs aside and without fill, decap or taps (synthesized 61,321 and 90,726); the planned size was corrected to the measured one, the design neither padded nor cut, and LANES stays at 4 for the line rate | the slice signed off from f341f51 and the top's sixth pass, final stages (the slice of the RTL repairs places 78,635); `runs/size.rst`, `runs/synthesis.rst` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow of both levels at full size through detailed routing (the top through its eco stage), the floorplan, flow and early checks and the equivalence proofs; 40 min 42 s on a clean checkout of f867a64 with nothing else running, over the 30 minutes aimed at |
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
