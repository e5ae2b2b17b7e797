set corners {setup}
set start floorplan
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, to order the scan chains by location
global_placement -density $place_density
source flow/spares.tcl
source flow/scan_stitch.tcl

# timed placement from there
global_placement -timing_driven -skip_initial_place -density $place_density

# port buffers, electrical repair, legal placement
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
detailed_placement

# setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# placed timing at the slow corner
estimate_parasitics -placement
file mkdir $out/reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/reports/place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_spare_map $out/spares.tsv
write_db $out/place.odb
write_def $out/place.def
