# Top detailed placement

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 5_stitch
flow::read_constraints $constraints
source $kit_dir/setRC.tcl
set_dont_use [concat $kit_dont_use *_ASAP7_75t_SL]

# Drop the fences of global placement. Repair buffers join no fence, and
# the legalizer would push them out of every fenced box in the spine,
# far from the nets they serve.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Buffer the high-fanout nets, scan_en among them, and repair slew and
# capacitance
estimate_parasitics -placement
repair_design

# Legalize, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $flow::results/6_detail_paths.txt
report_design_area
flow::check_design
flow::save_stage 6_detail
