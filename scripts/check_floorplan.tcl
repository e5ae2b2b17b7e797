source build/kit/kit.tcl
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level.tcl"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$out/place.def"}]
source $settings

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc report {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# utilization: cells, taps and macros over the core, which lies the set margin inside the die
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
        lappend cells $inst
    } else {
        continue
    }
    set used [expr {$used + $area}]
}
set share [expr {$used / $core_area}]
report utilization [expr {$share <= $utilization + 0.005}] \
    [format "%.1f%% of %.0f um2, target %.1f%%" [expr {100 * $share}] $core_area [expr {100 * $utilization}]]

# macros: all placed, inside the core, no overlap, each in its column and row
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED PLACED}} {
        lappend bad "[$inst getName] unplaced"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
report macros [expr {[llength $bad] == 0 && [llength $macros] == [llength $staging_columns] * $staging_rows}] \
    "[llength $macros] placed[expr {[llength $bad] ? ", [lindex $bad 0]" : ""}]"

set bad {}
set columns {}
foreach inst $macros {
    if {![regexp $staging_name [$inst getName] -> bank macro]} {
        lappend bad "[$inst getName] has no bank and macro"
        continue
    }
    set index 0
    foreach column $staging_columns {
        set first [dict get $column first]
        if {[dict get $column bank] == $bank && $macro >= $first && $macro < $first + $staging_rows} {
            if {[$inst getOrient] ne [dict get $column orient]} {
                lappend bad "[$inst getName] is [$inst getOrient], not [dict get $column orient]"
            }
            dict lappend columns $index [$inst getLocation]
            set row [expr {$macro - $first}]
            set top [expr {[[$inst getBBox] yMax]}]
            set expected [expr {[$core yMin] + ($staging_rows - $row) * [[$inst getMaster] getHeight]}]
            if {$row < [dict get $staging_split after]} {
                set expected [expr {$expected + round([dict get $staging_split channel] * $dbu)}]
            }
            if {$top != $expected} {
                lappend bad "[$inst getName] is not in row $row"
            }
        }
        incr index
    }
}
dict for {index locations} $columns {
    if {[llength [lsort -unique [lmap location $locations { lindex $location 0 }]]] != 1} {
        lappend bad "column $index is not aligned"
    }
}
report orientation [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [lindex $bad 0] : "every staging macro in its column and row, pins toward its lanes"}]

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set bad {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            lappend bad [$inst getName]
            break
        }
    }
}
report keepouts [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] cells in a macro halo, such as [lindex $bad 0]" : [format "no cell within %.2f um of a macro" $macro_halo]}]

# taps: every cell within reach of a tap in its row
set taps {}
foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend taps [lindex [$inst getLocation] 1] [um [lindex [$inst getLocation] 0]]
    }
}
set far {}
foreach inst $cells {
    lassign [$inst getLocation] x y
    if {![dict exists $taps $y]} {
        lappend far [$inst getName]
        continue
    }
    set nearest [tcl::mathfunc::min {*}[lmap tap [dict get $taps $y] { expr {abs($tap - [um $x])} }]]
    if {$nearest > 30.0} {
        lappend far [$inst getName]
    }
}
report taps [expr {[llength $far] == 0}] \
    [expr {[llength $far] ? "[llength $far] cells beyond 30 um of a tap, such as [lindex $far 0]" : "every cell within 30 um of a tap in its row"}]

