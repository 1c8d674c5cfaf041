# Slice clock tree

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 6_detail
flow::read_constraints $constraints
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
unset_dont_use $kit_hold_cells
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net, so that the tree builder puts
# them on no macro tree of their own
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_sram_masters} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Hang each SRAM clock pin on the leaf net of its nearest register, one
# delay cell later. The SRAM then clocks about 40 ps after the flops that
# drive it, which meets its 55 ps hold without a buffer chain on each of
# its inputs; its read paths pay from their spare.
foreach pin $sram_clocks {
    set inst [$pin getInst]
    set box [$inst getBBox]
    set best {}
    set best_distance 1e30
    foreach sink [$block getInsts] {
        if {![string match SDFH* [[$sink getMaster] getName]]} continue
        set distance [expr {abs([[$sink getBBox] xMin] - [$box xMin]) + abs([[$sink getBBox] yMin] - [$box yMax])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $sink
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    $pin connect $leaf
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [$inst getName]/clk] \
        -buffer_name sram_clock_delay -net_name sram_clock
}

# Port budgets now count from the built tree
set ::clock_tree_built 1
flow::read_constraints $constraints
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
flow::check_design
flow::save_stage 7_clock
