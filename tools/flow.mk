# Command lines of the team's tools, for the Makefile and flow/common/stages.mk

THREADS = 4

# Synthesis: gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS
SYNTH = gatesyn tools/synth.tcl

# Place and route: OpenROAD's commands, run from a script
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Pictures and DEF reading in the open tool
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Simulation for the project's own checks (four-state, scan and BIST runs)
SIM = poppy sim -nospecify
export SIM
export PNR
