# Slice hand-off after the cause 4 patch

source [file dirname [info script]]/../../flow/bfd_slice/setup.tcl
flow::read_physical $sram_lefs
flow::read_timing $block_libs
read_def $flow::results/final.def
write_db $flow::results/eco.odb
set ::clock_tree_built 1
flow::read_constraints $constraints
source $kit_dir/setRC.tcl

# Netlist of the patched layout
write_verilog $flow::results/final.v

# Extract each corner from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow::results/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $flow::results/final.spef
}

# Report what the hand-off carries
check_antennas
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
flow::report_hold_misses eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_nets eco_*] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_nets eco_*] -format full_clock_expanded -digits 1
puts "flow: wrote the final views of [file tail $flow::results]"
