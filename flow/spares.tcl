# Spare cells, made once after the first placement and kept to the end. Groups stand on
# sites that cover every row within the level's bound, each cell on a legal place, fixed,
# so that the timed placement and legalization work around them. Gates and tie cells are
# dont_touch from here on; the flops get it after the tree, because the tree builder must
# connect their clock pins.

set spare_rows {}
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

set spare_blocked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# one group's cells
set db [ord::get_db]
set spare_cells {}
foreach {master count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
        set width [[$db findMaster $master] getWidth]
        regsub {_ASAP7_75t} $master {} short
        lappend spare_cells [list ${short}_$index $master $width [expr {[string match SDF* $master] ? "clk_core" : ""}]]
    }
}

# registers of the clocks that need spare flops of their own, by the clock port behind them
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {CLK A} {
                    set input [[$iterm getInst] findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}
set spare_near {}
foreach clock $spare_flop_clocks {
    dict set spare_near $clock {}
}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set port [spare_clock_port [$clock_pin getNet]]
    if {[dict exists $spare_near $port]} {
        lassign [$inst getLocation] x y
        dict lappend spare_near $port [list $x $y]
    }
}

# registers of repeated structures whose groups hold more cells
set spare_dense_text {}
foreach {patterns cells} $spare_dense {
    set places {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend places [$inst getLocation]
                break
            }
        }
    }
    set extra {}
    foreach {master count} $cells {
        regsub {_ASAP7_75t} $master {} short
        for {set index 0} {$index < $count} {incr index} {
            lappend extra [format {["%s_extra_%d", "%s", %d, ""]} $short $index $master [[$db findMaster $master] getWidth]]
        }
    }
    lappend spare_dense_text "\{\"places\": \[[join [lmap place $places { format {[%d, %d]} {*}$place }] {, }]\], \"cells\": \[[join $extra {, }]\]\}"
}

# sites and places
set radius [expr {round(($spare_bound - $spare_margin) * $dbu)}]
set handle [open $out/spares_in.json w]
puts $handle "\{\"row_height\": $row_height, \"site_width\": $site_width, \"radius\": $radius,"
puts $handle " \"row_step\": [lindex $spare_sampling 0], \"x_step\": [expr {round([lindex $spare_sampling 1] * $dbu)}],"
puts $handle " \"rows\": \[[join [lmap row $spare_rows { format {[%d, %d, %d, "%s"]} {*}$row }] {, }]\],"
puts $handle " \"blocked\": \[[join [lmap box $spare_blocked { format {[%d, %d, %d, %d]} {*}$box }] {, }]\],"
puts $handle " \"cells\": \[[join [lmap cell $spare_cells { format {["%s", "%s", %d, "%s"]} {*}$cell }] {, }]\],"
set near_text {}
dict for {clock places} $spare_near {
    lappend near_text "\"$clock\": \[[join [lmap place $places { format {[%d, %d]} {*}$place }] {, }]\]"
}
regsub {_ASAP7_75t} $spare_flop {} short
puts $handle " \"near\": \{[join $near_text {, }]\},"
puts $handle " \"dense\": \[[join $spare_dense_text {, }]\],"
puts $handle " \"near_cell\": \[\"${short}_ring\", \"$spare_flop\", [[$db findMaster $spare_flop] getWidth]\]\}"
close $handle
puts [exec python3 scripts/spare_sites.py $out/spares_in.json $out/spares_sites.tsv]

# cells, ties and nets
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_made {}
set handle [open $out/spares_sites.tsv]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
    lassign [split $line "\t"] group name master x y orient clock
    set prefix [format spare_g%03d $group]
    foreach tie {lo hi} {
        if {[$block findNet ${prefix}_$tie] eq "NULL"} {
            odb::dbNet_create $block ${prefix}_$tie
        }
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        if {[string match TIELO* $master]} {
            $iterm connect [$block findNet ${prefix}_lo]
        } elseif {[string match TIEHI* $master]} {
            $iterm connect [$block findNet ${prefix}_hi]
        } elseif {$clock ne "" && $pin eq "CLK"} {
            $iterm connect [[$block findBTerm $clock] getNet]
        } elseif {$clock ne "" && $pin eq "SE"} {
            $iterm connect $scan_enable
        } elseif {$clock ne "" && $pin eq "SI"} {
            continue
        } elseif {[$iterm isInputSignal]} {
            $iterm connect [$block findNet ${prefix}_lo]
        }
    }
    lappend spare_made $inst
}
global_connect
foreach inst $spare_made {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_(lo|hi)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: [llength $spare_made] cells in [llength [lsort -unique [lmap line $lines { lindex [split $line "\t"] 0 }]]] groups"

# the spare map, once the chains are stitched: instance, cell, group, place, what each input is tied to
proc write_spare_map {path} {
    global spare_made dbu level
    set handle [open $path w]
    puts $handle "# spare cells of $level, written by the place stage (flow/spares.tcl); generated"
    puts $handle "instance\tcell\tgroup\tx_um\ty_um\torient\tinputs\tused"
    foreach inst $spare_made {
        regexp {^spare_g(\d+)_} [$inst getName] -> group
        lassign [$inst getLocation] x y
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set net [$iterm getNet]
                lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
            }
        }
        puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [scan $group %d] \
            [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient] \
            [expr {[llength $inputs] ? [join $inputs {;}] : "-"}] -] "\t"]
    }
    close $handle
}
