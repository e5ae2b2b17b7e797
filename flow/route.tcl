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
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard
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
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard

# Hold buffers are the weakest cells and the last ones placed; on extracted wires two of
# them drove 334 ps edges against the 320 ps limit, so slew is repaired after them. The
# drivers that this resizes can take back hold on the paths behind them (-1.3 ps into a
# staging macro's write data in the first slice of release 2.0), so hold is repaired once
# more.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_drc_iterations

# Markers that the router left where a pin's only way in passes too near a neighbour are
# cured by moving the cells: each cell that a marker names, and each cell on a net that
# one names, gets a site of room on either side, the placement is made legal again, and
# every net of a cell that moved is routed again. A clean route reports no marker.
set markers $out/reports/route_drc.rpt
set nets {}
set cells {}
if {[file exists $markers]} {
    set handle [open $markers]
    foreach {-> kind name} [regexp -all -inline {(net|inst):(\S+)} [read $handle]] {
        set name [string map {\\ {}} $name]
        if {$kind eq "net" && $name ni [concat VDD VSS $nets]} {
            lappend nets $name
        } elseif {$kind eq "inst" && $name ni $cells} {
            lappend cells $name
        }
    }
    close $handle
}
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set cell [[$iterm getInst] getName]
        if {$cell ni $cells} {
            lappend cells $cell
        }
    }
}
if {[llength $cells]} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    set_placement_padding -instances [get_cells [lmap cell $cells { string map {[ \\[ ] \\]} $cell }]] -left 1 -right 1
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq [$inst getLocation]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $route_drc_iterations
    puts "route: [llength $nets] nets with markers, $moved cells moved and their nets routed again"
}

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
