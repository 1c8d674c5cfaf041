# Top global placement

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 3_scan
flow::read_constraints $constraints
source $kit_dir/setRC.tcl

# SLVT is kept for timing repair after the clock tree
set_dont_use [concat $kit_dont_use *_ASAP7_75t_SL]

# Find the slices and the spine between their rows
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set slices {}
set spine_low 0.0
set spine_high $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bfd_slice"} continue
    regexp {slice\\?\[?(\d+)} [$inst getName] -> number
    dict set slices $number $inst
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$box yMax] / double($dbu) + $slice_halo)}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin] / double($dbu) - $slice_halo)}]
    }
}
set slice_columns [expr {([dict size $slices] + 1) / 2}]

# Span in x of one pin group of a slice, as {left right}
proc pin_span {inst pattern} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set left Inf
    set right -Inf
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set left [expr {min($left, [$box xMin] / double($dbu))}]
        set right [expr {max($right, [$box xMax] / double($dbu))}]
    }
    return [list $left $right]
}

# Fence boxes, each with the name prefixes of the registers it holds.
# An instance joins the first fence whose prefix it has.
set fences {}

# Column nodes of the transmit merge and of the event chain, each under
# the txs_ or evs_ pins of its own column
for {set column 0} {$column < $slice_columns} {incr column} {
    set south [dict get $slices [expr {2 * $column}]]
    lassign [pin_span $south txs_*] left right
    dict set fences tx_node_$column [list [list $left $spine_low $right $spine_high] \
        [list "u_tx_merge.g_column\[$column\].u_node."]]
    lassign [pin_span $south evs_*] left right
    dict set fences evt_node_$column [list [list $left $spine_low $right $spine_high] \
        [list "u_evt_queue.g_column\[$column\]."]]
}

# Ends of the slice chains beside their column, under its scan_ pins
for {set column 0} {$column < $slice_columns} {incr column} {
    set prefixes {}
    foreach number [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        if {[dict exists $slices $number]} {
            lappend prefixes "g_slice\[$number\].g_scan_ends."
        }
    }
    set found 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                set found 1
                break
            }
        }
        if {$found} break
    }
    if {$found} {
        lassign [pin_span [dict get $slices [expr {2 * $column}]] scan_*] left right
        dict set fences scan_ends_$column [list [list $left $spine_low $right $spine_high] $prefixes]
    }
}

