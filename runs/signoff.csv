name,figure,value
bfd_slice,cell_area_um2,7576.76
bfd_slice,core_area_um2,30515.8
bfd_slice,die_area_um2,31757.8
bfd_slice,excepted_endpoints,0
bfd_slice,exceptions,2
bfd_slice,hold_slack_ns,0.010982
bfd_slice,period_ns,1
bfd_slice,power_mw,42.375
bfd_slice,setup_slack_ns,0.033366
bfd_slice,synth_cells,37435
bfd_slice,timed_endpoints,46172
bfd_slice,wire_length_um,490765
bfd_top,bench_slice_expiry_per_kcycle,247
bfd_top,bench_slice_rx_per_kcycle,249
bfd_top,bench_tx_beats_per_kcycle,1000
bfd_top,cell_area_um2,6352.23
bfd_top,core_area_um2,259464
bfd_top,die_area_um2,259464
bfd_top,excepted_endpoints,0
bfd_top,exceptions,2
bfd_top,hold_slack_ns,0.013291
bfd_top,period_ns,1
bfd_top,power_mw,268.915
bfd_top,setup_slack_ns,0.028816
bfd_top,synth_cells,29567
bfd_top,timed_endpoints,34048
bfd_top,wire_length_um,911968
