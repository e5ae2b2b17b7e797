set corners [list $::env(FLOW_CORNER)]
set start $::env(FLOW_ABSTRACT_FROM)

# The views are written from a copy of the level's SDC without set_driving_cell. A
# timing model counts the clock port's driving cell into every arc, which would make
# the block's clock-to-output and hold look better at the top than they are.
file mkdir $::env(FLOW_OUT)/abstract
set sdc $::env(FLOW_OUT)/abstract/[file rootname [file tail $::env(FLOW_SDC)]].$corners.sdc
set source [open $::env(FLOW_SDC)]
set copy [open $sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::env(FLOW_SDC) $sdc
if {$start ni {floorplan place}} {
    set ::clock_tree_built 1
}
source flow/load.tcl

# parasitics of the stage the views come from
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
} else {
    estimate_parasitics -placement
}

# timing view of this corner
write_timing_model -library_name ${level}_$corners $out/${level}_$corners.lib

# The LEF abstract is the same at every corner, so the slow session alone writes it. Every
# layer that the block uses is closed over the whole die, so the top meets it only at
# its pins and supply pins.
if {$corners eq $corner_setup} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
