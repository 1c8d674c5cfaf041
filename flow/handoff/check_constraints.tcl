# Standalone check of a hand-off SDC

source [file dirname [info script]]/../kit.tcl
set project [file normalize [file dirname [info script]]/../..]
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set sdc $::env(HANDOFF_SDC)
set corners {ss tt ff}
set faults {}
puts "sdc: checking [file tail $sdc] with the $level netlist and parasitics"

# Refuse a file that leans on the sign-off installation or the project
set file [open $sdc]
set text [read $file]
close $file
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[\s\[;])source\s} $line]} {
        lappend faults "line $number sources a file"
    }
    if {[string first /opt/signoff $line] >= 0 || [string first $project $line] >= 0} {
        lappend faults "line $number names a file outside the hand-off"
    }
    if {[regexp {env\(|mean_clock_arrival|at_mean_arrival} $line]} {
        lappend faults "line $number needs the flow's environment or procedures"
    }
}

# Read the kit and the level's macros
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
set macro_libs {}
if {$level eq "bfd_top"} {
    set slice_views $::env(HANDOFF_SLICE_VIEWS)
    read_lef $slice_views/bfd_slice.lef
    foreach corner $corners {
        dict set macro_libs $corner [list $slice_views/bfd_slice_$corner.lib]
    }
} else {
    set sram_libs {}
    foreach {lef lib} [kit_sram_views] {
        read_lef $lef
        lappend sram_libs $lib
    }
    foreach corner $corners {
        dict set macro_libs $corner $sram_libs
    }
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach file [kit_liberty [string toupper $corner] $vt] {
            read_liberty -corner $corner $file
        }
    }
    foreach file [dict get $macro_libs $corner] {
        read_liberty -corner $corner $file
    }
}

# Link the hand-off netlist and read its parasitics. The files carry the
# name of their folder, which for an engine is its configuration
# (bfd_top8.v holds the module bfd_top).
set name [file tail $views]
read_verilog $views/$name.v
link_design $level
foreach corner $corners {
    read_spef -corner $corner $views/${name}_$corner.spef
}

# Read the SDC, keeping every message that it gives
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
if {$failed} {
    lappend faults "read_sdc stopped: $message"
}
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
        lappend faults $line
    }
}
if {!$failed && ![llength [all_clocks]]} {
    lappend faults "no clock is defined"
}

# Report the worst slack and compare it with the session that wrote the
# file, which read the project's own constraints
if {!$failed} {
    foreach corner $corners {
        dict set slack $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
        puts [format "sdc: %s setup %.2f ps, hold %.2f ps" $corner {*}[dict get $slack $corner]]
    }
    if {$::env(HANDOFF_SLACK) ne ""} {
        set file [open $::env(HANDOFF_SLACK)]
        foreach line [split [string trim [read $file]] "\n"] {
            lassign $line corner setup hold
            lassign [dict get $slack $corner] found_setup found_hold
            if {abs($found_setup - $setup) > 0.01 || abs($found_hold - $hold) > 0.01} {
                lappend faults [format "%s slack %.3f and %.3f ps, where the project's constraints gave %.3f and %.3f ps" \
                    $corner $found_setup $found_hold $setup $hold]
            }
        }
        close $file
    }
}

foreach fault $faults {
    puts "sdc: FAIL $fault"
}
if {[llength $faults]} {
    error "[file tail $sdc] does not stand alone"
}
puts "sdc: PASS [file tail $sdc]"
