set ::clock_tree_built 1
set corners {setup hold}
set start cts
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]

# global routes, and repair on their wires
global_route -congestion_report_file $out/reports/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# detailed routes on M2 to the slice's top layer
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_drc_iterations

# The tree meets the extracted wires with other arrivals than the estimates gave, so
# timing is repaired once more on extracted wires, with the port budgets counted from
# the new mean arrival, and the changed nets are routed again.
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/route.spef
read_spef $out/route.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers are the weakest cells and the last ones placed; on extracted wires two of
# them drove 334 ps edges against the 320 ps limit, so slew is repaired after them.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_drc_iterations

extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/route.spef
read_spef $out/route.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/reports/route_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/reports/route_hold_paths.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $out/route.odb
write_def $out/route.def
