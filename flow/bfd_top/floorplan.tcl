# Top floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
flow::read_physical [list $slice_lef]
flow::read_timing $block_libs
read_verilog $::env(FLOW_NETLIST)
link_design $block_name
flow::read_constraints $constraints

# Find the slices, numbered as the RTL numbers them, either as u_slice3
# or as the third copy of a generate loop (g_slice[3].u_slice)
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bfd_slice" && [regexp {slice\\?\[?(\d+)} [$inst getName] -> number]} {
        dict lappend slices $number $inst
    }
}
set slice_count [dict size $slices]
for {set number 0} {$number < $slice_count} {incr number} {
    if {![dict exists $slices $number] || [llength [dict get $slices $number]] != 1} {
        error "expected one bfd_slice numbered $number"
    }
}
set slice_columns [expr {($slice_count + 1) / 2}]

# Derive the outline. Slice origins sit on the least common grid of the
# sites and the M5 tracks (0.432 um on ASAP7), which puts every slice pin
# on a top track. The column pitch is the widest on that grid that keeps
# the channels within the limit. Two rows face the spine, so the die is
# two slices and the spine high. The plan's 3:1 outline held for four
# columns, and three columns give about 2.3:1.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster bfd_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [expr {[$site getHeight] / double($dbu)}]
set track_pitch [expr {round([lindex [dict get $kit_tracks M5] 1] * $dbu)}]
set grid $site_width
while {$grid % $track_pitch} {
    incr grid $site_width
}
set grid [expr {$grid / double($dbu)}]
set slice_pitch [flow::snap [expr {$slice_width + $channel_limit}] $grid]
set channel [expr {$slice_pitch - $slice_width}]
set die_width [expr {$west_region + ($slice_columns - 1) * $slice_pitch + $slice_width}]
set die_height [expr {2 * $slice_height + [flow::snap $spine_height $row_height]}]
puts "floorplan: $slice_count slices in $slice_columns columns, pitch [format %.3f $slice_pitch] um, channels [format %.3f $channel] um"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um ([format %.2f [expr {$die_width / $die_height}]]:1)"

# Make the die, rows and tracks. The core is the die, since the slices
# stand flush with its edges.
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
flow::make_tracks

# Place the slices. Column c holds slice 2c (south, R0) and slice 2c+1
# (north, MX), both with their pins on the spine.
for {set column 0} {$column < $slice_columns} {incr column} {
    set x [expr {$west_region + $column * $slice_pitch}]
    foreach {number y orientation} [list \
            [expr {2 * $column}] 0.0 R0 \
            [expr {2 * $column + 1}] [expr {$die_height - $slice_height}] MX] {
        if {$number >= $slice_count} continue
        set inst [dict get $slices $number]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        puts "floorplan: [$inst getName] at [format %.3f $x] [format %.3f $y] $orientation"
    }
}

# Cut rows round the slices and place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# West edge: receive, clock and reset, transmit, over the whole height
set names [flow::ordered_ports $pin_groups_west]
set pitch [flow::place_pin_row $names west $west_pin_layer 2.0 [expr {$die_height - 2.0}]]
puts "floorplan: [llength $names] west pins at [format %.3f $pitch] um"

# North edge at the west end, over the west region
set names [flow::ordered_ports $pin_groups_north]
set pitch [flow::place_pin_row $names north $north_pin_layer 10.0 [expr {$west_region - 10.0}]]
puts "floorplan: [llength $names] north pins at [format %.3f $pitch] um"

# East edge, within the spine
set spine_low [expr {$slice_height + 1.0}]
set spine_high [expr {$die_height - $slice_height - 1.0}]
set names [flow::ordered_ports $pin_groups_east]
set pitch [flow::place_pin_row $names east $east_pin_layer $spine_low $spine_high]
puts "floorplan: [llength $names] east pins at [format %.3f $pitch] um"

set_routing_layers -signal $signal_layers -clock $clock_layers
flow::save_stage 1_floorplan
