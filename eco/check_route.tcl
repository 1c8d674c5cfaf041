# Rule check of a spliced DEF

source [file dirname [info script]]/../flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set def $::env(ECO_CHECK_DEF)
set reports [file rootname $def]

# Read the kit, the SRAMs and the spliced design, in which the held nets
# are regular nets again
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach {lef lib} [kit_sram_views] {
    read_lef $lef
}
read_def $def

# Check the whole die, so that a patch wire that the router placed
# against a held wire it did not see is found as a short or a spacing
drt::check_drc -output_file $reports.drc.rpt
if {![file exists $reports.drc.rpt]} {
    error "the rule check wrote no report"
}
set report [open $reports.drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
    error "rule check report $reports.drc.rpt could not be read"
}
puts "eco check: $violations rule violations in [file tail $def]"

# Check antennas on every net
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "eco check: $antennas antenna violations"

if {$violations || $antennas} {
    puts "eco check: FAIL $violations rule and $antennas antenna violations"
    error "the spliced DEF breaks the rules, see $reports.drc.rpt and $reports.antenna.rpt"
}
puts "eco check: PASS"
