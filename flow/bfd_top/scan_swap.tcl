# Top scan flop swap

source [file dirname [info script]]/setup.tcl
flow::open_stage 2_pdn

# The registers at the ends of the slice chains shift on their D input,
# so they stay plain flops
flow::swap_scan_flops scan_en {g_slice*.g_scan_ends.*}
global_connect
flow::save_stage 3_scan
