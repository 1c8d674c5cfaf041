# Flat timing of the top with every slice, or of the slice alone

source [file dirname [info script]]/kit.tcl
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set slice_dir $::env(FLAT_SLICE_DIR)
set top_dir $::env(FLAT_TOP_DIR)
set output $::env(FLAT_OUT)
set root [file normalize [file dirname [info script]]/..]

# Read one corner, so that each keeps its own delays
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach file [kit_liberty [string toupper $corner] $vt] {
        read_liberty -corner $corner $file
    }
}
foreach {lef lib} [kit_sram_views] {
    read_liberty -corner $corner $lib
}

# Link the routed netlists, the slice as a module of the top
read_verilog $slice_dir/final.v
if {$level eq "flat"} {
    read_verilog $top_dir/final.v
    link_design -hier bfd_top
} else {
    link_design -hier bfd_slice
}

# Budgets count from the built trees
set ::clock_tree_built 1

# Read constraints and stop on any warning or error that they give
proc read_constraints_strictly {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        error "reading [file tail $file] stopped: $message"
    }
    foreach line [split $messages "\n"] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} {
            error "reading [file tail $file] gave: $line"
        }
    }
}

# Parasitics of each level, one copy of the slice's per instance
set slices {}
set ::env(SIGNOFF_MODE) $mode
if {$level eq "flat"} {
    read_spef $top_dir/final.spef
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] eq "bfd_slice"} {
            lappend slices [get_full_name $cell]
        }
    }
    if {![llength $slices]} {
        error "no bfd_slice instance in the top"
    }
    foreach slice $slices {
        read_spef -path $slice $slice_dir/final.spef
    }

    # The engine's hand-off constraints of this mode, whose port budgets
    # count from one named register of the engine
    set sdc $::env(FLAT_SDC)
    read_constraints_strictly $sdc

    # Derate the slices' SRAMs as the slice's own constraints do, because
    # the engine's constraints never see them
    set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
    set_timing_derate -early 0.90 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_delay $macros
    set_timing_derate -early 1.10 -cell_check $macros
    set_timing_derate -late 1.10 -cell_check $macros
} else {
    read_spef $slice_dir/final.spef
    read_constraints_strictly $root/constraints/bfd_slice.sdc
}

# Slice port groups, named by the slice's port patterns
set groups {
    record {rec_* tick rst_n}
    credit {crd_return}
    transmit {txs_*}
    event {evs_*}
    scan {scan_*}
}

