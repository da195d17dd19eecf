# Equivalence of each level's last layout netlist with the RTL, by eqcheck

# Each proof took under a minute in the first runs. Five minutes of wall
# time each keeps a proof that finds no answer inside CI's half hour.
EQUIV = python3 tools/equiv.py --threads 2 --wall 300
EQUIV_SCRIPTS = tools/equiv.py tools/equiv.mk

# Last stage of each level's flow: its DEF, with the database beside it
EQUIV_SLICE_STAGE = final-slice
EQUIV_SLICE_DEF = build/scatter_slice/final/final.def
EQUIV_TOP_STAGE = eco-top
EQUIV_TOP_DEF = build/scatter_engine/eco/eco.def

.PHONY: equiv-slice equiv-top

# The flow brings the DEF up to date first. result.txt is written on a pass
# alone, so a failed or unfinished proof runs again at the next call.
equiv-slice: $(EQUIV_SLICE_STAGE)
	@$(MAKE) --no-print-directory build/scatter_slice/equiv/result.txt

equiv-top: $(EQUIV_TOP_STAGE)
	@$(MAKE) --no-print-directory build/scatter_engine/equiv/result.txt

build/scatter_slice/equiv/result.txt: $(EQUIV_SLICE_DEF) $(EQUIV_SCRIPTS) $(wildcard rtl/common/*.sv rtl/slice/*.sv)
	$(EQUIV) scatter_slice --db $(<:.def=.odb)

build/scatter_engine/equiv/result.txt: $(EQUIV_TOP_DEF) $(EQUIV_SCRIPTS) $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/scatter_slice.sv)
	$(EQUIV) scatter_engine --db $(<:.def=.odb)
