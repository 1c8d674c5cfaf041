# Slice spare cells

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 4_global
flow::read_constraints $constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# Macros as boxes in um, and the strip in front of each one's pins
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    lappend macros [list $x1 $y1 $x2 $y2]
    set west [expr {$macro_halo + ([$inst getOrient] eq "R0" ? $spare_pin_strip : 0)}]
    set east [expr {$macro_halo + ([$inst getOrient] eq "MY" ? $spare_pin_strip : 0)}]
    lappend keepouts [list [expr {$x1 - $west}] [expr {$y1 - $macro_halo}] [expr {$x2 + $east}] [expr {$y2 + $macro_halo}]]
}

# Columns of macros that share x, west to east, and the channels between
# them, named after the column to their west
set columns {}
foreach box [lsort -real -index 0 $macros] {
    lassign $box x1 y1 x2 y2
    set last [lindex $columns end]
    if {[llength $columns] && $x1 < [lindex $last 1] + 2 * $macro_halo} {
        lset columns end [list [lindex $last 0] [expr {max([lindex $last 1], $x2)}] [expr {max([lindex $last 2], $y2)}]]
    } else {
        lappend columns [list $x1 $x2 $y2]
    }
}
set channels {}
foreach {column arrangement members} $macro_columns west $columns east [lrange $columns 1 end] {
    if {$east eq ""} break
    set x1 [expr {[lindex $west 1] + $macro_halo}]
    set x2 [expr {[lindex $east 0] - $macro_halo}]
    set top [expr {min([lindex $west 2], [lindex $east 2])}]
    lappend channels $column [list $x1 $core_y1 $x2 $top]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Cluster centres: channels, the row grid from the pin band down, and the
# event FIFO's sides
set centres {}
dict for {column box} $channels {
    lassign $box x1 y1 x2 y2
    set pitch [dict get $spare_channel_pitch $column]
    set count [expr {max(1, int(ceil(($y2 - $y1) / $pitch)))}]
    set step [expr {($y2 - $y1) / $count}]
    set kinds [expr {$column in $spare_dense_channels ? $spare_dense_kinds : $spare_kinds}]
    for {set index 0} {$index < $count} {incr index} {
        lappend centres ch[string tolower $column] [expr {($x1 + $x2) / 2.0}] [expr {$y1 + ($index + 0.5) * $step}] $kinds
    }
}
proc grid_row {region y pitch} {
    global core_x1 core_x2 keepouts channel_boxes spare_kinds
    set count [expr {int(ceil(($core_x2 - $core_x1) / $pitch))}]
    set step [expr {($core_x2 - $core_x1) / $count}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$core_x1 + ($index + 0.5) * $step}]
        if {[inside $x $y $keepouts] || [inside $x $y $channel_boxes]} continue
        lappend centres $region $x $y $spare_kinds
    }
    return $centres
}
set channel_boxes [dict values $channels]
lassign $spare_row_pitch row_pitch_x row_pitch_y
set y [expr {$core_y2 - $spare_pin_band}]
lappend centres {*}[grid_row pins $y $spare_pin_pitch]
for {set y [expr {$y - $row_pitch_y}]} {$y > $core_y1} {set y [expr {$y - $row_pitch_y}]} {
    lappend centres {*}[grid_row rows $y $row_pitch_x]
}
set fifo_x {}
set fifo_y {}
foreach inst [$block getInsts] {
    if {![string match u_evt.* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend fifo_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend fifo_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {![llength $fifo_x]} {
    error "no event FIFO cell found"
}
set fifo_x [expr {[tcl::mathop::+ {*}$fifo_x] / [llength $fifo_x]}]
set fifo_y1 [tcl::mathfunc::min {*}$fifo_y]
set fifo_y2 [tcl::mathfunc::max {*}$fifo_y]
lappend centres evt $fifo_x [expr {$fifo_y1 - $spare_fifo_offset}] $spare_fifo_kinds
lappend centres evt $fifo_x [expr {$fifo_y2 + $spare_fifo_offset}] $spare_fifo_kinds

# Add the clusters
set clock [[$block findBTerm clk] getNet]
set leaves [flow::enable_leaves scan_en]
set numbers [dict create]
set cells 0
set clusters 0
foreach {region x y kinds} $centres {
    set number [expr {[dict exists $numbers $region] ? [dict get $numbers $region] : 0}]
    dict set numbers $region [expr {$number + 1}]
    incr cells [flow::add_spare_cluster [format %s_%02d $region $number] $x $y $kinds $clock $leaves]
    incr clusters
    puts [format "spare: %s_%02d at %.1f %.1f, %d cells" $region $number $x $y [llength $kinds]]
}
global_connect
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr placed
    }
}
puts [format "flow: %d spare cells in %d clusters, %.2f%% of %d standard cells" \
    $cells $clusters [expr {100.0 * $cells / $placed}] $placed]

flow::check_design -stitched 0 -legal 0
flow::save_stage 4_spare
