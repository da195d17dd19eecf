# Receive unpack-and-scatter engine

This block takes reassembled messages from the transport layer of an 800G
network adapter at 64 bytes a cycle, extracts packed 1- to 8-byte fields from
each record, byte-swaps and extends them, and writes them to host memory as an
array of structs. It is built in ASAP7 at 1.5625 GHz as a top level,
`scatter_engine`, around six hardened copies of `scatter_slice`, with 42 SRAM
macros, full scan, at-speed March C- BIST of every macro and an IEEE 1149.1
TAP. The adapter carries one engine per port.

![One slice as placed, 180 by 151 um, with its seven macros (drawn by make image)](doc/layout.png)

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-stitched and placed at full size, and the slice is routed to GDS and
views. The top has not been through its clock tree or routing, and no whole
sign-off run has passed at either level. What is open stands in
`signoff/pending`, and the table below gives each target against its latest
measured figure. RTL freeze has not been declared.

## Targets and results

Figures are from the CI run of commit 9dcc093 unless another run is named.
The SRAM timing and power rest on typical-only macro views, so figures that
depend on them are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slice | 640 ps at SS, 5% OCV | routed, extracted: setup WNS 0.0 ps, hold +9.2 ps (SS and FF) | slice `final` stage |
| core clock, top | 640 ps at SS, 5% OCV | placed: setup WNS -85.2 ps (missed), hold -7.5 ps with ideal clocks | top `place` stage |
| port budgets, uncertainty, modes | 45%, 65%, 40%; 19/8 ps; four modes | sign-off's early run passes at both levels | `make early` |
| line rate | a beat every cycle | `line_rate_pct` 100 | `test=line_rate` |
| first-field latency | at most 18 cycles | 25 (missed) | `test=latency` |
| slice utilization | 62% | core sized for 61.9%; 61.3% routed (cells, taps and macros) | floorplan check, `scripts/check_layout_targets.py` |
| top channels | at most 12 um | middle 10.80 um, columns 11.66 um, west strip 11.66 um | floorplan check |
| outline | about 3:2 | 575.4 by 384.5 um, 1.50:1; the top's trial global route has no overflow | top floorplan, `make groute-trial` |
| routing layers | slice M1 to M6, top to M7 | slice M2 to M6 routed; top not routed | slice `route` stage |
| static drop | 0.6% slice, 1.8% top | slice 0.556% in sign-off's drop check with the macros' straps added (estimate, typical macro views); top trial with estimated power 1.16% for 99% of cells, 4.84% at worst (missed, estimate) | `runs/slice_route.rst`, `runs/ir_trial.rst` |
| SLVT share | at most 32% | slice 16.0% of cells (routed); top 17.7% (an earlier placement) | `scripts/check_layout_targets.py` |
| hold buffers | under 7% of cell area | slice 4.89% (routed); the top has no tree yet | same |
| scan chains | at most 1,500 flops, within 5% | slice 12 of 1,331 to 1,332; top 36, longest 1,198 | floorplan check |
| scan shift | every chain | passes on the routed slice and the placed engine | `scripts/sim_scan.py` |
| memory BIST | all 42 macros pass on the netlist | passes on the synthesized netlists; a faulty macro fails | `scripts/sim_bist.py` |
| testbench | BENCH PASS | 12 of 12 runs | `signoff --only bench` |
| coverage | 90% lines and branches | engine 99.5% lines, 98.8% branches; slice alone 88.7% branches (missed) | bench runs before the twelfth run; the slice's whole run |
| mutants | 26 of 30, 14 of 20 | engine 26 of 30 and 18 of 20; slice alone 19 of 30 and 11 of 20 (missed, before the twelfth run) | `signoff --only mutants`, the slice's whole run |
| equivalence | last netlist equal to RTL | both levels proved | `make equiv-slice equiv-top` |
| instances | about 50,000 a slice, 35,000 top | synthesized 60,600 a slice, 87,900 top | `runs/synthesis.rst` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow of both levels at full size, the floorplan, flow and early checks and the equivalence proofs |
| `make flow` | synthesis, floorplan, scan, placement of both levels; the slice on to routing, GDS and views |
| `make signoff-slice` | a whole sign-off run of the slice |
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
