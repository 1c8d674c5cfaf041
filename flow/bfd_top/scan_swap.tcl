# Top scan flop swap

source [file dirname [info script]]/setup.tcl
flow::open_stage 2_pdn

flow::swap_scan_flops scan_en
global_connect
flow::save_stage 3_scan
