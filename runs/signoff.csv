name,figure,value
bfd_slice,cell_area_um2,7297.79
bfd_slice,core_area_um2,30515.8
bfd_slice,die_area_um2,31757.8
bfd_slice,excepted_endpoints,0
bfd_slice,exceptions,2
bfd_slice,hold_slack_ns,0.006044
bfd_slice,period_ns,1
bfd_slice,power_mw,42.4092
bfd_slice,setup_slack_ns,0.005555
bfd_slice,synth_cells,37445
bfd_slice,timed_endpoints,46168
bfd_slice,wire_length_um,524744
bfd_top,bench_slice_expiry_per_kcycle,247
bfd_top,bench_slice_rx_per_kcycle,250
bfd_top,bench_tx_beats_per_kcycle,1000
bfd_top,cell_area_um2,6153.9
bfd_top,core_area_um2,255950
bfd_top,die_area_um2,255950
bfd_top,excepted_endpoints,0
bfd_top,exceptions,2
bfd_top,hold_slack_ns,0.004197
bfd_top,period_ns,1
bfd_top,power_mw,269.151
bfd_top,setup_slack_ns,0.027971
bfd_top,synth_cells,29358
bfd_top,timed_endpoints,34080
bfd_top,wire_length_um,896249
