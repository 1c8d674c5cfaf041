# Standalone check of an engine view

source [file dirname [info script]]/../kit.tcl
set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set faults {}
puts "views: checking [file tail $view] against the $level netlist"

# Link the hand-off netlist for the engine's ports
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $::env(HANDOFF_SLICE_VIEWS)/bfd_slice.lef
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
if {![dict size $ports]} {
    error "the $level netlist has no ports"
}

# Read the view, keeping every message that it gives
set kind [file extension $view]
if {$kind ni {.lib .lef}} {
    error "[file tail $view] is neither Liberty nor LEF"
}
utl::teeStringBegin
if {$kind eq ".lib"} {
    set failed [catch {read_liberty $view} message]
} else {
    set failed [catch {read_lef $view} message]
}
set messages [utl::teeStringEnd]
if {$failed} {
    lappend faults "the view could not be read: $message"
}
set warnings {}
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
        lappend warnings $line
    }
}

# Compare pin names and directions with the ports
proc compare_pins {pins ports} {
    set faults {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend faults "port $name has no pin in the view"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend faults "pin $name is [dict get $pins $name], where the port is $direction"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} {
            lappend faults "pin $name is no port of the netlist"
        }
    }
    return $faults
}

if {!$failed && $kind eq ".lib"} {
    set cells [get_lib_cells -quiet */$level]
    if {[llength $cells] != 1} {
        lappend faults "expected one cell $level, found [llength $cells]"
    } else {
        set cell [lindex $cells 0]
        set cell_name [get_full_name $cell]
        set pins [dict create]
        foreach pin [get_lib_pins $cell_name/*] {
            dict set pins [get_full_name $pin] [get_property $pin direction]
        }
        lappend faults {*}[compare_pins $pins $ports]

        # Count the arcs by kind, and the pins that no arc reaches
        with_output_to_variable report {
            report_lib_cell $cell_name
        }
        set arcs [dict create]
        set timed {}
        set section 0
        set arc {}
        foreach line [split $report "\n"] {
            if {$line eq "Timing arcs"} {
                set section 1
                continue
            }
            if {!$section || [string trim $line] eq ""} continue
            if {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
                lappend timed $from $to
                set arc pending
            } elseif {[regexp {^  [\^v] -> [\^v]$} $line]} {
                continue
            } elseif {$arc eq "pending" && [regexp {^  (\S.*)$} $line -> arc_kind]} {
                dict incr arcs $arc_kind
                set arc {}
            } else {
                lappend faults "unread line in the arcs of $cell_name: $line"
            }
        }
        set untimed [dict create]
        dict for {name direction} $pins {
            if {$name ni $timed} {
                dict lappend untimed $direction $name
            }
        }
        dict for {arc_kind count} $arcs {
            puts "views: $count $arc_kind arcs"
        }
        foreach direction {input output} {
            if {[dict exists $untimed $direction]} {
                set names [dict get $untimed $direction]
                puts "views: [llength $names] ${direction}s without an arc, from [lindex [lsort -dictionary $names] 0]"
            }
        }
        foreach check {setup hold "Reg Clk to Q"} {
            if {![dict exists $arcs $check]} {
                lappend faults "the view has no $check arc"
            }
        }

        # Functional mode holds scan_en at 0, so only the scan ports may go
        # without an arc
        dict for {direction names} $untimed {
            foreach name $names {
                if {$name ne "scan_en" && ![string match scan_in* $name] && ![string match scan_out* $name]} {
                    lappend faults "port $name has no arc in the view"
                }
            }
        }

        # Reading the view warns of the outputs without an arc. Accept that
        # warning only where it counts exactly the scan outputs.
        set open_outputs {}
        if {[dict exists $untimed output]} {
            set open_outputs [dict get $untimed output]
        }
        set kept {}
        foreach warning $warnings {
            if {[regexp {STA-9716\].* pin (\S+) of \S+ has no timing group} $warning -> pin]} {
                set count 1
                if {[regexp {in (\d+) more place} $warning -> more]} {
                    set count [expr {$more + 1}]
                }
                set scan_outputs [lsearch -all -inline -glob [dict keys $ports] scan_out*]
                if {[string match scan_out* $pin] && $count == [llength $open_outputs]
                    && $count == [llength $scan_outputs]} {
                    puts "views: accepted for the $count scan outputs, which functional mode holds at 0: $warning"
                    continue
                }
            }
            lappend kept $warning
        }
        set warnings $kept

        # Report the corner that the library was written for
        set file [open $view]
        set text [read $file]
        close $file
        if {[regexp {nom_voltage : ([0-9.]+)} $text -> voltage] && [regexp {nom_temperature : ([0-9.-]+)} $text -> temperature]} {
            puts "views: [file tail $view] has cell $cell_name with [dict size $pins] pins, at $voltage V and $temperature C"
        } else {
            lappend faults "the view names no nominal voltage or temperature"
        }
    }
}

if {!$failed && $kind eq ".lef"} {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        lappend faults "the view has no macro $level"
    } else {
        if {[$master getType] ne "BLOCK"} {
            lappend faults "macro $level is of class [$master getType], not BLOCK"
        }
        set pins [dict create]
        set supplies [dict create]
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            if {$type in {POWER GROUND}} {
                set layers {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend layers [[$box getTechLayer] getName]
                    }
                }
                dict set supplies [$mterm getName] [list $type [lsort -unique $layers]]
            } else {
                dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
            }
        }
        lappend faults {*}[compare_pins $pins $ports]

        # Require the supply pins on M9, where the chip's grid joins the engine
        foreach {name type} {VDD POWER VSS GROUND} {
            if {![dict exists $supplies $name]} {
                lappend faults "the view has no supply pin $name"
                continue
            }
            lassign [dict get $supplies $name] found layers
            if {$found ne $type} {
                lappend faults "supply pin $name is $found, not $type"
            }
            if {"M9" ni $layers} {
                lappend faults "supply pin $name has no shape on M9"
            }
            puts "views: supply pin $name on [join $layers {, }]"
        }

        # Require every metal layer closed over the whole outline
        set width [$master getWidth]
        set height [$master getHeight]
        set closed {}
        foreach box [$master getObstructions] {
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
                lappend closed [[$box getTechLayer] getName]
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
            if {$layer ni $closed} {
                lappend faults "the obstructions leave $layer open over part of the outline"
            }
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "views: %s is %.3f x %.3f um with %d pins, obstructed on %s" [file tail $view] \
            [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [dict size $pins] [join $closed {, }]]
    }
}

lappend faults {*}$warnings
foreach fault $faults {
    puts "views: FAIL $fault"
}
if {[llength $faults]} {
    error "[file tail $view] does not match the $level netlist"
}
puts "views: PASS [file tail $view]"
