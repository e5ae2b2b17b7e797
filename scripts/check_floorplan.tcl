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
puts "floorplan check of $level on $def"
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

# The utilization target is the partitions' own. The top's outline follows from its slices.
set has_slices [info exists slice_places]
if {!$has_slices} {
    report utilization [expr {$share <= $utilization + 0.005}] \
        [format "%.1f%% of %.0f um2, target %.1f%%" [expr {100 * $share}] $core_area [expr {100 * $utilization}]]
}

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
if {$has_slices} {
    set expected [expr {[dict size $slice_places] + [dict size $descriptor_places]}]
} else {
    set expected [expr {[llength $staging_columns] * $staging_rows}]
}
report macros [expr {[llength $bad] == 0 && [llength $macros] == $expected}] \
    "[llength $macros] placed[expr {[llength $bad] ? ", [lindex $bad 0]" : ""}]"

if {$has_slices} {
    # slices in their columns and rows, the east pair mirrored
    set bad {}
    set slices {}
    set rows {}
    foreach inst $macros {
        if {![regexp $slice_name [$inst getName] -> index]} {
            continue
        }
        if {![dict exists $slice_places $index]} {
            lappend bad "[$inst getName] has no place"
            continue
        }
        set place [dict get $slice_places $index]
        if {[$inst getOrient] ne [dict get $place orient]} {
            lappend bad "[$inst getName] is [$inst getOrient], not [dict get $place orient]"
        }
        set box [$inst getBBox]
        dict set slices [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict get $place column] eq "west" ? [$box xMin] != [$core xMin] : [$box xMax] != [$core xMax]} {
            lappend bad "[$inst getName] is not on the [dict get $place column] edge of the core"
        }
        dict lappend rows [dict get $place row] [$box yMin] [$box yMax]
    }
    foreach row {north south} {
        if {![dict exists $rows $row] || [llength [lsort -unique [lmap {bottom ceiling} [dict get $rows $row] { set bottom }]]] != 1} {
            lappend bad "the $row slices are not in one row"
        }
    }
    if {[llength $bad] == 0 && [tcl::mathfunc::min {*}[dict get $rows north]] < [tcl::mathfunc::max {*}[dict get $rows south]]} {
        lappend bad "the north slices are not above the south ones"
    }
    if {[llength $bad] == 0 && $south_band == 0 && [lindex [dict get $rows south] 0] != [$core yMin]} {
        lappend bad "the south slices do not stand on the core's south edge"
    }

    # descriptor SRAMs in the north band, from west to east as set
    set order {}
    set band [expr {[dict exists $rows north] ? [tcl::mathfunc::max {*}[dict get $rows north]] : [$core yMax]}]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $descriptor_master} {
            continue
        }
        if {![regexp $descriptor_name [$inst getName] -> port] || ![dict exists $descriptor_places $port]} {
            lappend bad "[$inst getName] has no place"
            continue
        }
        set place [dict get $descriptor_places $port]
        if {[$inst getOrient] ne [dict get $place orient]} {
            lappend bad "[$inst getName] is [$inst getOrient], not [dict get $place orient]"
        }
        if {[[$inst getBBox] yMin] < $band} {
            lappend bad "[$inst getName] reaches below the north band"
        }
        lappend order [list [[$inst getBBox] xMin] [dict get $place at]]
    }
    set sequence [lmap item [lsort -integer -index 0 $order] { lindex $item 1 }]
    if {$sequence ne {west west_inner east_inner east}} {
        lappend bad "descriptor SRAMs from west to east stand at $sequence"
    }
    report orientation [expr {[llength $bad] == 0}] \
        [expr {[llength $bad] ? [lindex $bad 0] : "slices 2x2 with the east pair mirrored[expr {$south_band == 0 ? {, the south pair on the south edge} : {}}], descriptor SRAMs in the north band as set"}]

    # channels: slices one above the other leave a plain channel, side by side the spine
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set spine [expr {int(ceil($spine_width * $dbu / $site_width - 1e-6)) * $site_width}]
    set limit [expr {round($channel * $dbu)}]
    set bad {}
    set plain {}
    set spines {}
    set names [dict keys $slices]
    set spine_west [$core xMin]
    set spine_east [$core xMin]
    set channel_bottom [$core yMin]
    set channel_top [$core yMin]
    set north_top [$core yMin]
    foreach first $names {
        foreach second [lrange $names [expr {[lsearch -exact $names $first] + 1}] end] {
            lassign [dict get $slices $first] ax0 ay0 ax1 ay1
            lassign [dict get $slices $second] bx0 by0 bx1 by1
            if {min($ax1, $bx1) > max($ax0, $bx0)} {
                set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
                set channel_bottom [expr {min($ay1, $by1)}]
                set channel_top [expr {max($ay0, $by0)}]
                set north_top [expr {max($ay1, $by1)}]
                lappend plain $gap
                if {$gap > $limit} {
                    lappend bad [format "channel of %.2f um between %s and %s" [um $gap] $first $second]
                }
            } elseif {min($ay1, $by1) > max($ay0, $by0)} {
                set gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
                set spine_west [expr {min($ax1, $bx1)}]
                set spine_east [expr {max($ax0, $bx0)}]
                lappend spines $gap
                if {$gap != $spine} {
                    lappend bad [format "spine of %.3f um between %s and %s, set to %.3f" [um $gap] $first $second [um $spine]]
                }
            }
        }
    }
    if {[llength $plain] != 2 || [llength $spines] != 2} {
        lappend bad "[llength $plain] channels and [llength $spines] spine crossings between the slices, not 2 and 2"
    }
    report channels [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [lindex $bad 0] : [format \
        "plain channel %.2f um between the north and south slices, at most %.2f, spine %.3f um as set" \
        [um [tcl::mathfunc::max {*}$plain]] $channel [um $spine]]}]

    # keep-outs: no cell within the halo of a slice or an SRAM on any side
    set keeps {}
    foreach macro $macros {
        set halo [expr {round(([dict exists $slices [$macro getName]] ? $slice_halo : $macro_halo) * $dbu)}]
        set box [$macro getBBox]
        lappend keeps [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set bad {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach keep $keeps {
            lassign $keep x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend bad [$inst getName]
                break
            }
        }
    }
    report keepouts [expr {[llength $bad] == 0}] [expr {[llength $bad] ? "[llength $bad] cells in a macro halo, such as [lindex $bad 0]" : \
        [format "no cell within %.2f um of a slice or %.2f um of an SRAM" $slice_halo $macro_halo]}]
} else {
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
}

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

