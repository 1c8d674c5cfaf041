# Slice floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
flow::read_physical $sram_lefs
flow::read_timing $block_libs
read_verilog $::env(FLOW_NETLIST)
link_design $block_name
flow::read_constraints $constraints

# Make the die, rows and tracks
lassign $core_margin south north west east
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $west $south [expr {$die_width - $east}] [expr {$die_height - $north}]]
flow::make_tracks

# Place the SRAM columns flush with the west and east core edges, with
# equal channels between them
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left $west
set core_right [expr {$die_width - $east}]
set column_widths {}
foreach {column arrangement members} $macro_columns {
    set width 0.0
    foreach member $members {
        lassign $member master
        set size [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
        set width [expr {$arrangement eq "side" ? $width + $size : max($width, $size)}]
    }
    dict set column_widths $column $width
}
set macro_width [tcl::mathop::+ {*}[dict values $column_widths]]
set channel [expr {($core_right - $core_left - $macro_width) / ([dict size $column_widths] - 1)}]
puts "floorplan: macro columns [format %.2f $macro_width] um wide, channels [format %.2f $channel] um"

set x $core_left
set last [lindex [dict keys $column_widths] end]
foreach {column arrangement members} $macro_columns {
    if {$column eq $last} {
        set x [expr {$core_right - [dict get $column_widths $column]}]
    }
    set left [flow::snap $x 0.054]
    set y $south
    foreach member $members {
        lassign $member master pattern orientation
        set inst [flow::find_macro $master $pattern]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation -exact
        puts "floorplan: column $column [$inst getName] at [format %.3f $left] [format %.3f $y] $orientation"
        if {$arrangement eq "side"} {
            set left [expr {$left + $width}]
        } else {
            set y [expr {$y + $height + $stack_gap}]
        }
    }
    set x [expr {$x + [dict get $column_widths $column] + $channel}]
}

# Cut rows round the macros and place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins on the north edge
set west_names [flow::ordered_ports $pin_groups_west]
set centre_names [flow::ordered_ports $pin_groups_centre]
set east_names [flow::ordered_ports $pin_groups_east]
set middle [expr {$die_width / 2.0}]
set centre_start [expr {$middle - ([llength $centre_names] - 1) * $pin_pitch / 2.0}]
set centre_end [expr {$middle + ([llength $centre_names] - 1) * $pin_pitch / 2.0}]
flow::place_pin_row $centre_names north $pin_layer $centre_start $centre_end
set gap [expr {4 * $pin_pitch}]
set pitch [flow::place_pin_row $west_names north $pin_layer [expr {$core_left + 2.0}] [expr {$centre_start - $gap}]]
puts "floorplan: [llength $west_names] transmit pins at [format %.3f $pitch] um"
set pitch [flow::place_pin_row $east_names north $pin_layer [expr {$centre_end + $gap}] [expr {$core_right - 2.0}]]
puts "floorplan: [llength $east_names] pins east of the record bus at [format %.3f $pitch] um"

set_routing_layers -signal $signal_layers -clock $clock_layers
flow::save_stage 1_floorplan
