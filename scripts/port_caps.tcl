# load on the clock, reset and scan-enable pins of a finished level, at each corner, with
# the parasitics of its sign-off run
source build/kit/kit.tcl
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/$level.tcl

define_corners ss tt ff
foreach corner {ss tt ff} {
    foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $out/final.def
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(PORT_CAPS_SPEF)
}

foreach port {clk_core clk_ring rst_core_n rst_ring_n scan_en} {
    if {[llength [get_ports -quiet $port]] == 0} continue
    foreach corner {ss tt ff} {
        puts "== $level $port $corner"
        report_net -corner $corner -digits 2 $port
    }
}
