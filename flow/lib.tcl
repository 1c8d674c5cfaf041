# Flow procedures shared by both levels

namespace eval flow {
    variable root [file normalize [file dirname [info script]]/..]
    variable results $::env(FLOW_RESULTS)
    variable unmatched {}
}

# Options of the router's own, set by the tools' make include: a bound on
# the skew of the slice's clock tree, hold repair that stops at its
# margin, where by default it also pads ends that meet the margin, and
# the ECO's repair with as few new cells as it can
foreach {name variable} {tree_options FLOW_TREE_OPTIONS hold_options FLOW_HOLD_OPTIONS eco_options FLOW_ECO_OPTIONS} {
    set flow::$name {}
    if {[info exists ::env($variable)]} {
        set flow::$name $::env($variable)
    }
}
source $flow::root/flow/kit.tcl

# Read the kit and the block's own macros
proc flow::read_physical {macro_lefs} {
    global kit_tech_lef kit_cell_lefs
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Read the timing views of the slow and fast corners, with the block's
# own views of each corner. Cell Liberty goes first, since the first file
# read sets the units.
proc flow::read_timing {block_libs} {
    define_corners ss ff
    foreach corner {ss ff} {
        foreach vt {RVT LVT SLVT} {
            foreach file [kit_liberty [string toupper $corner] $vt] {
                read_liberty -corner $corner $file
            }
        }
        foreach file [dict get $block_libs $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# Read the SDC, noting every query in it that matches nothing. The queries
# are wrapped in both namespaces, since read_sdc may run the file in either.
proc flow::read_constraints {files} {
    set flow::unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        foreach space {:: ::sta::} {
            rename $space$query ${space}loose_$query
            proc $space$query args [string map [list @QUERY@ $query @SPACE@ $space] {
                set found [@SPACE@loose_@QUERY@ {*}$args]
                if {![llength $found] && "-quiet" ni $args} {
                    lappend ::flow::unmatched "@QUERY@ $args"
                }
                return $found
            }]
        }
    }
    try {
        foreach file $files {
            read_sdc $file
        }
    } finally {
        foreach query $queries {
            foreach space {:: ::sta::} {
                rename $space$query {}
                rename ${space}loose_$query $space$query
            }
        }
    }
    foreach query $flow::unmatched {
        puts "constraint matches nothing: $query"
    }
}

# Open the database of the stage before, with the settings of the
# router's own that the tools' make include names
proc flow::open_stage {previous} {
    read_db $flow::results/$previous.odb
    if {[info exists ::env(FLOW_STAGE_SETTINGS)]} {
        source $flow::root/$::env(FLOW_STAGE_SETTINGS)
    }
    puts "flow: opened $previous"
}

proc flow::save_stage {stage} {
    write_db $flow::results/$stage.odb
    write_def $flow::results/$stage.def
    puts "flow: saved $stage"
}

# Make the kit's routing tracks
proc flow::make_tracks {} {
    global kit_tracks kit_m2_offsets
    dict for {layer grid} $kit_tracks {
        lassign $grid x_offset x_pitch y_offset y_pitch
        ::make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    foreach offset $kit_m2_offsets {
        ::make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
    }
}

# Round down to a grid in microns
proc flow::snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# The one instance of a master whose name fits the pattern
proc flow::find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Port names in the order of the patterns, buses by index
proc flow::ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL" && $name ni $names} {
                lappend group $name
            }
        }
        if {![llength $group]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Place ports at an even pitch along one edge of the die, from start to
# end (x on the north and south edges, y on the west and east edges)
proc flow::place_pin_row {names edge layer start end} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set across [dict get [dict create \
        north [$die yMax] south [$die yMin] east [$die xMax] west [$die xMin]] $edge]
    set across [expr {$across / double($dbu)}]
    set count [llength $names]
    set pitch [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        set location [expr {$edge in {north south} ? [list $along $across] : [list $across $along]}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return $pitch
}

# Swap every plain flop for its muxed-D scan twin, except those whose
# names match one of the patterns. The twin has more pins, so the
# instance is made again under its own name.
proc flow::swap_scan_flops {enable_port {keep {}}} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            continue
        }
        set plain 0
        foreach pattern $keep {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                set plain 1
            }
        }
        if {$plain} {
            incr kept
            continue
        }
        set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        incr count
    }
    puts "flow: $count flops swapped to scan flops"
    if {$kept} {
        puts "flow: $kept flops kept plain"
    }
    return $count
}

