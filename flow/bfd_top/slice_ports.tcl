# Slice port slack at the top

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
set stage $::env(FLOW_REPORT_STAGE)
flow::open_stage $stage
if {[string index $stage 0] >= 7} {
    set ::clock_tree_built 1
}
flow::read_constraints $constraints
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Wires as the stage has them: extracted, or estimated from global routes
# or placement
if {[string index $stage 0] >= 9} {
    read_spef $flow::results/final.spef
} elseif {[string index $stage 0] >= 8} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Worst setup and hold slack of each pin group on each slice, and the
# latest arrival at the slice's input pins of the group
set groups {rec_ crd_return tick rst_n txs_ evs_ scan_in scan_out}
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bfd_slice"} {
        lappend slices [$inst getName]
    }
}
puts [format "ports: %-22s %-10s %9s %9s %9s" instance group setup hold arrival]
foreach slice [lsort -dictionary $slices] {
    set name [string map {\\ {}} $slice]
    foreach group $groups {
        set setup Inf
        set hold Inf
        set arrival -Inf
        foreach pin [get_pins -quiet "$slice/${group}*"] {
            set max [get_property $pin slack_max]
            set min [get_property $pin slack_min]
            if {$max ne "" && $max < 1e20} {
                set setup [expr {min($setup, $max)}]
            }
            if {$min ne "" && $min < 1e20} {
                set hold [expr {min($hold, $min)}]
            }
            if {[get_property $pin direction] eq "input"} {
                set late [get_property $pin arrival_max_rise]
                if {$late ne "" && $late < 1e20} {
                    set arrival [expr {max($arrival, $late)}]
                }
            }
        }
        puts [format "ports: %-22s %-10s %9.1f %9.1f %9.1f" $name $group $setup $hold $arrival]
    }
}
