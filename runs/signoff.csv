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
