# Slice global placement

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 3_scan
flow::read_constraints $constraints
source $kit_dir/setRC.tcl

# SLVT is kept for timing repair after the clock tree
set_dont_use [concat $kit_dont_use *_ASAP7_75t_SL]

# Keep the placer's repair off the scan enable, whose tree is planned
# once the cells stand where they will
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set_dont_touch [get_nets [$enable getName]]

global_placement -density $place_density -timing_driven
unset_dont_touch [get_nets [$enable getName]]

# Give every port a buffer of its own, so that the block's edge has a
# known load and drive
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Plan the scan enable's tree. It carries no timing in the functional
# mode and ten cycles in the flow's, so only its slew counts, and wide
# groups behind strong buffers meet that with under half of the cells
# that repair gives it.
flow::plan_port_tree scan_en BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R $enable_leaf_size $enable_trunk_size

# Spread the tree's buffers with the rest. Dropped into the crowded
# transmit builder channel as they stand, they raised its congestion.
global_placement -density $place_density -timing_driven -incremental -keep_resize_below_overflow 0
flow::check_design -stitched 0 -legal 0
flow::save_stage 4_global
