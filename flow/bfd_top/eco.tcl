# Top timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 8_route
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
unset_dont_use $kit_hold_cells

# Time with the routed wires, extracted by the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow::results/9_eco_before.spef
foreach corner {ss ff} {
    read_spef -corner $corner $flow::results/9_eco_before.spef
}

# Choose the budgets' reference register on the extracted wires, as sign-off does
flow::read_constraints $constraints
report_worst_slack -max
report_worst_slack -min
flow::report_hold_misses 9_eco

# Repair, then route again the nets whose pins changed or moved
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5 {*}$flow::hold_options {*}$flow::eco_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow::results/9_eco_drc.rpt

# Repair again on the extracted wires where the tools give a step for it
if {[info exists ::env(FLOW_ROUTED_REPAIR)]} {
    source $flow::root/$::env(FLOW_ROUTED_REPAIR)
}
filler_placement $kit_fillers
global_connect
check_placement
flow::save_stage 9_eco