# Order items {x y ...} along bands of the given height, west to east and
# back
proc flow::band_order {items band} {
    set keyed {}
    foreach item $items {
        set row [expr {int([lindex $item 1] / $band)}]
        set x [lindex $item 0]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# The clock gate, or other cell that is no buffer or inverter, that a
# flop's clock pin hangs behind; empty for the ungated clock
proc flow::clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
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
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return [$driver getName]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Stitch the scan flops into chains. The chains are those scan_in[k] that
# the RTL leaves unread; at the top the others run through the slices.
# The flops behind each clock gate follow one another, so that a chain
# crosses between gated branches only at the end of a group. A shift path
# meets hold only where launch and capture share most of their clock
# path, which the timer credits back from the on-chip variation. Flops
# are ordered along bands within their group, the groups by their
# centres, and the sequence is cut into equal chains, each from
# scan_in[k] to scan_out[k].
proc flow::stitch_scan_chains {band max_length} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            lappend chains $chain
        }
    }
    set chains [lsort -integer $chains]
    set chain_count [llength $chains]
    if {!$chain_count} {
        error "no free scan_in port to start a chain"
    }
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend branches [flow::clock_branch $inst] [list $x $y $inst]
    }

    # Order the flops of each branch, then the branches by their centres
    set groups {}
    dict for {branch members} $branches {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        lappend groups [list $x $y [flow::band_order $members $band]]
    }
    set flops {}
    foreach group [flow::band_order $groups $band] {
        lappend flops {*}[lindex $group 2]
    }
    puts "flow: [llength $flops] scan flops in [dict size $branches] clock branches"
    set total [llength $flops]
    set length [expr {($total + $chain_count - 1) / $chain_count}]
    if {$length > $max_length} {
        error "chains of $length flops exceed $max_length"
    }

    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in_$chain"]
            [$block findBTerm "scan_in\[$chain\]"] connect $source
        }
        foreach member $members {
            set inst [lindex $member 2]
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
        }

        # Replace the RTL's tie on scan_out[k] by the chain's last flop
        set sink [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$sink getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        set last [lindex $members end 2]
        set out [[$last findITerm QN] getNet]
        foreach bterm [$sink getBTerms] {
            $bterm disconnect
            $bterm connect $out
        }
        if {![llength [$sink getITerms]]} {
            odb::dbNet_destroy $sink
        }
        puts "flow: chain $chain has [llength $members] flops"
    }
    return $chains
}

# Fail on what the flow must never carry forward: an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin. Before stitching, the scan inputs of the flops
# are open and are left out, and before legalization only the grid's own
# shapes are checked, since cells are not yet on the rails.
proc flow::check_design {args} {
    set options [dict merge {-stitched 1 -legal 1} $args]
    set stitched [dict get $options -stitched]
    set faults {}
    foreach query $flow::unmatched {
        lappend faults "constraint matches nothing: $query"
    }

    # Timing set-up, after a first update so that library warnings go to
    # the log and not into the report
    report_tns
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set open_scan 0
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?} $line]} continue
        if {!$stitched && [string match */SI $line]} {
            incr open_scan
            continue
        }
        lappend faults "timing set-up: $line"
    }
    if {$open_scan} {
        puts "check: $open_scan scan inputs wait for stitching"
    }

    # Macros inside the core, on the site grid, apart from each other
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "macro $name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro $name lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }

    # Supply pins of every instance on a supply net
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open
                if {$open <= 10} {
                    lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
            }
        }
    }
    if {$open > 10} {
        lappend faults "[expr {$open - 10}] more supply pins are not connected"
    }

    # Grid of each supply net in one piece, reaching every instance
    set scope [expr {[dict get $options -legal] ? {} : {-floorplanning}}]
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName] {*}$scope} connected] || !$connected} {
            lappend faults "supply net [$net getName] is not connected throughout"
        }
    }

    foreach fault $faults {
        puts "check: $fault"
    }
    if {[llength $faults]} {
        error "design check failed with [llength $faults] faults"
    }
    puts "check: constraints, macros and supplies pass"
}

