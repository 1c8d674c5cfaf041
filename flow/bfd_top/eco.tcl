# Top timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 8_route
set ::clock_tree_built 1
flow::read_constraints $constraints
set_dont_use $kit_dont_use
unset_dont_use $kit_hold_cells

# Time with the parasitics that sign-off extracted
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLOW_SPEF_DIR)/$corner.spef
}

# Repair, then route again the nets whose pins changed or moved
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow::results/9_eco_drc.rpt
filler_placement $kit_fillers
global_connect
flow::save_stage 9_eco
