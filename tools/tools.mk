# Tool commands

# Synthesis: tools/synth.tcl reads the SYNTH_* variables
SYNTH = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium

# Place and route, OpenROAD command language
PNR = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Simulation and equivalence
SIM = poppy sim
EQUIV = tools/equiv.sh