# Count the hold misses by kind of endpoint: SRAM pins, scan inputs and
# the rest
proc flow::report_hold_misses {stage} {
    with_output_to_variable report {
        report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
    }
    set counts [dict create sram 0 scan 0 other 0]
    set worst [dict create sram 0 scan 0 other 0]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin slack]} continue
        if {[string match */u_mem/* $pin]} {
            set kind sram
        } elseif {[string match */SI $pin]} {
            set kind scan
        } else {
            set kind other
        }
        dict incr counts $kind
        if {$slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    dict for {kind count} $counts {
        puts [format "hold: %s %s misses %d, worst %.1f ps" $stage $kind $count [dict get $worst $kind]]
    }
}

# Gate the scan ports of the chains stitched here with scan_en behind
# their port buffers, as the RTL does for the slice chains, so that in
# functional mode the chains' ends are constant. Each port keeps a buffer
# of its own between it and the gate.
proc flow::gate_scan_ports {enable_port chains} {
    set block [ord::get_db_block]
    set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

    # Buffered scan enable
    set enable [[$block findBTerm $enable_port] getNet]
    set enable_buffer {}
    foreach iterm [$enable getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set enable_buffer [$iterm getInst]
        }
    }
    if {$enable_buffer eq ""} {
        error "$enable_port has no port buffer"
    }
    set enable [[$enable_buffer findITerm Y] getNet]

    # Open the enable's planned tree to the gates for the time being
    set held [$enable isDoNotTouch]
    $enable setDoNotTouch 0

    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} continue
        if {$index ni $chains} continue
        set net [$bterm getNet]
        set location [$bterm getBBox]
        set x [$location xMin]
        set y [$location yMin]

        if {$direction eq "in"} {
            # Port, its buffer, then the gate in front of the loads
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffered [[[[lindex $loads 0] getInst] findITerm Y] getNet]
                set loads [$buffered getITerms]
                set loads [lsearch -all -inline -not -exact $loads [[[lindex [$net getITerms] 0] getInst] findITerm Y]]
            } else {
                set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
                set buffered [odb::dbNet_create $block scan_in_buffered_$index]
                foreach load $loads {
                    $load disconnect
                    $load connect $buffered
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $buffered
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set loads [$buffered getITerms]
                set loads [lsearch -all -inline -not -exact $loads [$buffer findITerm Y]]
            }
            set gate [odb::dbInst_create $block $and_master scan_in_gate_$index]
            set gated [odb::dbNet_create $block scan_in_gated_$index]
            foreach load $loads {
                $load disconnect
                $load connect $gated
            }
            [$gate findITerm A] connect $buffered
            [$gate findITerm B] connect $enable
            [$gate findITerm Y] connect $gated
        } else {
            # The gate, then a buffer of its own that drives the port
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver ne "" && [llength [$net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set buffer [$driver getInst]
                set source [[$buffer findITerm A] getNet]
                [$buffer findITerm A] disconnect
            } else {
                set source $net
                $bterm disconnect
                set port_net [odb::dbNet_create $block scan_out_port_$index]
                $bterm connect $port_net
                set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
                [$buffer findITerm Y] connect $port_net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
            set gated [odb::dbNet_create $block scan_out_gated_$index]
            [$gate findITerm A] connect $source
            [$gate findITerm B] connect $enable
            [$gate findITerm Y] connect $gated
            [$buffer findITerm A] connect $gated
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr count
    }
    $enable setDoNotTouch $held
    global_connect
    puts "flow: $count scan ports gated by $enable_port"
}

# Keep every port buffer through repair, which would otherwise take out
# a buffer between a port and a single gate
proc flow::keep_port_buffers {} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                incr count
            }
        }
    }
    puts "flow: $count port buffers kept"
}

# Split items {x y ...} into groups of at most size, halving the longer
# side each time so that every group stays compact
proc flow::split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -real -index [expr {$wide ? 0 : 1}] $items]
    set count [llength $items]
    set half [expr {$size * int(ceil($count / double($size) / 2.0))}]
    return [concat [flow::split_groups [lrange $items 0 $half-1] $size] \
        [flow::split_groups [lrange $items $half end] $size]]
}

