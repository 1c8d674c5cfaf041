# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register under its RTL name and polarity, so that the
# netlist can be proved against the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set options [list -top $top -ignore_assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend options -define $define
    }
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Keep every module for the area breakdown, with the logic optimized
# across their borders and each cell then grouped into its module. The
# netlist and register record are still written flat, their names led by
# the module's path.
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
if {$keep_hierarchy} {
    set_keep_hierarchy -all -across
}
link_design $top

# Constraints in the flow's own mode
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports and netlist
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
if {$keep_hierarchy} {
    report_cell_usage > $out/cells_by_module.txt
    write_register_record -flat $out/registers.tsv
    write_netlist -flat -paths $out/synth.v
} else {
    write_register_record $out/registers.tsv
    write_netlist $out/synth.v
}