# Worst path of one check among the paths that the options select, or none
proc worst_path {delay args} {
    return [lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
}

proc worse_path {first second} {
    if {$first eq ""} {
        return $second
    }
    if {$second ne "" && [get_property $second slack] < [get_property $first slack]} {
        return $second
    }
    return $first
}

# Clock arrival midway between early and late, as the port budgets take it
proc clock_arrival {clock_pin} {
    return [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
}

# Clock arrival at the register at one end of a path, or none at a port
proc end_clock {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return none
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
        return [format %.1f [clock_arrival $clock_pin]]
    }
    return none
}

proc path_fields {path} {
    if {$path eq ""} {
        return {none none none none}
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    return [list [format %.2f [get_property $path slack]] [get_full_name $start] [get_full_name $end] $start $end]
}

# Rows of the worst setup and hold path of a class or port group
set handle [open $output w]
puts $handle [join {level instance group mode corner setup_ps hold_ps launch_clock_ps capture_clock_ps \
    setup_start setup_end hold_start hold_end} \t]
proc write_row {instance group setup_path hold_path} {
    global handle level mode corner
    lassign [path_fields $setup_path] setup setup_start setup_end start end
    lassign [path_fields $hold_path] hold hold_start hold_end
    set clocks {none none}
    if {$setup_path ne ""} {
        set clocks [list [end_clock $start] [end_clock $end]]
    }
    set line [list $level $instance $group $mode $corner $setup $hold {*}$clocks $setup_start $setup_end $hold_start $hold_end]
    puts $handle [join $line \t]
    puts "flat: [join [lrange $line 0 8] { }]"
    return [list $setup $hold]
}

# Worst slack of each check over the classes
set worst {max {} min {}}
proc keep_worst {slacks} {
    global worst
    foreach delay {max min} slack $slacks {
        if {$slack ne "none"} {
            dict lappend worst $delay $slack
        }
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Slice alone by port group
if {$level ne "flat"} {
    foreach {group patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_ports -quiet $pattern]
        }
        write_row bfd_slice $group [worst_path max -through $pins] [worst_path min -through $pins]
    }
    close $handle
}

# Flat design by class of path
if {$level eq "flat"} {
    # Reference of the port budgets, as the session read it
    set written $output.sdc
    write_sdc $written
    set file [open $written]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $file]]]
    close $file
    file delete $written
    if {[llength $references] != 1} {
        error "[file tail $sdc] names [llength $references] reference pins, where the budgets need exactly one"
    }
    regexp {\{([^\}]*)\}} [lindex $references 0] -> reference

    # Mean clock arrival of the engine's own registers and of all, without
    # the SRAMs, which are no sinks of the tree
    set own {}
    set every {}
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $clock_pin]
        if {[get_property $cell ref_name] in $kit_sram_masters} continue
        set arrival [clock_arrival $clock_pin]
        lappend every $arrival
        if {[string first / [get_full_name $cell]] < 0} {
            lappend own $arrival
        }
    }
    set reference_arrival [clock_arrival [get_pins $reference]]
    puts [format "flat: reference %s at %.1f ps, mean of the engine's own %d registers %.1f ps, of all %d registers %.1f ps" \
        $reference $reference_arrival [llength $own] [mean $own] [llength $every] [mean $every]]

    # Slice ports per instance, by group
    foreach slice $slices {
        foreach {group patterns} $groups {
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[get_pins -quiet $slice/$pattern]
            }
            if {![llength $pins]} {
                error "$slice has no pin of group $group"
            }
            keep_worst [write_row $slice $group [worst_path max -through $pins] [worst_path min -through $pins]]
        }
    }

    # Paths with both ends inside one slice
    foreach slice $slices {
        set cells [get_cells $slice/*]
        keep_worst [write_row $slice inside [worst_path max -from $cells -to $cells] [worst_path min -from $cells -to $cells]]
    }

    # Paths from the top's inputs or to its outputs
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set setup_path [worse_path [worst_path max -from $inputs] [worst_path max -to $outputs]]
    set hold_path [worse_path [worst_path min -from $inputs] [worst_path min -to $outputs]]
    keep_worst [write_row bfd_top engine_ports $setup_path $hold_path]

    # Paths between registers of the top's own logic
    set cells {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ne "bfd_slice"} {
            lappend cells $cell
        }
    }
    keep_worst [write_row bfd_top engine_registers [worst_path max -from $cells -to $cells] [worst_path min -from $cells -to $cells]]

    # Every end of the design, which the classes above must account for
    set overall [write_row bfd_top overall [worst_path max] [worst_path min]]
    foreach delay {max min} slack $overall {
        if {$slack eq "none" || $slack < [tcl::mathfunc::min {*}[dict get $worst $delay]] - 0.01} {
            error "the worst $delay path of the design, $slack ps, lies outside every class"
        }
    }
    close $handle

    # List every end with negative slack, and report the worst in full
    set negative [open [file rootname $output]_negative.tsv w]
    puts $negative [join {check slack_ps startpoint endpoint launch_clock_ps capture_clock_ps reference_clock_ps} \t]
    set count 0
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        set listed 0
        foreach path $paths {
            if {[get_property $path slack] >= 0} continue
            lassign [path_fields $path] slack start_name end_name start end
            set line [list $check $slack $start_name $end_name [end_clock $start] [end_clock $end] [format %.1f $reference_arrival]]
            puts $negative [join $line \t]
            puts "flat: negative [join $line { }]"
            incr listed
        }
        if {$listed} {
            report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 2
        }
        incr count $listed
    }
    close $negative
    puts "flat: $count ends with negative slack"
}

report_worst_slack -max
report_worst_slack -min
puts "flat: wrote $output"