# pins: signal pins on their set edges and layers, and in their set order
if {$has_slices} {
    set spans {}
    set span [expr {round($receive_span * $dbu)}]
    set control_span [expr {round($receive_control_span * $dbu)}]
    dict for {port place} $receive_ports {
        set controls [lmap pattern $receive_control { string cat rx${port}_ $pattern }]
        set rank [dict get $place rank]
        if {[dict get $place side] eq "west"} {
            set inner [expr {$spine_west - $rank * $span}]
            lappend spans $controls top [expr {$inner - $control_span}] $inner
            lappend spans rx${port}_data* top [expr {$inner - $span}] [expr {$inner - $control_span}]
        } else {
            set inner [expr {$spine_east + $rank * $span}]
            lappend spans $controls top $inner [expr {$inner + $control_span}]
            lappend spans rx${port}_data* top [expr {$inner + $control_span}] [expr {$inner + $span}]
        }
    }
    set span [expr {round($egress_span * $dbu)}]
    set west [expr {($spine_west + $spine_east) / 2 - $span}]
    foreach group $egress_groups {
        lappend spans $group bottom $west [expr {$west + $span}]
        incr west $span
    }
    lappend spans $ring_pins right $north_top [$core yMax]
    lappend spans $west_pins left $channel_bottom $channel_top

    set bad {}
    set outside {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set matches {}
        foreach {patterns edge low high} $spans {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend matches [list $edge $low $high]
                    break
                }
            }
        }
        if {[llength $matches] != 1} {
            lappend bad "$name in [llength $matches] pin groups"
            continue
        }
        lassign [lindex $matches 0] edge low high
        set layers [expr {$edge in {top bottom} ? $pin_layers_vertical : $pin_layers_horizontal}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                switch $edge {
                    left { set on [expr {[$box xMin] == [$die xMin]}] }
                    right { set on [expr {[$box xMax] == [$die xMax]}] }
                    top { set on [expr {[$box yMax] == [$die yMax]}] }
                    bottom { set on [expr {[$box yMin] == [$die yMin]}] }
                }
                if {!$on || $layer ni $layers} {
                    lappend bad "$name on $layer off the $edge edge"
                }
                set along [expr {$edge in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                if {$along < $low || $along > $high} {
                    lappend outside [format "%s at %.3f um, outside %.3f to %.3f" $name [um $along] [um $low] [um $high]]
                }
            }
        }
        incr count
    }
    report pin_side [expr {[llength $bad] == 0 && $count > 0}] [expr {[llength $bad] ? "[llength $bad] pins, such as [lindex $bad 0]" : \
        "$count signal pins on their edges: receive ports north, egress south, ring east, clocks, resets and scan west"}]
    report pin_order [expr {[llength $outside] == 0 && $count > 0}] [expr {[llength $outside] ? "[llength $outside] pins, such as [lindex $outside 0]" : \
        "rx0 to rx3 from west to east beside the spine, tx0 and tx1 about its centre, the ring beside the north band, the rest in the channel"}]
} else {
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
}

