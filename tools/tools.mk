# Tool commands

# Synthesis: tools/synth.tcl reads the SYNTH_* variables
SYNTH = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium

# Place and route, OpenROAD command language
PNR = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

# The router's own options beyond OpenROAD's, read by flow/lib.tcl: the
# slice tree's skew bound, hold repair only of ends under the margin, and
# the ECO's repair with few cells
export FLOW_TREE_OPTIONS = -max_skew 10
export FLOW_HOLD_OPTIONS = -hold_missed_only
export FLOW_ECO_OPTIONS = -few_cells

# Settings of the router's own that every stage reads with its database
export FLOW_STAGE_SETTINGS = tools/repair_settings.tcl

# The router's own repair on extracted wires, run by the top's ECO stage
export FLOW_ROUTED_REPAIR = tools/routed_repair.tcl

# Simulation and equivalence
SIM = poppy sim
EQUIV = tools/equiv.sh
