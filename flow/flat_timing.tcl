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

# Parasitics of each level, one copy of the slice's per instance
set slices {}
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
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $root/constraints/bfd_top.sdc
} else {
    read_spef $slice_dir/final.spef
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $root/constraints/bfd_slice.sdc
}

# Slice port groups, named by the slice's port patterns
set groups {
    record {rec_* tick rst_n}
    credit {crd_return}
    transmit {txs_*}
    event {evs_*}
    scan {scan_*}
}

# Worst slack of the paths through a set of pins, or none
proc worst_path {delay pins} {
    if {![llength $pins]} {
        return {}
    }
    return [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
}

proc worst_slack {delay pins} {
    set path [worst_path $delay $pins]
    if {$path eq ""} {
        return none
    }
    return [format %.1f [get_property $path slack]]
}

# Clock arrival at the register at one end of a path, or none at a port
proc clock_arrival {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return none
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
        return [format %.1f [get_property $clock_pin arrival_max_rise]]
    }
    return none
}

# Launch and capture clock arrivals of the worst setup path
proc path_clocks {pins} {
    set path [worst_path max $pins]
    if {$path eq ""} {
        return {none none}
    }
    return [list [clock_arrival [get_property $path startpoint]] [clock_arrival [get_property $path endpoint]]]
}

set handle [open $output w]
puts $handle "level\tinstance\tgroup\tmode\tcorner\tsetup_ps\thold_ps\tlaunch_clock_ps\tcapture_clock_ps"
if {$level eq "flat"} {
    foreach slice $slices {
        foreach {group patterns} $groups {
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[get_pins -quiet $slice/$pattern]
            }
            set line [list flat $slice $group $mode $corner [worst_slack max $pins] [worst_slack min $pins] {*}[path_clocks $pins]]
            puts $handle [join $line \t]
            puts "flat: [join $line { }]"
        }
    }
} else {
    foreach {group patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_ports -quiet $pattern]
        }
        set line [list slice bfd_slice $group $mode $corner [worst_slack max $pins] [worst_slack min $pins] {*}[path_clocks $pins]]
        puts $handle [join $line \t]
        puts "flat: [join $line { }]"
    }
}
report_worst_slack -max
report_worst_slack -min
close $handle
puts "flat: wrote $output"
