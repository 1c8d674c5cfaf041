# Engine on its base layout with the changed slice

source [file dirname [info script]]/../../flow/bfd_top/setup.tcl
flow::read_timing $block_libs
read_db $::env(ECO_BASE_DB)
write_db $flow::results/eco.odb
set ::clock_tree_built 1
flow::read_constraints $constraints
source $kit_dir/setRC.tcl

# Netlist and final DEF of the unchanged layout
write_verilog $flow::results/final.v
write_def $flow::results/final.def

# Extract each corner from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow::results/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $flow::results/final.spef
}

# Report timing against the changed slice's views
check_antennas
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
flow::report_hold_misses eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "flow: wrote the final views of [file tail $flow::results]"
