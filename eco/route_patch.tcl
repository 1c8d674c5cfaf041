# Patch net routing with every other net held

source [file dirname [info script]]/../flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set scratch $::env(ECO_SCRATCH_DEF)
set routed $::env(ECO_ROUTED_DEF)
set reports [file rootname $routed]

# Read the kit, the SRAMs and the scratch design
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach {lef lib} [kit_sram_views] {
    read_lef $lef
}
read_def $scratch

# Only the patch nets are left as regular nets
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set patch_nets {}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        incr held
    } else {
        lappend patch_nets $net
    }
}
if {![llength $patch_nets]} {
    error "no patch net to route in $scratch"
}
puts "eco route: [llength $patch_nets] patch nets to route, $held special nets held, the supplies among them"

# Route on M2 to M4 only, so that M5 and M6 keep the base's wiring
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $reports.congestion.rpt
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M4

# Count the violations that touch a patch net. The router also reports
# held wires against the blockages of their own rule spacing, which are
# no faults of the patch; the rule check of the spliced DEF counts all.
if {![file exists $reports.drc.rpt]} {
    error "the router wrote no violation report"
}
set names [dict create]
foreach net $patch_nets {
    dict set names [$net getName] 1
}
set report [open $reports.drc.rpt]
set text [read $report]
close $report
set violations 0
set others 0
set entries [split [regsub -all -line {^\s*violation type:} $text "\x01"] "\x01"]
foreach entry [lrange $entries 1 end] {
    set patch 0
    foreach word [regexp -all -inline {net:\S+} $entry] {
        if {[dict exists $names [string range $word 4 end]]} {
            set patch 1
        }
    }
    if {$patch} {
        incr violations
    } else {
        incr others
    }
}
if {[llength $entries] < 2 && [string trim $text] ne ""} {
    error "violation report $reports.drc.rpt could not be read"
}
puts "eco route: $violations routing violations on patch nets, $others between held shapes and blockages"

# Check antennas and that no cell was added
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "eco route: $antennas antenna violations"
set added [expr {[llength [$block getInsts]] - $cells}]

# Every patch net must now have wiring
set open {}
foreach net $patch_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}

# Write the routed scratch design, then report what failed
write_def $routed
puts "eco route: wrote $routed"
set faults {}
if {$violations} {
    lappend faults "$violations routing violations on patch nets, see $reports.drc.rpt"
}
if {$antennas} {
    lappend faults "$antennas antenna violations, see $reports.antenna.rpt"
}
if {$added} {
    lappend faults "the router added $added cells"
}
if {[llength $open]} {
    lappend faults "[llength $open] patch nets have no wiring: [lrange $open 0 9]"
}
foreach fault $faults {
    puts "eco route: FAIL $fault"
}
if {[llength $faults]} {
    error "patch routing failed"
}
puts "eco route: PASS"