# pins: signal pins on the set edge and layers, groups in order from north to south
set bad {}
set centres {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $pin_edge {
                left { set on [expr {[$box xMin] == [$die xMin]}] }
                right { set on [expr {[$box xMax] == [$die xMax]}] }
                top { set on [expr {[$box yMax] == [$die yMax]}] }
                bottom { set on [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$on || $layer ni $pin_layers} {
                lappend bad "[$bterm getName] on $layer off the $pin_edge edge"
            }
            dict set centres [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
report pin_side [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] pins, such as [lindex $bad 0]" : "[dict size $centres] signal pins on the $pin_edge edge on [join $pin_layers {, }]"}]

set previous inf
set bad {}
foreach group $pin_groups {
    set ys {}
    dict for {name y} $centres {
        foreach pattern $group {
            if {[string match $pattern $name]} {
                lappend ys $y
            }
        }
    }
    if {![llength $ys]} {
        lappend bad "no pin matches [lindex $group 0]"
        continue
    }
    if {[tcl::mathfunc::max {*}$ys] > $previous} {
        lappend bad "group [lindex $group 0] reaches above the group before it"
    }
    set previous [tcl::mathfunc::min {*}$ys]
}
report pin_order [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [lindex $bad 0] : "groups from north to south as set"}]

# routing layers: supply pins on the set layer, nothing above the top signal layer
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set bad {}
foreach net {VDD VSS} {
    set pins [lmap bpin [[$block findBTerm $net] getBPins] { lmap box [$bpin getBoxes] { [$box getTechLayer] getName } }]
    if {[lsort -unique [concat {*}$pins]] ne $pdn_pin_layer} {
        lappend bad "$net pins on [lsort -unique [concat {*}$pins]]"
    }
}
set above {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$layer getName]
    }
}
set handle [open $def]
set text [read $handle]
close $handle
set first [string first "\nNETS " $text]
if {$first >= 0} {
    set nets [string range $text $first [string first "\nEND NETS" $text $first]]
    foreach layer $above {
        if {[regexp -- "\\m(ROUTED|NEW) $layer\\M" $nets]} {
            lappend bad "signal wires on $layer"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend bad "[$net getName] straps on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
report layers [expr {[llength $bad] == 0 && [lindex [split $signal_layers -] 1] eq "M6"}] \
    [expr {[llength $bad] ? [lindex $bad 0] : "signals up to $top_layer, supply pins on $pdn_pin_layer"}]

# scan chains, traced from each scan_in port through SI and QN to its scan_out port;
# the trace passes the buffers and inverters that repair put on the way
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc sinks {net} {
    set found {}
    set ports {}
    set widest 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        set widest [expr {max($widest, $loads)}]
    }
    return [list $found $ports $widest]
}

set scan_flops 0
foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
set bad {}
set traced 0
set chain_numbers {}
foreach {clock first count} $scan_groups {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend chain_numbers $chain
    }
}
foreach chain $chain_numbers {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend bad "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {$length <= $scan_flops} {
        set next ""
        lassign [sinks $net] found ends
        foreach sink $found {
            if {[[$sink getMTerm] getName] eq "SI"} {
                set next [$sink getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
    }
    if {"scan_out\[$chain\]" ni $ends} {
        lappend bad "chain $chain ends at [expr {$last eq "" ? "scan_in" : $last}], not at scan_out\[$chain\]"
    }
    foreach pattern $scan_first_stages {
        if {[string match $pattern $last]} {
            lappend bad "chain $chain ends on the synchronizer stage $last"
        }
    }
    if {$length > $scan_max_length} {
        lappend bad "chain $chain holds $length flops"
    }
    lappend lengths $length
    incr traced $length
}
if {$traced != $scan_flops} {
    lappend bad "$traced of $scan_flops scan flops are in chains"
}
report scan_chains [expr {[llength $bad] == 0 && [llength $lengths] == [llength $chain_numbers]}] \
    [expr {[llength $bad] ? [lindex $bad 0] : "[llength $chain_numbers] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, at most $scan_max_length"}]

# scan enable: a buffer tree that reaches every SE pin
lassign [sinks [[$block findBTerm scan_en] getNet]] found ports widest
set enables 0
foreach sink $found {
    if {[[$sink getMTerm] getName] eq "SE"} {
        incr enables
    }
}
set expected 0
foreach inst $cells {
    if {[$inst findITerm SE] ne "NULL"} {
        incr expected
    }
}
report scan_enable [expr {$widest <= 64 && $enables == $expected}] \
    "scan_en reaches $enables of $expected SE pins through buffers, at most $widest loads a net"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
