set ::clock_tree_built 1
set corners {setup hold}
set start route
source flow/load.tcl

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
    set_routing_layers -signal $signal_layers -clock $clock_layers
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
    detailed_route -output_drc $out/reports/finish_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -droute_end_iter $route_drc_iterations
    puts "finish: [llength $nets] nets with router markers, $moved cells moved and their nets routed again"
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
report_clock_skew -digits 1 > $out/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