# routing layers: supply pins on the set layer, nothing above the top signal layer
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set bad {}
if {$has_slices} {
    # the top's supplies enter at the bumps, so their pins lie above every signal layer
    set supply_layers {}
    foreach net {VDD VSS} {
        set pins [lmap bpin [[$block findBTerm $net] getBPins] { lmap box [$bpin getBoxes] { [$box getTechLayer] getName } }]
        set layers [lsort -unique [concat {*}$pins]]
        if {![llength $layers]} {
            lappend bad "$net has no pins"
        }
        foreach layer $layers {
            if {[[[$block getTech] findLayer $layer] getRoutingLevel] <= $top_level} {
                lappend bad "$net pins on $layer"
            }
        }
        lappend supply_layers {*}$layers
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
} else {
    foreach net {VDD VSS} {
        set pins [lmap bpin [[$block findBTerm $net] getBPins] { lmap box [$bpin getBoxes] { [$box getTechLayer] getName } }]
        if {[lsort -unique [concat {*}$pins]] ne $pdn_pin_layer} {
            lappend bad "$net pins on [lsort -unique [concat {*}$pins]]"
        }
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
if {$has_slices} {
    report layers [expr {[llength $bad] == 0 && $top_layer eq "M7"}] [expr {[llength $bad] ? [lindex $bad 0] : \
        "signals up to $top_layer, supply pins on [join [lsort -unique $supply_layers] {, }], only supplies above $top_layer"}]
} else {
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
}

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

# the port at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
    global roots
    if {[info exists roots($net)]} {
        return $roots($net)
    }
    set start $net
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set input [$inst findITerm A]
        } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
            set input [$inst findITerm CLK]
        } else {
            break
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    set roots($start) $root
    return $root
}

# clocks of the level that reach a block's pins
proc block_clocks {inst} {
    global block_roots level_clocks
    if {![info exists block_roots($inst)]} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set root [clock_root [$iterm getNet]]
                if {$root in $level_clocks} {
                    lappend found $root
                }
            }
        }
        set block_roots($inst) [lsort -unique $found]
    }
    return $block_roots($inst)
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
set chain_clocks {}
foreach {clock first count} $scan_groups {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend chain_numbers $chain
        dict set chain_clocks $chain $clock
    }
}
set level_clocks [lsort -unique [dict values $chain_clocks]]

# At the top, each chain of a slice is brought to a port of its own, numbered by slice and
# then by the slice's chain. The trace counts the slice as one link of that chain.
set slice_chains {}
if {$has_slices} {
    foreach inst $macros {
        if {![regexp $slice_name [$inst getName] -> index]} {
            continue
        }
        set count [llength [lsearch -all -regexp [lmap mterm [[$inst getMaster] getMTerms] { $mterm getName }] {^scan_in\[\d+\]$}]]
        for {set offset 0} {$offset < $count} {incr offset} {
            dict set slice_chains [expr {$index * $count + $offset}] "chain $offset of [$inst getName]"
        }
    }
    set chain_numbers [lsort -integer [concat [dict keys $slice_chains] $chain_numbers]]
}
set scan_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[\d+\]$}]]
if {$scan_ports != [llength $chain_numbers]} {
    lappend bad "$scan_ports scan_in ports for [llength $chain_numbers] chains"
}

