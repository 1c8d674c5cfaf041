# Top spare cells

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 4_global
flow::read_constraints $constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fences by name, as boxes in um
set fences [dict create]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set fences [$region getName] [list $region [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The region that holds a point, or NULL
proc fence_at {x y} {
    global fences
    dict for {name fence} $fences {
        lassign $fence region x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $region
        }
    }
    return NULL
}

# West region grid, between the die's west edge and the slices
set west_x2 [expr {$west_region - $slice_halo}]
set die [$block getDieArea]
set die_y2 [expr {[$die yMax] / double($dbu)}]
lassign $spare_west_pitch pitch_x pitch_y
set columns [expr {int(ceil($west_x2 / $pitch_x))}]
set rows [expr {int(ceil($die_y2 / $pitch_y))}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres west [expr {($column + 0.5) * $west_x2 / $columns}] [expr {($row + 0.5) * $die_y2 / $rows}] $spare_kinds
    }
}

# Record bank fences
set banks 0
dict for {name fence} $fences {
    if {![string match rec_* $name]} continue
    lassign $fence region x1 y1 x2 y2
    lappend centres [string map {_ {}} $name] [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $spare_dense_kinds
    incr banks
}
if {!$banks} {
    error "no record bank fence found"
}

# Transmit nodes, at the centre of each node's registers
set nodes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_tx_merge\.g_column\\?\[(\d+)\\?\]\.u_node\.} [$inst getName] -> column]} continue
    set box [$inst getBBox]
    dict lappend nodes $column [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![dict size $nodes]} {
    error "no transmit node register found"
}
foreach column [lsort -integer [dict keys $nodes]] {
    set points [dict get $nodes $column]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend centres node$column $x $y $spare_kinds
}

# Add the clusters, each in the fence that holds its centre
set clock [[$block findBTerm clk] getNet]
set leaves [flow::enable_leaves scan_en]
set numbers [dict create]
set cells 0
set clusters 0
foreach {region x y kinds} $centres {
    set number [expr {[dict exists $numbers $region] ? [dict get $numbers $region] : 0}]
    dict set numbers $region [expr {$number + 1}]
    incr cells [flow::add_spare_cluster [format %s_%02d $region $number] $x $y $kinds $clock $leaves [fence_at $x $y]]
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
