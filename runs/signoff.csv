name,figure,value
epc_slice,bench_cycles_per_embedding,2
epc_slice,bench_latency_cycles,17
epc_slice,cell_area_um2,8511.7
epc_slice,core_area_um2,19755.6
epc_slice,die_area_um2,20992.3
epc_slice,excepted_endpoints,0
epc_slice,exceptions,2
epc_slice,hold_slack_ns,0.008679
epc_slice,period_ns,0.86956
epc_slice,power_mw,190.307
epc_slice,setup_slack_ns,0.014608
epc_slice,synth_cells,49027
epc_slice,timed_endpoints,69869
epc_slice,wire_length_um,396641
epc_top,bench_cycles_per_embedding,2
epc_top,bench_latency_cycles,17
epc_top,cell_area_um2,14002.8
epc_top,core_area_um2,148433
epc_top,die_area_um2,151785
epc_top,excepted_endpoints,51034
epc_top,exceptions,17
epc_top,hold_slack_ns,0.010147
epc_top,max_delays_ns,10.8696
epc_top,period_ns,0.86956
epc_top,power_mw,840.266
epc_top,setup_slack_ns,0.060041
epc_top,synth_cells,55179
epc_top,timed_endpoints,133065
epc_top,wire_length_um,1.5387e+06
