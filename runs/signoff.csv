name,figure,value
epc_slice,bench_cycles_per_embedding,2
epc_slice,bench_latency_cycles,17
epc_slice,cell_area_um2,8253.24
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
