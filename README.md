# Receive unpack-and-scatter engine

This block takes reassembled messages from the transport layer of an 800G
network adapter at 64 bytes a cycle, extracts packed 1- to 8-byte fields from
each record, byte-swaps and extends them, and writes them to host memory as an
array of structs. It is built in ASAP7 at 1.5625 GHz as a top level,
`scatter_engine`, around six hardened copies of `scatter_slice`, with 42 SRAM
macros, full scan, at-speed March C- BIST of every macro and an IEEE 1149.1
TAP. The adapter carries one engine per port.

![The routed top, 578 by 389 um: the six slices with the top's M7 over them, and the bands and channels between (drawn by make image with the fourth pass's final DEF)](doc/layout.png)

The slice is **signed off**: its sixth whole sign-off run, from 795f8d3,
passes all 27 checks in every mode with the figures of its earlier runs, on
the layout that the head's flow builds, now with a GDS written without time
stamps so that a rebuild gives the same bytes (`runs/slice_signoff.rst`).
The engine is **not**. Its fourth routed pass (flow of e2e7571) has no router
violation and passes LVS, routing, crossings and hold in every mode, but it
misses setup by 201 ps at SS (2,703 endpoints, mostly on the host port's
inputs, whose budgets count from a tree of about 600 ps with 5% derates and
whose hold at FF took delay cells), five scan outputs miss their shift
budget, and 52 pins exceed the slew limit, 31 of them the constant
`host_wr_be` outputs. Its whole sign-off run from e2e7571 (2 h 27 min)
passes 25 checks, port skew and levels among them, leaves slack,
electrical and the first-field goal open, and fails clocks only on a pending
row for port skew that the run showed to be passing, now removed
(`runs/top_fourth_pass.rst`).
What is open stands in `signoff/pending`, and the table below gives each
target against its latest measured figure.

**RTL freeze** was declared at 683cfc7. The one RTL change since, 2bd113e,
has the host write register take its next value for both values of
`host_wr_ready` from registered state, with the ready selecting last; its
reason is the placed path in its commit message (-75.0 to -62.8 ps).

## Targets and results

Slice figures are from its signed-off runs (those from 4b43c07, aaa4764 and
795f8d3 give the same figures); top figures from the flow of e2e7571 and its
whole sign-off run from e2e7571 unless another run is named. The
SRAM timing and power rest on typical-only macro views, so figures that depend
on them are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slice | 640 ps at SS, 5% OCV, every mode | setup +25.8 ps (SS), hold +12.0 ps (FF), all four modes pass | slice sign-off |
| core clock, top | 640 ps at SS, 5% OCV | placed WNS -40.4 ps with ideal clocks (-14.2 ps with the write register in rows, which routed worse and was not kept); -122.4 ps after the tree stage; -170.1 ps in the final stage; sign-off setup -201.2 ps at SS (2,703 endpoints), -16.0 ps at FF, hold passes in every mode, +5.0 ps at FF (missed) | top `place`, `cts`, `final` stages, top sign-off, `runs/top_fourth_pass.rst` |
| port budgets, uncertainty, modes | 45%, 65%, 40%; 19/8 ps; four modes | both levels pass sign-off's sdc, constrained, exceptions and crossings checks; the top's 2,326 port registers lie within 24.8 ps (SS), 28.2 ps (TT) and 30.8 ps (FF) of their mean arrival, against 32 ps | slice and top sign-off |
| line rate | a beat every cycle | `line_rate_pct` 100 | `test=line_rate` |
| first-field latency | at most 18 cycles | bench 24 (missed: it counts to the first line's completion); a probe trace of the RTL puts the first field in the open line after 17 cycles for a loaded layout and 15 for a held one | `test=latency`, `signoff/pending` |
| slice utilization | 62% | core sized for 61.9%; 61% routed (cells, taps and macros) | floorplan, slice `final` stage |
| top channels | at most 12 um | middle 10.80 um, columns 11.66 um, west strip 11.66 um; the south band, 28.08 um, fails the plan's 12 um for every region | floorplan and layout targets checks |
| outline | about 3:2 | 578.0 by 388.8 um, 1.49:1 | top floorplan |
| routing | slice M1 to M6, top to M7, no router violations | both levels 0 violations; sign-off's routing, DRC (the top on 453 of its 2,262 windows) and LVS pass at both levels | slice sign-off, top `final` stage, top sign-off |
| static drop | 0.6% slice, 1.8% top | slice 0.52%; top 1.37% on VDD and 1.43% on VSS (estimates, typical macro views) | slice and top sign-off |
| power at the workload | | slice 51.3 mW, of which the macros 34.0 mW; engine 352.2 mW, each slice counted with its own run's figure (estimates) | slice and top sign-off |
| scan chains | at most 1,500 flops, within 5% | slice 12 of 1,331 to 1,332; top 36 of 1,197 to 1,198, each after its input stage register | flow logs |
| testbench | BENCH PASS | 12 of 12 runs; gate-level 24 of 24 on the top's netlists | sign-off's bench and gatesim checks |
| coverage | 90% lines and branches | slice 99.5% and 98.9%; engine 99.5% and 98.9% | slice and top sign-off |
| mutants | 26 of 30, 14 of 20 | slice 26 of 30 and 15 of 20; engine 27 of 30 and 17 of 20 | slice and top sign-off |
| equivalence | last netlist equal to RTL | both levels proved in their sign-off runs and in CI | slice and top sign-off, `make ci` |
| instances | about 50,000 a slice, 35,000 top | synthesized 61,321 a slice and 90,633 at the top | slice and top sign-off, `runs/synthesis.rst` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow of both levels at full size through detailed routing (the top through its eco stage), the floorplan, flow and early checks and the equivalence proofs |
| `make flow` | synthesis, floorplan, scan, placement, clock tree and routing of both levels, and the top's eco stage; the slice on to GDS and views |
| `make gds-top`, `make handoff` | the top's GDS with the slice's merged; GDS, LEF, Liberty, netlist, SPEF and SDC of each level under `build/handoff` |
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
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/verification.rst`, `doc/models.rst`, `doc/checks.rst`: the testbench, the protocol models and the project's own checks
- `flow/README.rst`: the layout flow and the derivation of its sizes
- `runs/README.rst`: the table of layout runs and their records
