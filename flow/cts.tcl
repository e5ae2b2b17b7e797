set corners {setup hold}
set start place
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_tool_options

# Port budgets count from the mean arrival at the registers, which exists only now, so
# the constraints are read again and the clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/reports/cts_hold_paths.txt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# spare flops are kept from here on, now that the tree has reached their clock pins
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

write_db $out/cts.odb
write_def $out/cts.def
