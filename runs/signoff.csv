name,figure,value
bfd_slice,cell_area_um2,7100.65
bfd_slice,core_area_um2,29894.2
bfd_slice,die_area_um2,31126.7
bfd_slice,excepted_endpoints,0
bfd_slice,exceptions,2
bfd_slice,hold_slack_ns,0.004617
bfd_slice,period_ns,1
bfd_slice,power_mw,41.8294
bfd_slice,setup_slack_ns,0.031602
bfd_slice,synth_cells,37875
bfd_slice,timed_endpoints,43784
bfd_slice,wire_length_um,464861
bfd_slice_eco,cell_area_um2,6512.32
bfd_slice_eco,core_area_um2,28747.6
bfd_slice_eco,die_area_um2,29953.9
bfd_slice_eco,excepted_endpoints,0
bfd_slice_eco,exceptions,2
bfd_slice_eco,hold_slack_ns,0.005002
bfd_slice_eco,period_ns,1
bfd_slice_eco,power_mw,40.6687
bfd_slice_eco,setup_slack_ns,0.015772
bfd_slice_eco,synth_cells,33215
bfd_slice_eco,timed_endpoints,41664
bfd_slice_eco,wire_length_um,471764
bfd_top,bench_slice_expiry_per_kcycle,248
bfd_top,bench_slice_rx_per_kcycle,250
bfd_top,bench_tx_beats_per_kcycle,1000
bfd_top,cell_area_um2,5986.66
bfd_top,core_area_um2,251412
bfd_top,die_area_um2,251412
bfd_top,excepted_endpoints,0
bfd_top,exceptions,2
bfd_top,hold_slack_ns,0.00494
bfd_top,period_ns,1
bfd_top,power_mw,266.574
bfd_top,setup_slack_ns,0.04688
bfd_top,synth_cells,29711
bfd_top,timed_endpoints,35808
bfd_top,wire_length_um,765227
bfd_top8,bench_slice_expiry_per_kcycle,248
bfd_top8,bench_slice_rx_per_kcycle,250
bfd_top8,bench_tx_beats_per_kcycle,1000
bfd_top8,cell_area_um2,6994.46
bfd_top8,core_area_um2,330247
bfd_top8,die_area_um2,330247
bfd_top8,excepted_endpoints,0
bfd_top8,exceptions,2
bfd_top8,hold_slack_ns,0.0128
bfd_top8,period_ns,1
bfd_top8,power_mw,352.697
bfd_top8,setup_slack_ns,0.020882
bfd_top8,synth_cells,32823
bfd_top8,timed_endpoints,41012
bfd_top8,wire_length_um,1.09116e+06
bfd_top8_eco,bench_slice_expiry_per_kcycle,247
bfd_top8_eco,bench_slice_rx_per_kcycle,250
bfd_top8_eco,bench_tx_beats_per_kcycle,1000
bfd_top8_eco,cell_area_um2,6202
bfd_top8_eco,core_area_um2,319638
bfd_top8_eco,die_area_um2,319638
bfd_top8_eco,excepted_endpoints,0
bfd_top8_eco,exceptions,2
bfd_top8_eco,hold_slack_ns,0.000856
bfd_top8_eco,period_ns,1
bfd_top8_eco,power_mw,342.106
bfd_top8_eco,setup_slack_ns,0.008948
bfd_top8_eco,synth_cells,29099
bfd_top8_eco,timed_endpoints,37968
bfd_top8_eco,wire_length_um,995598
bfd_top_eco,bench_slice_expiry_per_kcycle,247
bfd_top_eco,bench_slice_rx_per_kcycle,250
bfd_top_eco,bench_tx_beats_per_kcycle,1000
bfd_top_eco,cell_area_um2,5310.11
bfd_top_eco,core_area_um2,243408
bfd_top_eco,die_area_um2,243408
bfd_top_eco,excepted_endpoints,0
bfd_top_eco,exceptions,2
bfd_top_eco,hold_slack_ns,0.004331
bfd_top_eco,period_ns,1
bfd_top_eco,power_mw,258.327
bfd_top_eco,setup_slack_ns,0.028158
bfd_top_eco,synth_cells,25699
bfd_top_eco,timed_endpoints,32812
bfd_top_eco,wire_length_um,728525
