# worst setup and hold slack through the nets that an ECO made, at both corners
set ::clock_tree_built 1
set corners {setup hold}
set start final
source flow/load.tcl
read_spef $out/final.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set prefix $::env(ECO_NET_PREFIX)
set nets [get_nets $prefix*]
if {![llength $nets]} {
    error "eco_timing: no net named $prefix*"
}
set report [open $::env(ECO_TIMING_REPORT) w]
puts $report "ECO paths of $level through [llength $nets] nets $prefix*"
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        sta::redirect_string_begin
        report_checks -through $nets -path_delay $delay -corner $corner -digits 1 -fields {capacitance slew}
        set text [sta::redirect_string_end]
        if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
            error "eco_timing: no $check path through $prefix* at $corner"
        }
        puts $report "$corner $check slack $slack ps"
        puts "eco_timing: $corner $check slack $slack ps"
        set paths [open $out/reports/eco_paths_${corner}_$check.txt w]
        puts $paths $text
        close $paths
    }
}
close $report
