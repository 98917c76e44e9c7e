name,figure,value
rpk_slice,bench_cycles_per_warp,4
rpk_slice,bench_mbist_cycles,2582
rpk_slice,bench_slice_cycles_per_warp,16
rpk_slice,bench_workload_end_ns,1791.4
rpk_slice,bench_workload_start_ns,457
rpk_slice,cell_area_um2,9065.64
rpk_slice,core_area_um2,16004.6
rpk_slice,die_area_um2,16606.6
rpk_slice,excepted_endpoints,0
rpk_slice,exceptions,1
rpk_slice,hold_slack_ns,0.007144
rpk_slice,period_ns,0.83334
rpk_slice,power_mw,43.7732
rpk_slice,setup_slack_ns,0.028544
rpk_slice,synth_cells,44433
rpk_slice,timed_endpoints,88579
rpk_slice,wire_length_um,510899
