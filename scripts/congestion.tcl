source build/kit/kit.tcl
read_lef $kit_tech_lef
set block_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# global routes of the placed design on the level's signal layers, as the route stage has them
source $::env(FLOW_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $::env(CONGESTION_REPORT)

# the routing congestion map over the cells
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
