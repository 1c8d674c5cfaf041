# Hand-off constraints

set level $::env(HANDOFF_LEVEL)
source [file dirname [info script]]/../$level/setup.tcl
flow::read_timing $block_libs
flow::open_stage $::env(HANDOFF_STAGE)

# Read the parasitics before the constraints, because the port budgets
# count from the clock arrival that the wires give
foreach corner {ss ff} {
    read_spef -corner $corner $flow::results/final.spef
}

# Read one mode and budget version against the built tree
set mode $::env(HANDOFF_MODE)
set budget $::env(HANDOFF_BUDGET)
set ::env(SIGNOFF_MODE) $mode
if {$budget ne ""} {
    set ::env(SLICE_BUDGET) $budget
}
set ::clock_tree_built 1
flow::read_constraints $constraints
if {[llength $flow::unmatched]} {
    error "[llength $flow::unmatched] constraints match nothing"
}

# Write them out as plain commands
set output $::env(HANDOFF_SDC)
write_sdc $output.raw
set file [open $output.raw]
set lines [split [string trimright [read $file]] "\n"]
close $file
file delete $output.raw

# Head the file with its level, mode and budget version, and the units
# of the written values, which write_sdc leaves out
if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1) > 1e-6} {
    error "the constraints are not in ps and fF"
}
set title "$level constraints, $mode mode"
if {$budget ne ""} {
    append title ", budget version $budget"
}
set file [open $output w]
puts $file "# $title"
puts $file "# Port budgets count from the clock pin of the register nearest the mean clock"
puts $file "# arrival of this layout, so write the file again after any change to the layout."
puts $file "set_units -time ps -capacitance fF"

# Drop the library from the driving cell, because it names the slow
# corner and would not be found in a session of another corner
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $file $line
}
close $file

# Keep the worst slack of each corner for the check of the written file
set file [open $::env(HANDOFF_SLACK) w]
foreach corner {ss ff} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $file [format "%s %.3f %.3f" $corner $setup $hold]
    puts [format "handoff: %s %s setup %.2f ps, hold %.2f ps" [file tail $output] $corner $setup $hold]
}
close $file
puts "handoff: wrote [file tail $output]"
