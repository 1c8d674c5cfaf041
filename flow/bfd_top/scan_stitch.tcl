# Top scan stitch

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 4_spare

set chains [flow::stitch_scan_chains $scan_band $scan_max_length]
flow::gate_scan_ports scan_en $chains
flow::keep_port_buffers
flow::read_constraints $constraints
flow::check_design -legal 0
flow::save_stage 5_stitch
write_verilog -remove_cells [list $kit_tap] $flow::results/5_stitch.v
