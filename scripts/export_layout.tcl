# netlist or parasitics of one layout stage, for the checks that read a level as Verilog
source build/kit/kit.tcl
set out $::env(FLOW_OUT)
set stage $::env(EXPORT_STAGE)
set target $::env(EXPORT_TARGET)
set kind [file extension $target]
file mkdir [file dirname $target]

if {$stage eq "final"} {

    # the finished stage has both already
    file copy -force $out/final$kind $target

} else {
    foreach lib [concat $kit_libs(ss) $kit_macro_libs] {
        read_liberty $lib
    }
    read_db $out/$stage.odb

    # routed wires are extracted, placed ones estimated
    if {$kind eq ".v"} {
        write_verilog $target
    } elseif {$stage eq "route"} {
        source $kit_rc
        extract_parasitics -ext_model_file $kit_rcx_rules
        write_spef $target
    } else {
        source $kit_rc
        estimate_parasitics -placement -spef_file $target
    }
}
