set ::clock_tree_built 1
set corners {setup hold}
set start route
source flow/load.tcl

# ECO of the routed layout, where the level's settings ask for one
if {[info exists eco_lvt_ports]} {
    source flow/eco_vt.tcl
}

# The floorplan's one-row blockages (row ends beyond the feeds, the north pin band) only
# steer the placer. Fill must close every row, or the wells beyond a bare stretch lose
# their taps, so they go before the fill.
set row_height [[lindex [[ord::get_db_block] getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] - [$box yMin] == $row_height} {
        odb::dbBlockage_destroy $blockage
    }
}

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement

# timing on extracted wires at both corners; the constraints are read again so that the
# port budgets count from the mean arrival on these wires
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/final.spef
read_spef $out/final.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/reports/final_hold_paths.txt
report_checks -path_delay max -slack_max 100 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $out/reports/final_ends_100.txt
report_clock_skew -digits 1 > $out/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