foreach chain $chain_numbers {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend bad "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set flops 0
    set last ""
    set links {}
    set clocks {}
    while {$length <= $scan_flops + [llength $macros]} {
        set next ""
        lassign [sinks $net] found ends
        foreach sink $found {
            set pin [[$sink getMTerm] getName]
            if {$pin eq "SI"} {
                set next [$sink getInst]
                set output QN
            } elseif {[[[$sink getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> offset]} {
                set next [$sink getInst]
                set output "scan_out\[$offset\]"
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        set last [$next getName]
        if {$output eq "QN"} {
            incr flops
            lappend clocks [clock_root [[$next findITerm CLK] getNet]]
        } else {
            lappend links "chain $offset of $last"
            lappend clocks {*}[block_clocks $next]
        }
        set output [$next findITerm $output]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set ends {}
            break
        }
        set net [$output getNet]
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
        lappend bad "chain $chain holds $length [expr {$has_slices ? "links" : "flops"}]"
    }
    set clocks [lsort -unique $clocks]
    if {"" in $clocks || [llength $clocks] == 0} {
        lappend bad "chain $chain holds a flop whose clock comes from no port"
    } elseif {[llength $clocks] > 1} {
        lappend bad "chain $chain mixes clocks [join $clocks {, }]"
    } elseif {[dict exists $chain_clocks $chain] && $clocks ne [dict get $chain_clocks $chain]} {
        lappend bad "chain $chain is on $clocks, not [dict get $chain_clocks $chain]"
    }
    set expected [expr {[dict exists $slice_chains $chain] ? [list [dict get $slice_chains $chain]] : {}}]
    if {$links ne $expected} {
        lappend bad "chain $chain passes [expr {[llength $links] ? [join $links {, }] : "no slice"}],\
            where its number gives [expr {[llength $expected] ? [lindex $expected 0] : "no slice"}]"
    }
    lappend lengths $length
    incr traced $flops
}
if {$traced != $scan_flops} {
    lappend bad "$traced of $scan_flops scan flops are in chains"
}
set range [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "no"}]
if {$has_slices} {
    set summary "[llength $chain_numbers] chains, [dict size $slice_chains] through their slice's own, of $range links, at most $scan_max_length, one clock each"
} else {
    set summary "[llength $chain_numbers] chains of $range flops, at most $scan_max_length"
}
report scan_chains [expr {[llength $bad] == 0 && [llength $lengths] == [llength $chain_numbers]}] \
    [expr {[llength $bad] ? [lindex $bad 0] : $summary}]

# scan enable: a buffer tree that reaches every SE pin, and at the top every slice
lassign [sinks [[$block findBTerm scan_en] getNet]] found ports widest
set enables 0
set slice_enables 0
foreach sink $found {
    if {[[$sink getMTerm] getName] eq "SE"} {
        incr enables
    } elseif {[[[$sink getInst] getMaster] isBlock] && [[$sink getMTerm] getName] eq "scan_en"} {
        incr slice_enables
    }
}
set expected 0
foreach inst $cells {
    if {[$inst findITerm SE] ne "NULL"} {
        incr expected
    }
}
set expected_slices 0
foreach inst $macros {
    if {[$inst findITerm scan_en] ne "NULL"} {
        incr expected_slices
    }
}
if {$expected_slices} {
    report scan_enable [expr {$widest <= 64 && $enables == $expected && $slice_enables == $expected_slices}] \
        "scan_en reaches $enables of $expected SE pins and $slice_enables of $expected_slices slices through buffers, at most $widest loads a net"
} else {
    report scan_enable [expr {$widest <= 64 && $enables == $expected}] \
        "scan_en reaches $enables of $expected SE pins through buffers, at most $widest loads a net"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
