# Top clock tree

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 6_detail
flow::read_constraints $constraints
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
unset_dont_use $kit_hold_cells
set_wire_rc -clock -layer M5

# The tree runs east along the spine from clk on the west edge. Each
# slice clock pin is a sink with the insertion delay of its view, so that
# the spine registers and the slice port registers they talk to are
# clocked within 30 ps.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Four columns of slices: the tree clocks the spine registers about 80 ps
# after the slices' own port registers, which costs the slices' credit
# and event outputs their hold in flat timing. A chain of buffers ahead
# of every slice clock pin brings the two within the plan's 30 ps.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bfd_slice"} continue
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    for {set stage 0} {$stage < $slice_clock_buffers} {incr stage} {
        insert_buffer -load_pins [get_pins "[$inst getName]/clk"] -buffer_cell $slice_clock_buffer \
            -buffer_name ${name}_clock_delay_$stage -net_name ${name}_clock_delay_$stage
    }
}
if {$slice_clock_buffers} {
    detailed_placement
    puts "flow: $slice_clock_buffers buffers ahead of each slice clock pin"
}

# Port budgets now count from the built tree. Estimate the wires first,
# because the budgets' reference register is chosen by its clock arrival,
# and one chosen on unloaded clock wires sat 80 ps from sign-off's choice.
set ::clock_tree_built 1
estimate_parasitics -placement
flow::read_constraints $constraints
flow::report_hold_misses 7_clock
repair_timing -setup -hold -hold_margin 5 {*}$flow::hold_options
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
flow::check_design
flow::save_stage 7_clock
