# view, settings, design and constraints of one stage; the stage sets corners and start

source build/kit/kit.tcl
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/$level.tcl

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

# constraints and wire values
read_sdc $::env(FLOW_SDC)
source $kit_rc
set_dont_use $kit_dont_use
