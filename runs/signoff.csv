name,figure,value
epc_slice,bench_cycles_per_embedding,2
epc_slice,bench_latency_cycles,17
epc_slice,cell_area_um2,8452.49
epc_slice,core_area_um2,19755.6
epc_slice,die_area_um2,20992.3
epc_slice,excepted_endpoints,0
epc_slice,exceptions,2
epc_slice,hold_slack_ns,0.012095
epc_slice,period_ns,0.86956
epc_slice,power_mw,189.516
epc_slice,setup_slack_ns,0.027452
epc_slice,synth_cells,48885
epc_slice,timed_endpoints,69621
epc_slice,wire_length_um,395985
epc_slice_1_2,bench_cycles_per_embedding,2
epc_slice_1_2,bench_latency_cycles,17
epc_slice_1_2,cell_area_um2,8452.49
epc_slice_1_2,core_area_um2,19755.6
epc_slice_1_2,die_area_um2,20992.3
epc_slice_1_2,excepted_endpoints,0
epc_slice_1_2,exceptions,2
epc_slice_1_2,hold_slack_ns,0.011338
epc_slice_1_2,period_ns,0.86956
epc_slice_1_2,power_mw,190.066
epc_slice_1_2,setup_slack_ns,0.034906
epc_slice_1_2,synth_cells,49219
epc_slice_1_2,timed_endpoints,69838
epc_slice_1_2,wire_length_um,395355
epc_top,bench_cycles_per_embedding,2
epc_top,bench_latency_cycles,17
epc_top,cell_area_um2,13859.3
epc_top,core_area_um2,157894
epc_top,die_area_um2,161359
epc_top,excepted_endpoints,51072
epc_top,exceptions,17
epc_top,hold_slack_ns,0.010767
epc_top,max_delays_ns,10.8696
epc_top,period_ns,0.86956
epc_top,power_mw,835.477
epc_top,setup_slack_ns,0.069244
epc_top,synth_cells,55192
epc_top,timed_endpoints,132720
epc_top,wire_length_um,1.57232e+06
epc_top_1_2,bench_cycles_per_embedding,2
epc_top_1_2,bench_latency_cycles,17
epc_top_1_2,cell_area_um2,13859.3
epc_top_1_2,core_area_um2,157894
epc_top_1_2,die_area_um2,161359
epc_top_1_2,excepted_endpoints,51072
epc_top_1_2,exceptions,17
epc_top_1_2,hold_slack_ns,0.010772
epc_top_1_2,max_delays_ns,10.8696
epc_top_1_2,period_ns,0.86956
epc_top_1_2,power_mw,837.982
epc_top_1_2,setup_slack_ns,0.069244
epc_top_1_2,synth_cells,55116
epc_top_1_2,timed_endpoints,133122
epc_top_1_2,wire_length_um,1.57238e+06
