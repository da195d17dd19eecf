# Receive unpack-and-scatter engine

This block takes reassembled messages from the transport layer of an 800G
network adapter at 64 bytes a cycle, extracts packed 1- to 8-byte fields from
each record, byte-swaps and extends them, and writes them to host memory as an
array of structs. It is built in ASAP7 at 1.5625 GHz as a top level,
`scatter_engine`, around six hardened copies of `scatter_slice`, with 42 SRAM
macros, full scan, at-speed March C- BIST of every macro and an IEEE 1149.1
TAP. The adapter carries one engine per port.

![The routed top, 578 by 389 um: the six slices with the top's M7 over them, and the bands and channels between (drawn by make image with the third pass's final DEF)](doc/layout.png)

The slice is **signed off**: its whole sign-off run from 4b43c07, on the
layout that the flow of that commit builds, passes all 27 checks in every
mode (`runs/slice_signoff.rst`), with the same figures as the earlier runs;
the head's flow rebuilds that layout byte for byte.
The engine is **not**: its third routed pass (flow of 32eacef) is the first
with no router violation, clean LVS, DRC and routing in sign-off and
extracted parasitics, but it misses setup by 183 ps at SS on the host and
ingress ports' inputs, and 20 pins exceed the slew limit. Its whole sign-off
run from 32eacef is given in `runs/top_third_pass.rst`. What is open stands
in `signoff/pending`, and the table below gives each target against its
latest measured figure.

**RTL freeze** was declared at 683cfc7. The one RTL change since, 2bd113e,
has the host write register take its next value for both values of
`host_wr_ready` from registered state, with the ready selecting last; its
reason is the placed path in its commit message (-75.0 to -62.8 ps).

## Targets and results

Slice figures are from its signed-off run from 4b43c07; top figures from the
flow of 9d24911 and its whole sign-off run from 4214d37 unless another run
is named. The
SRAM timing and power rest on typical-only macro views, so figures that depend
on them are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slice | 640 ps at SS, 5% OCV, every mode | setup +25.8 ps (SS), hold +12.0 ps (FF), all four modes pass | slice sign-off |
| core clock, top | 640 ps at SS, 5% OCV | placed WNS -75.0 ps with ideal clocks; -161.4 ps after the tree stage; sign-off setup -567.7 ps at SS and hold -8.2 ps at FF (missed) | top `place`, `cts` stages, top sign-off |
| port budgets, uncertainty, modes | 45%, 65%, 40%; 19/8 ps; four modes | slice passes sign-off's sdc, constrained and exceptions checks; the top's audit of them ran past its time limit (`runs/top_second_pass.rst`) | slice and top sign-off |
| line rate | a beat every cycle | `line_rate_pct` 100 | `test=line_rate` |
| first-field latency | at most 18 cycles | bench 24 (missed: it counts to the first line's completion); a probe trace of the RTL puts the first field in the open line after 17 cycles for a loaded layout and 15 for a held one | `test=latency`, `signoff/pending` |
| slice utilization | 62% | core sized for 61.9%; 61% routed (cells, taps and macros) | floorplan, slice `final` stage |
| top channels | at most 12 um | middle 10.80 um, columns 11.66 um, west strip 11.66 um; the south band, 23.76 um, fails the plan's 12 um for every region | floorplan and layout targets checks |
| outline | about 3:2 | 578.0 by 384.5 um, 1.50:1 | top floorplan |
| routing | slice M1 to M6, top to M7, no router violations | slice 0 violations, DRC clean; top 1,402 violations after an eight-iteration route, 7 DRC rules broken (missed) | slice sign-off, top `final` stage, top sign-off |
| static drop | 0.6% slice, 1.8% top | slice 0.52%; top 1.36% on VDD and 1.43% on VSS (estimates, typical macro views) | slice and top sign-off |
| power at the workload | | slice 51.3 mW, of which the macros 34.0 mW; engine 352.8 mW (estimates) | slice and top sign-off |
| scan chains | at most 1,500 flops, within 5% | slice 12 of 1,331 to 1,332; top 36 of 1,197 to 1,198, each after its input stage register | flow logs |
| testbench | BENCH PASS | 12 of 12 runs | sign-off's bench check |
| coverage | 90% lines and branches | slice 99.5% and 98.9%; engine 99.5% and 98.9% | slice and top sign-off |
| mutants | 26 of 30, 14 of 20 | slice 26 of 30 and 15 of 20; engine 90% and 85% | slice and top sign-off |
| equivalence | last netlist equal to RTL | both levels proved in their sign-off runs and in CI | slice and top sign-off, `make ci` |
| instances | about 50,000 a slice, 35,000 top | synthesized 61,321 a slice and 88,460 at the top | slice and top sign-off, `runs/synthesis.rst` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow of both levels at full size through detailed routing, the floorplan, flow and early checks and the equivalence proofs |
| `make flow` | synthesis, floorplan, scan, placement, clock tree and routing of both levels; the slice on to GDS and views |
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