# Build the tree of a slow, wide net by plan: the loads are cut into
# compact groups of leaf_size, each behind a leaf buffer at its centre,
# and the leaf buffers into groups of trunk_size behind trunk buffers,
# until few enough remain for the net's own driver. The leaf nets are
# kept from repair, which would rebuild them of small cells for their
# slew alone. The nets above them span the die at the top, so repair
# still buffers them for their length.
proc flow::plan_port_tree {port leaf_cell trunk_cell leaf_size trunk_size} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $port to plan a tree for"
    }
    set net [$bterm getNet]

    # Start behind the port buffer, if there is one
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set loads [llength $items]
    set masters [list [[ord::get_db] findMaster $leaf_cell] [[ord::get_db] findMaster $trunk_cell]]
    set size $leaf_size
    set level 0
    set cells 0
    set kept {}
    while {[llength $items] > $trunk_size || $level == 0} {
        set master [lindex $masters [expr {$level ? 1 : 0}]]
        set next {}
        set index 0
        foreach group [flow::split_groups $items $size] {
            # Name the buffer and its net apart, since a netlist reader refuses a cell
            # and a wire of one name
            set name ${port}_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            if {$level == 0} {
                lappend kept ${name}_net
            }
            incr index
            incr cells
        }
        set items $next
        set size $trunk_size
        incr level
    }
    foreach item $items {
        [lindex $item 2] connect $net
    }
    global_connect
    set_dont_touch [get_nets $kept]
    puts "flow: $port drives $loads loads through a planned tree of $cells buffers in $level levels"
    return $cells
}

# Scan enable leaf nets of the planned tree, as {x y net}
proc flow::enable_leaves {port} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match ${port}_tree_0_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$inst findITerm Y] getNet]]
    }
    if {![llength $leaves]} {
        error "no leaf of the $port tree"
    }
    return $leaves
}

# Add one cluster of spare cells centred on x y (um), named
# spare_<cluster>_<kind>, with _1, _2 for more cells of one kind. A tie
# cell in each of the cluster's two rows holds every gate input and flop
# D of its row low, and gate outputs stay open. Gates and ties keep
# dont_touch. Flops stay free of it, since the tree builder stops at a
# dont_touch sink: they take the clock net and the nearest scan enable
# leaf, and their outputs get a net of their own for the chain that is
# stitched through them. The rows stand about the centre, for the
# detailed placer to legalize, inside region if one is given.
proc flow::add_spare_cluster {cluster x y kinds clock leaves {region NULL}} {
    global kit_spare_masters
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]

    # Nearest scan enable leaf
    set enable {}
    set nearest Inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set enable $net
        }
    }

    # Two rows about the centre, each with a tie cell of its own at its
    # west end, which keeps each tie net short and low in the stack
    set half [expr {([llength $kinds] + 1) / 2}]
    set rows [list [lrange $kinds 0 $half-1] [lrange $kinds $half end]]
    set seen [dict create]
    set cells {}
    foreach row_kinds $rows offset {0 1} {
        set tie_name spare_${cluster}_tielo[expr {$offset ? "_$offset" : ""}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $kit_spare_masters tielo]] $tie_name]
        set tie_net [odb::dbNet_create $block spare_${cluster}_tie[expr {$offset ? "_$offset" : ""}]]
        [$tie findITerm L] connect $tie_net
        set row [list $tie]

        # Cells of each kind
        foreach kind $row_kinds {
            set name spare_${cluster}_$kind
            if {[dict exists $seen $kind]} {
                append name _[dict get $seen $kind]
            }
            dict incr seen $kind
            set master [[ord::get_db] findMaster [dict get $kit_spare_masters $kind]]
            if {$master eq "NULL"} {
                error "no master for spare kind $kind"
            }
            set inst [odb::dbInst_create $block $master $name]
            if {$kind eq "flop"} {
                [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_q]
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$kind ne "flop" || $pin eq "D"} {
                    $iterm connect $tie_net
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock
                } elseif {$pin eq "SE"} {
                    set held [$enable isDoNotTouch]
                    $enable setDoNotTouch 0
                    $iterm connect $enable
                    $enable setDoNotTouch $held
                }
            }
            lappend row $inst
        }
        $tie_net setDoNotTouch 1

        # Place the row, two sites between cells, so that a used spare's
        # pins can be reached beside a used neighbour's
        set row_height [[[lindex $row 0] getMaster] getHeight]
        set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
        set width 0
        foreach inst $row {
            incr width [expr {[[$inst getMaster] getWidth] + $gap}]
        }
        set left [expr {$x - $width / 2}]
        foreach inst $row {
            $inst setLocation $left [expr {$y + ($offset - 1) * $row_height}]
            $inst setPlacementStatus PLACED
            incr left [expr {[[$inst getMaster] getWidth] + $gap}]
            if {$region ne "NULL"} {
                $region addInst $inst
            }
            if {![string match *_flop* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        lappend cells {*}$row
    }
    return [llength $cells]
}
