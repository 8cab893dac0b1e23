name,figure,value
eot_slice,bench_cycles_per_atomic,1.792
eot_slice,bench_hit_latency_cycles,8
eot_slice,bench_miss_latency_cycles,8
eot_slice,bench_slice_off_cycles_per_atomic,3
eot_slice,cell_area_um2,2129.29
eot_slice,core_area_um2,8434.82
eot_slice,die_area_um2,8836.88
eot_slice,excepted_endpoints,0
eot_slice,exceptions,1
eot_slice,hold_slack_ns,0.012409
eot_slice,period_ns,1
eot_slice,power_mw,24.2938
eot_slice,setup_slack_ns,0.036337
eot_slice,synth_cells,9364
eot_slice,timed_endpoints,17729
eot_slice,wire_length_um,126950
eot_top,bench_cycles_per_atomic,1.792
eot_top,bench_hit_latency_cycles,8
eot_top,bench_miss_latency_cycles,8
eot_top,bench_slice_off_cycles_per_atomic,3
eot_top,cell_area_um2,7916.5
eot_top,core_area_um2,51634
eot_top,die_area_um2,52155.6
eot_top,excepted_endpoints,0
eot_top,exceptions,1
eot_top,hold_slack_ns,0.012931
eot_top,own_power_mw,12.511
eot_top,period_ns,1
eot_top,power_mw,109.686
eot_top,setup_slack_ns,0.034551
eot_top,synth_cells,42144
eot_top,timed_endpoints,51415
eot_top,wire_length_um,444967
eot_top_eco,bench_cycles_per_atomic,1.792
eot_top_eco,bench_hit_latency_cycles,8
eot_top_eco,bench_miss_latency_cycles,8
eot_top_eco,bench_slice_off_cycles_per_atomic,3
eot_top_eco,cell_area_um2,7916.5
eot_top_eco,core_area_um2,51634
eot_top_eco,die_area_um2,52155.6
eot_top_eco,excepted_endpoints,0
eot_top_eco,exceptions,1
eot_top_eco,hold_slack_ns,0.012484
eot_top_eco,own_power_mw,12.514
eot_top_eco,period_ns,1
eot_top_eco,power_mw,109.689
eot_top_eco,setup_slack_ns,0.034597
eot_top_eco,synth_cells,41703
eot_top_eco,timed_endpoints,51420
eot_top_eco,wire_length_um,445321
