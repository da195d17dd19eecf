# Receive unpack-and-scatter engine: synthesis, layout and checks of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/flow.mk

# The top's stages build the slice's views themselves, so levels never run side by side.
.NOTPARALLEL:

STAGES = $(MAKE) --no-print-directory -f flow/common/stages.mk
SLICE = $(STAGES) LEVEL=scatter_slice
TOP = $(STAGES) LEVEL=scatter_engine

.PHONY: unit ci-bench check-flow
.PHONY: flow synth-slice synth-top floorplan-slice floorplan-top scan-slice scan-top \
  place-slice place-top cts-slice route-slice final-slice gds-slice views-slice signoff-slice \
  cts-top route-top eco-top final-top gds-top views-top handoff \
  check-floorplan power-sources ir-trial groute-trial early image model ci

flow: gds-slice eco-top

# Slice partition
synth-slice:
	$(SLICE) synth
floorplan-slice:
	$(SLICE) floorplan
scan-slice:
	$(SLICE) scan
place-slice:
	$(SLICE) place
cts-slice:
	$(SLICE) cts
route-slice:
	$(SLICE) route
final-slice:
	$(SLICE) final
gds-slice:
	$(SLICE) gds
views-slice:
	$(SLICE) views

# Whole sign-off of the routed slice, four jobs at a time. Its twelve timing
# sessions take about 3 GB each, and with all at once one was killed beside
# other work.
signoff-slice: gds-slice
	signoff run signoff/scatter_slice.toml -j 4 --record --out build/signoff/scatter_slice

# Top level, on the views of the routed slice
synth-top: views-slice
	$(TOP) synth
floorplan-top: views-slice
	$(TOP) floorplan
scan-top: views-slice
	$(TOP) scan
place-top: views-slice
	$(TOP) place
cts-top: views-slice
	$(TOP) cts
route-top: views-slice
	$(TOP) route
eco-top: views-slice
	$(TOP) eco
final-top: views-slice
	$(TOP) final
gds-top: views-slice
	$(TOP) gds
views-top: views-slice
	$(TOP) views

# Hand-off views of both levels under build/handoff, each then read back in
# fresh sessions
handoff: views-slice
	$(SLICE) handoff
	$(TOP) handoff
	python3 scripts/check_handoff.py
	python3 scripts/test_descriptions.py --out build/handoff/test

# Chain order and BIST register map for test engineering, read from both
# final DEFs as they stand. It builds nothing, so it follows the final stages.
.PHONY: test-descriptions
test-descriptions:
	python3 scripts/test_descriptions.py --out build/handoff/test

# Floorplan and scan targets on the placed design of each level
check-floorplan: place-slice place-top
	status=0; $(SLICE) check || status=1; $(TOP) check || status=1; exit $$status

# Bump feed points of the top, rewritten into signoff/ for commit
power-sources: views-slice
	$(TOP) power-sources

# Trial static drop with estimated power, slice first
ir-trial: place-slice place-top
	$(SLICE) ir
	$(TOP) ir

# Trial global route of the top over the slice's abstract
groute-trial: place-top
	$(TOP) groute

# Constraints and taps of the placed levels
early: place-slice place-top
	signoff run signoff/scatter_slice.toml --early build/scatter_slice/place/placed.def
	signoff run signoff/scatter_engine.toml --early build/scatter_engine/place/placed.def

# Last layout database of each level against signoff/pending
check-flow: flow
	python3 scripts/check_flow.py scatter_slice scatter_engine

# Unit testbench of mbist_top, in the simulator. UNIT_RTL can name another
# copy of the module and its file list.
UNIT_RTL = rtl/common/scatter_pkg.sv rtl/common/sync_2ff.sv rtl/common/async_reset_sync.sv rtl/top/mbist_top.sv

unit:
	mkdir -p build/unit
	cd build/unit && $(SIM) $(abspath $(UNIT_RTL) tb/unit/mbist_top_tb.sv) --top mbist_top_tb 2>&1 | tee mbist_top_tb.log
	grep -q "mbist_top_tb: PASS" build/unit/mbist_top_tb.log

# Continuous integration: every step runs, and any failure fails the whole
CI_STEPS = unit ci-bench flow check-floorplan check-flow early equiv-slice equiv-top

# The two levels' runs go side by side, the slice's log shown after the engine's
ci-bench:
	@mkdir -p build/ci
	@signoff run signoff/scatter_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/slice \
	  > build/ci/slice.log 2>&1 & slice=$$!; \
	signoff run signoff/scatter_engine.toml --only lock,design,bench,mutants,coverage --out build/ci/engine; \
	engine=$$?; wait $$slice; status=$$?; cat build/ci/slice.log; \
	test $$engine -eq 0 && test $$status -eq 0

ci:
	@failed=""; for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; echo "ci: every step passed"

# Pictures of the placed levels
image: place-slice place-top
	$(SLICE) image
	$(TOP) image

# Protocol models, outside CI
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model: model/murphi/model.mk is missing"; exit 1
endif

# Equivalence of each level's last layout netlist with the RTL
include tools/equiv.mk

# The project's own checks beside sign-off, every one run to the end
checks:
	@failed=""; \
	python3 scripts/test_descriptions.py --out build/handoff/test || failed="$$failed test-descriptions"; \
	python3 scripts/sim_scan.py scatter_slice || failed="$$failed scan-slice"; \
	python3 scripts/sim_scan.py scatter_engine || failed="$$failed scan-engine"; \
	python3 scripts/sim_bist.py || failed="$$failed bist"; \
	python3 scripts/sim_reset_x.py || failed="$$failed reset"; \
	python3 scripts/check_flat_timing.py || failed="$$failed flat-timing"; \
	python3 scripts/check_layout_targets.py scatter_slice || failed="$$failed targets-slice"; \
	python3 scripts/check_layout_targets.py scatter_engine || failed="$$failed targets-engine"; \
	python3 scripts/check_clock_tree.py scatter_slice || failed="$$failed tree-slice"; \
	python3 scripts/check_clock_tree.py scatter_engine || failed="$$failed tree-engine"; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; echo "checks: every check passed"

# Whole sign-off of the top, on its last layout
# The top's DRC deck runs on 453 windows of about two minutes each, so the
# top runs six jobs at a time. A timing session of the routed top peaks at
# about 2.3 GB, and the command's own process held 14 GB when a run of
# eight jobs beside other work was stopped for want of memory.
signoff-top: gds-top
	signoff run signoff/scatter_engine.toml -j 6 --record --out build/signoff/scatter_engine

# Every level from a clean checkout, then the project's own checks
signoff: signoff-slice signoff-top
	$(MAKE) --no-print-directory checks

.PHONY: checks signoff-top signoff
