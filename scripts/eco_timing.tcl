# worst setup and hold slack through the nets that an ECO made, at both corners, and the
# distance from each spare that it took to its loads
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

# spares that the ECO took, with the distance to the farthest cell on their outputs
set handle [open $out/spares.tsv]
set rows {}
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] == 8 && [lindex $fields 7] eq $::env(ECO_NAME)} {
        lappend rows $fields
    }
}
close $handle
if {![llength $rows]} {
    error "eco_timing: the ECO's spare map marks no spare $::env(ECO_NAME)"
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc centre_um {inst} {
    global unit
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}
set report [open $::env(ECO_SPARES_REPORT) w]
puts $report [format "%-32s %-22s %6s %10s  %s" instance cell group load_um "farthest load"]
foreach row $rows {
    lassign $row name cell group
    set inst [$block findInst $name]
    lassign [centre_um $inst] x y
    set farthest 0.0
    set far_name -
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink getInst] eq $inst || [$sink isOutputSignal]} {
                continue
            }
            lassign [centre_um [$sink getInst]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance > $farthest} {
                set farthest $distance
                set far_name [[$sink getInst] getName]
            }
        }
    }
    puts $report [format "%-32s %-22s %6s %10.1f  %s" $name $cell $group $farthest $far_name]
}
close $report
