# view, settings, design and constraints of one stage; the stage sets start and the
# corners it times, by name or by role (setup, hold)

source build/kit/kit.tcl
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/$level.tcl
set corners [lmap corner $corners { string map [list setup $corner_setup hold $corner_hold] $corner }]
set hold_guard [expr {[info exists hold_setup_margin] ? [list -setup_margin $hold_setup_margin] : {}}]

# libraries
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $kit_libs($corners) $kit_macro_libs] {
        read_liberty $lib
    }
}

# design
if {$start eq "netlist"} {
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $level
} else {
    read_db $out/$start.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints and wire values; behind the tree the clocks are propagated and port
# budgets count from the mean arrival at the registers
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $kit_rc
set_dont_use $kit_dont_use

# settings that the layout tool takes beyond OpenROAD's commands, from the tool's folder
set cts_tool_options {}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
    source $::env(FLOW_TOOL_HOOKS)
}
