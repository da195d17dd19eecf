# Receive unpack-and-scatter engine: synthesis, layout and checks of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/flow.mk

STAGES = $(MAKE) --no-print-directory -f flow/common/stages.mk
SLICE = $(STAGES) LEVEL=scatter_slice
TOP = $(STAGES) LEVEL=scatter_engine

.PHONY: flow synth-slice synth-top floorplan-slice floorplan-top scan-slice scan-top \
  place-slice place-top views-slice check-floorplan power-sources image model signoff ci

flow: place-slice place-top

# Slice partition
synth-slice:
	$(SLICE) synth
floorplan-slice:
	$(SLICE) floorplan
scan-slice:
	$(SLICE) scan
place-slice:
	$(SLICE) place
views-slice:
	$(SLICE) views

# Top level, on the slice's placed views
synth-top: views-slice
	$(TOP) synth
floorplan-top: views-slice
	$(TOP) floorplan
scan-top: views-slice
	$(TOP) scan
place-top: views-slice
	$(TOP) place

# Floorplan and scan targets on the placed design of each level
check-floorplan: place-slice place-top
	$(SLICE) check
	$(TOP) check

# Bump feed points of the top, rewritten into signoff/ for commit
power-sources: views-slice
	$(TOP) power-sources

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
