# Slice global placement

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 3_scan
flow::read_constraints $constraints
source $kit_dir/setRC.tcl

# SLVT is kept for timing repair after the clock tree
set_dont_use [concat $kit_dont_use *_ASAP7_75t_SL]

global_placement -density $place_density -timing_driven

# Give every port a buffer of its own, so that the block's edge has a
# known load and drive
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
flow::check_design -stitched 0 -legal 0
flow::save_stage 4_global
