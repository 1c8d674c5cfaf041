# Top routing

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 7_clock
set ::clock_tree_built 1
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
unset_dont_use $kit_hold_cells
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave room on the lower layers, where the spine and the slice pins crowd
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

global_route -congestion_report_file $flow::results/8_route_congestion.rpt
estimate_parasitics -global_routing

# Choose the budgets' reference register on the routed estimate
flow::read_constraints $constraints
flow::report_hold_misses 8_route

# Repair setup only. Hold is repaired once, in the ECO on extracted wires,
# because global routes misjudge hold on long clock wires by tens of ps,
# and a delay cell put in for a miss that is not there costs setup.
repair_timing -setup
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $flow::results/8_route_drc.rpt
filler_placement $kit_fillers
global_connect
check_placement

check_antennas

flow::save_stage 8_route
