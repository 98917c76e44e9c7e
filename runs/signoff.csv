name,figure,value
rpk_slice,bench_cycles_per_warp,4
rpk_slice,bench_mbist_cycles,2582
rpk_slice,bench_slice_cycles_per_warp,16
rpk_slice,bench_workload_end_ns,1791.4
rpk_slice,bench_workload_start_ns,457
rpk_slice,cell_area_um2,9169.57
rpk_slice,core_area_um2,16004.6
rpk_slice,die_area_um2,16606.6
rpk_slice,excepted_endpoints,0
rpk_slice,exceptions,1
rpk_slice,hold_slack_ns,0.00766
rpk_slice,period_ns,0.83334
rpk_slice,power_mw,43.8176
rpk_slice,setup_slack_ns,0.031536
rpk_slice,synth_cells,44324
rpk_slice,timed_endpoints,88579
rpk_slice,wire_length_um,512921
rpk_top,bench_cycles_per_warp,4
rpk_top,bench_mbist_cycles,2582
rpk_top,bench_slice_cycles_per_warp,16
rpk_top,bench_workload_end_ns,1791.4
rpk_top,bench_workload_start_ns,457
rpk_top,cell_area_um2,12557.8
rpk_top,core_area_um2,112261
rpk_top,die_area_um2,112484
rpk_top,excepted_endpoints,30
rpk_top,exceptions,4
rpk_top,hold_slack_ns,0.010468
rpk_top,max_delays_ns,0.8
rpk_top,period_ns,0.833335
rpk_top,power_mw,250.316
rpk_top,setup_slack_ns,0.029571
rpk_top,synth_cells,59508
rpk_top,timed_endpoints,109339
rpk_top,wire_length_um,1.53457e+06
rpk_top_base,bench_cycles_per_warp,4
rpk_top_base,bench_mbist_cycles,2582
rpk_top_base,bench_slice_cycles_per_warp,16
rpk_top_base,bench_workload_end_ns,1791.4
rpk_top_base,bench_workload_start_ns,457
rpk_top_base,cell_area_um2,12557.8
rpk_top_base,core_area_um2,112261
rpk_top_base,die_area_um2,112484
rpk_top_base,excepted_endpoints,30
rpk_top_base,exceptions,4
rpk_top_base,hold_slack_ns,0.010468
rpk_top_base,max_delays_ns,0.8
rpk_top_base,period_ns,0.833335
rpk_top_base,power_mw,250.316
rpk_top_base,setup_slack_ns,0.029571
rpk_top_base,synth_cells,57987
rpk_top_base,timed_endpoints,109339
rpk_top_base,wire_length_um,1.53457e+06