# The register that drives a slice pin, through buffers and inverters
proc pin_register {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[[$driver getMaster] isSequential]} {
            return [string map {\\ {}} [$driver getName]]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Mean of the rec_ pin spans of some slices
proc record_span {insts} {
    set lefts {}
    set rights {}
    foreach inst $insts {
        lassign [pin_span $inst rec_*] left right
        lappend lefts $left
        lappend rights $right
    }
    set count [llength $lefts]
    return [list [expr {[tcl::mathop::+ {*}$lefts] / $count}] [expr {[tcl::mathop::+ {*}$rights] / $count}]]
}

# Record bank halves. Where the RTL splits the T6 bank, each copy sits
# under the rec_ pin group of its column nearest the spine's centre, with
# the valid and credit registers of its slices, as wide as one group.
# From there its bus runs outward only, and the farthest group lies one
# column pitch away. The T5 stage and the credit counters join the west
# copy, on the side where the records arrive, so that between the two
# copies the spine carries the bus once, from T5 to the east copy.
set halves {west {} east {}}
dict for {number inst} $slices {
    if {[string match u_rec_bank.east_* [pin_register $inst {rec_data[0]}]]} {
        dict lappend halves east $number
    } else {
        dict lappend halves west $number
    }
}
if {[llength [dict get $halves east]]} {
    foreach {half shared} {east {east_} west {rec_op rec_bucket rec_data rec_meta slice_tick slice_rst_n {}}} {
        set numbers [dict get $halves $half]
        set prefixes [lmap name $shared {string cat u_rec_bank. $name}]
        foreach number $numbers {
            lappend prefixes "u_rec_bank.rec_valid\[$number\]" "u_rec_bank.crd_return_q\[$number\]"
        }
        lassign [record_span [dict values $slices]] centre_left centre_right
        set nearest Inf
        foreach number $numbers {
            lassign [pin_span [dict get $slices $number] rec_*] group_left group_right
            set distance [expr {abs($group_left + $group_right - $centre_left - $centre_right) / 2.0}]
            if {$distance < $nearest} {
                set nearest $distance
                set left $group_left
                set right $group_right
            }
        }
        dict set fences rec_$half [list [list $left $spine_low $right $spine_high] $prefixes]
        puts "floorplan: record bank $half half for slices $numbers at x [format %.3f $left] to [format %.3f $right]"
    }
}

# Record bank at the mean position of the rec_ pin groups, as wide as
# one group, since every bank flop drives the same pin of each slice
if {![llength [dict get $halves east]]} {
    lassign [record_span [dict values $slices]] left right
    dict set fences rec_bank [list [list $left $spine_low $right $spine_high] [list u_rec_bank.]]
    puts "floorplan: record bank at x [format %.3f $left] to [format %.3f $right], y [format %.3f $spine_low] to [format %.3f $spine_high]"
}

# Event queue under the north-west evt_ pins, with its output registers,
# so that the 32-entry read mux stays beside them. The west region below
# it is split at the clock pin, between the receive side under the rx_
# pins and the transmit output stage under the tx_ pins, because
# tx_tready arrives late and selects every bit of the output skid buffer.
set west_edge [expr {$west_region - $slice_halo}]
set north_low [expr {$die_height - $queue_band}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set clock_box [[$block findBTerm clk] getBBox]
set split [flow::snap [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}] $row_height]
dict set fences evt_queue [list [list 0.0 $north_low $west_edge $die_height] [list u_evt_queue. tick_q]]
dict set fences west_tx [list [list 0.0 $split $west_edge $north_low] [list u_tx_merge.u_out.]]
dict set fences west_rx [list [list 0.0 0.0 $west_edge $split] \
    [list u_rx_parse. u_cfg_parse. u_rx_hash. rst_sync_q]]

# Make the fences and fill them
set regions {}
dict for {name fence} $fences {
    lassign $fence box prefixes
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    dict set regions $name [list $region $prefixes 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict for {fence entry} $regions {
        lassign $entry region prefixes members
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                $region addInst $inst
                dict set regions $fence [list $region $prefixes [incr members]]
                break
            }
        }
        if {[$inst getRegion] ne "NULL"} break
    }
}

# Bring the logic into the fence of the registers it feeds. Only
# registers keep their RTL names, and a fence of registers alone leaves
# their logic to be placed apart from them. Each fence takes the fan-in
# cone of its registers and of its output ports, back to other registers,
# input ports or slices.
proc take_cone {region seeds} {
    set count 0
    set queue $seeds
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$cell getRegion] ne "NULL" || [$master isBlock] || [$master isSequential]} continue
            $region addInst $cell
            incr count
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }
    return $count
}

set fence_ports [dict create west_rx rx_tready west_tx tx_t* evt_queue {evt_data* evt_valid}]
dict for {fence entry} $regions {
    lassign $entry region prefixes members
    set seeds {}
    foreach inst [$region getRegionInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend seeds $iterm
            }
        }
    }
    set logic [take_cone $region $seeds]
    if {[dict exists $fence_ports $fence]} {
        set seeds {}
        foreach pattern [dict get $fence_ports $fence] {
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                    foreach iterm [[$bterm getNet] getITerms] {
                        lappend seeds $iterm
                    }
                }
            }
        }
        incr logic [take_cone $region $seeds]
    }
    set box [lindex [$region getBoundaries] 0]
    puts "floorplan: fence $fence holds $members registers and $logic logic cells in\
        [format %.1f [expr {[$box getDX] / double($dbu)}]] x [format %.1f [expr {[$box getDY] / double($dbu)}]] um"
    if {!$members} {
        error "fence $fence holds no register"
    }
}

# Keep the placer's repair off the scan enable, whose tree is planned
# once the cells stand where they will
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set_dont_touch [get_nets [$enable getName]]

# Place by timing, with or without the placer's own repair by slice count
# (placer_repair in the settings)
if {$placer_repair} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
}
unset_dont_touch [get_nets [$enable getName]]

# Give every port a buffer of its own, so that the block's edge has a
# known load and drive
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Plan the scan enable's tree. It carries no timing in the functional
# mode and ten cycles in the flow's, so only its slew counts, and wide
# groups behind strong buffers meet that with under half of the cells
# that repair gives it.
flow::plan_port_tree scan_en BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R $enable_leaf_size $enable_trunk_size
flow::keep_port_buffers
flow::check_design -stitched 0 -legal 0
flow::save_stage 4_global
