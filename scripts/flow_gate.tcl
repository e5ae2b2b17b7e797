source build/kit/kit.tcl
set level $::env(FLOW_LEVEL)
set stage $::env(GATE_STAGE)
set gate $::env(GATE_DIR)
source flow/$level.tcl
file mkdir $gate
set results [open $gate/results.tsv w]

# one line a check: name, count or figure, the first items
set begin [clock seconds]
proc result {name figure {items {}}} {
    global results begin
    puts $results [join [concat [list $name $figure] [lrange $items 0 9]] "\t"]
    flush $results
    puts "gate: $name $figure, [expr {[clock seconds] - $begin}] s"
}

# libraries at the slow and the fast corner
define_corners $corner_setup $corner_hold
foreach corner [list $corner_setup $corner_hold] {
    foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
        read_liberty -corner $corner $lib
    }
}
foreach lef [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

# Constraints. Every warning of the reading fails the gate, because each one names an
# object that matched nothing or a command that was dropped.
if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
}
if {[catch {tee -file $gate/sdc.log [list read_sdc $::env(GATE_SDC)]} message]} {
    result sdc 1 [list "read_sdc stopped: $message"]
} else {
    set handle [open $gate/sdc.log]
    set warnings [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\[(WARNING|ERROR)}]
    close $handle
    result sdc [llength $warnings] $warnings
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Endpoints without a constraint, registers without a clock, loops and clocks. Ports
# without a delay are left to the sign-off command's early run, because the resets are
# bounded by set_max_delay alone. The scan inputs of a floorplan are not stitched yet,
# so its endpoints are judged from placement on.
if {$stage ne "floorplan"} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $gate/check_setup.txt
    set handle [open $gate/check_setup.txt]
    set lines [split [read $handle] "\n"]
    close $handle

    # An endpoint that only a port without input delay reaches counts as unconstrained
    # even where a set_max_delay bounds its paths (scan_en at the top), so only one
    # without a finite setup slack is kept.
    set findings [dict create unconstrained {} unclocked {} check_setup {}]
    set kind check_setup
    foreach line $lines {
        if {[regexp {^(Warning|Error)} $line]} {
            set kind [expr {[string match -nocase *unconstrained* $line] ? "unconstrained" :
                [regexp -nocase {unclocked|no clock} $line] ? "unclocked" : "check_setup"}]
            if {$kind eq "check_setup"} {
                dict lappend findings $kind $line
            }
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$kind eq "unconstrained"} {
                set object [get_pins -quiet $name]
                if {$object eq ""} {
                    set object [get_ports -quiet $name]
                }
                set slack [expr {$object eq "" ? "INF" : [get_property $object slack_max]}]
                if {![string is double -strict $slack] || abs($slack) > 1e20} {
                    dict lappend findings $kind $name
                }
            } else {
                dict lappend findings $kind $name
            }
        }
    }
    dict for {kind items} $findings {
        result $kind [llength $items] $items
    }
}

# macros: placed, inside the die, on the manufacturing grid and clear of one another
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED PLACED}} {
        lappend bad "$name unplaced"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "$name outside the die"
    }
    if {$x % $grid || $y % $grid} {
        lappend bad "$name off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
result macros [llength $bad] $bad

# nothing below is judged before the cells are placed
if {$stage eq "floorplan"} {
    close $results
    exit
}

# legal placement of every cell; the supplies are checked in a session of their own
if {[catch {check_placement -verbose -report_file_name $gate/placement.rpt} message]} {
    result placement 1 [list $message]
} else {
    result placement 0
}

# Worst slack at both corners, on the parasitics that the routing stage extracted. Slack
# before routing rests on estimates, which the flow and this session make differently,
# so it is not judged.
if {$stage in {route final}} {
    read_spef $::env(GATE_SPEF)
    foreach corner [list $corner_setup $corner_hold] {
        result setup_$corner [format %.1f [sta::worst_slack -scene $corner -max]]
        result hold_$corner [format %.1f [sta::worst_slack -scene $corner -min]]
    }
    report_checks -path_delay max -scenes $corner_setup -group_path_count 5 -digits 1 > $gate/setup_paths.txt
    report_checks -path_delay min -scenes $corner_hold -group_path_count 5 -digits 1 > $gate/hold_paths.txt
}
close $results
