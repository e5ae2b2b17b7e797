# the released database, which make copies into the ECO's folder
set ::clock_tree_built 1
set corners {setup hold}
set start released
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set eco $::env(ECO_NAME)
set db [ord::get_db]

# spare map
set spares {}
set handle [open $::env(ECO_SPARES)]
set columns {}
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {$columns eq ""} {
        set columns $fields
        if {$columns ne {instance cell group x_um y_um orient inputs used}} {
            error "eco: unexpected header of the spare map: $line"
        }
        continue
    }
    if {[llength $fields] != [llength $columns]} {
        error "eco: unreadable line of the spare map: $line"
    }
    set spare {}
    foreach column $columns field $fields {
        dict set spare $column $field
    }
    set inputs {}
    if {[dict get $spare inputs] ne "-"} {
        foreach pair [split [dict get $spare inputs] ";"] {
            lassign [split $pair =] pin net
            dict set inputs $pin $net
        }
    }
    dict set spare inputs $inputs
    if {[$block findInst [dict get $spare instance]] eq "NULL"} {
        error "eco: spare [dict get $spare instance] of the map is not in the database"
    }
    lappend spares $spare
}
close $handle
if {![llength $spares]} {
    error "eco: the spare map lists no spare"
}

# The patch connects through this, because spare cells and tie nets are dont_touch;
# the mark is lifted for the change alone.
proc eco_connect {instance pin net_name} {
    global block
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "eco: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco: no pin $instance/$pin or no net $net_name"
    }
    set touched [list $inst $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
    }
    set marks [lmap object $touched { $object isDoNotTouch }]
    foreach object $touched {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $touched mark $marks {
        $object setDoNotTouch $mark
    }
    puts "eco: $instance/$pin to $net_name"
}

# cells and connections before the patch
proc layout_state {} {
    global block
    set cells {}
    set pins {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
            }
        }
    }
    return [list $cells $pins]
}
lassign [layout_state] released_cells released_pins

# A metal-only change keeps every cell, fill included, as and where it is.
proc check_cells {when} {
    global block released_cells
    set current {}
    foreach inst [$block getInsts] {
        dict set current [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set faults {}
    dict for {name state} $released_cells {
        if {![dict exists $current $name]} {
            lappend faults "$name removed"
        } elseif {[dict get $current $name] ne $state} {
            lappend faults "$name changed from {$state} to {[dict get $current $name]}"
        }
    }
    foreach name [dict keys $current] {
        if {![dict exists $released_cells $name]} {
            lappend faults "$name added"
        }
    }
    if {[llength $faults]} {
        error "eco: cells changed $when, a metal-only ECO keeps them: [join [lrange $faults 0 9] {; }]"
    }
}

# the patch, in one incremental global route
global_route -start_incremental
source $::env(ECO_PATCH)
check_cells "by the patch"

lassign [layout_state] patched_cells patched_pins
set touched {}
set changed {}
foreach key [lsort -unique [concat [dict keys $released_pins] [dict keys $patched_pins]]] {
    set before [expr {[dict exists $released_pins $key] ? [dict get $released_pins $key] : ""}]
    set after [expr {[dict exists $patched_pins $key] ? [dict get $patched_pins $key] : ""}]
    if {$before ne $after} {
        lappend changed $key
        foreach name [list $before $after] {
            if {$name ne "" && $name ni $touched} {
                lappend touched $name
            }
        }
    }
}
if {![llength $changed]} {
    error "eco: the patch $::env(ECO_PATCH) changed no connection"
}
puts "eco: [llength $changed] pins on [llength $touched] nets changed: [join $changed { }]"

# spares that the patch used
set used {}
foreach spare $spares {
    set name [dict get $spare instance]
    if {[llength [lsearch -all -glob $changed $name/*]]} {
        if {[dict get $spare used] ne "-"} {
            error "eco: spare $name is taken by [dict get $spare used] already"
        }
        lappend used $name
    }
}
puts "eco: spares used: [expr {[llength $used] ? [join $used { }] : {none}}]"

foreach name $touched {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} {
        error "eco: the patch touched the supply net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Detailed routes of the touched nets, around the wires that are there. Markers are
# cured by routing the nets that they name again, without moving any cell, a few rounds
# at most; the repair of the route stage pads and moves cells, which is barred here.
set markers $out/reports/eco_route_drc.rpt
set eco_route_rounds 4
for {set round 1} {1} {incr round} {
    file delete $markers
    detailed_route -output_drc $markers -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $route_drc_iterations
    set violations 0
    set nets {}
    if {[file exists $markers]} {
        set handle [open $markers]
        set text [read $handle]
        close $handle
        set violations [regexp -all -line {^violation type} $text]
        foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
            set name [string map {\\ {}} $name]
            if {$name ni [concat VDD VSS $nets]} {
                lappend nets $name
            }
        }
    }
    puts "eco: route round $round leaves $violations markers on [llength $nets] signal nets"
    if {!$violations || ![llength $nets] || $round == $eco_route_rounds} {
        break
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {$violations} {
    error "eco: $violations markers left after $round rounds, in $markers"
}
check_cells "by the route"

# the spare map with this ECO's spares taken and their inputs as they are now
set handle [open $out/spares.tsv w]
puts $handle "# spare cells of $level after the ECO $eco, from $::env(ECO_SPARES); generated by flow/eco_route.tcl"
puts $handle [join $columns "\t"]
foreach spare $spares {
    set fields {}
    foreach column $columns {
        set field [dict get $spare $column]
        if {$column eq "inputs" && [dict get $spare instance] in $used} {
            set pairs {}
            dict for {pin net} $field {
                set key [dict get $spare instance]/$pin
                lappend pairs $pin=[expr {[dict exists $patched_pins $key] ? [dict get $patched_pins $key] : "open"}]
            }
            set field [expr {[llength $pairs] ? [join $pairs {;}] : "-"}]
        } elseif {$column eq "inputs"} {
            set field [expr {[dict size $field] ? [join [lmap {pin net} $field { string cat $pin = $net }] {;}] : "-"}]
        } elseif {$column eq "used" && [dict get $spare instance] in $used} {
            set field $eco
        }
        lappend fields $field
    }
    puts $handle [join $fields "\t"]
}
close $handle

# database and DEF before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/final.spef
read_spef $out/final.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt

# A metal-only change may leave no slew, load or fanout over its limit. The layout is
# removed on a failure, so that make does not take it for done.
set handle [open $out/reports/final_electrical.txt]
set electrical [read $handle]
close $handle
if {[regexp {VIOLATED} $electrical]} {
    file delete $out/final.odb $out/final.def $out/final.v $out/final.spef
    error "eco: a slew, load or fanout is over its limit, in $out/reports/final_electrical.txt"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
