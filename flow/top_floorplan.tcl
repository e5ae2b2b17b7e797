set corners [list $::env(FLOW_CORNER)]
set start netlist
source flow/load.tcl

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# grid and macro sizes
set db [ord::get_db]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
foreach inst [$block getInsts] {
    if {[regexp $slice_name [$inst getName]]} {
        set slice_master [$inst getMaster]
    }
}
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set descriptor [$db findMaster $descriptor_master]
set descriptor_width [um [$descriptor getWidth]]
set descriptor_height [um [$descriptor getHeight]]

proc sites {length} {
    return [expr {int(ceil($length / $::site_width - 1e-6))}]
}
proc rows {length} {
    return [expr {int(ceil($length / $::row_height - 1e-6))}]
}
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b}]
}

# outline
# From the south: south band (none since release 2.0), south slices, channel, north
# slices, north band. From the west: west slices, spine, east slices. Every size is a whole number of sites or rows. The slices'
# pins lie on their own M4 tracks, so each slice stands on a row boundary that is also a
# track of the top's M4: every 2.16 um (the least common multiple of the two pitches).
set slice_step [expr {[lcm [expr {round($row_height * 1000)}] [expr {round($slice_pin_pitch * 1000)}]] / 1000.0}]
set spine [expr {[sites $spine_width] * $site_width}]
set south [expr {ceil(($core_margin + $south_band) / $slice_step - 1e-6) * $slice_step - $core_margin}]
set gap [expr {floor(($slice_height + $channel) / $slice_step + 1e-6) * $slice_step - $slice_height}]
set north [expr {[rows $north_band] * $row_height}]
set core_width [expr {2 * $slice_width + $spine}]
set core_height [expr {$south + 2 * $slice_height + $gap + $north}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_tracks
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, bands %.2f and %.2f um, channel %.2f um" \
    $die_width $die_height $spine $north $south $gap]

set spine_west [expr {$core_margin + $slice_width}]
set spine_east [expr {$spine_west + $spine}]
set spine_centre [expr {($spine_west + $spine_east) / 2}]
set south_top [expr {$core_margin + $south}]
set channel_bottom [expr {$south_top + $slice_height}]
set channel_top [expr {$channel_bottom + $gap}]
set north_bottom [expr {$channel_top + $slice_height}]
set core_top [expr {$core_margin + $core_height}]
set core_east [expr {$core_margin + $core_width}]

# A pin of a block stops the router unless it lies on a track of its layer, so a block
# moves by less than a pitch until a chosen pin does.
proc track_pitch {layer axis} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [expr {$axis eq "y" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    return [expr {$step / double($::dbu)}]
}
proc track_shift {inst pin layer axis} {
    set box [[$inst findITerm $pin] getBBox]
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {(($origin - $centre) % $step) / double($::dbu)}]
}

# slices
set placed {}
foreach inst [$block getInsts] {
    if {![regexp $slice_name [$inst getName] -> index]} {
        continue
    }
    set place [dict get $slice_places $index]
    set x [expr {[dict get $place column] eq "west" ? $core_margin : $spine_east}]
    set y [expr {[dict get $place row] eq "south" ? $south_top : $channel_top}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $place orient] -exact
    $inst setPlacementStatus FIRM
    if {[track_shift $inst $slice_pin M4 y] != 0} {
        error "floorplan: pins of [$inst getName] off the M4 tracks"
    }
    create_blockage -region [list [expr {max($x - $slice_halo, 0)}] [expr {$y - $slice_halo}] \
        [expr {min($x + $slice_width + $slice_halo, $die_width)}] [expr {$y + $slice_height + $slice_halo}]]
    lappend placed $index
}
if {[lsort $placed] ne [lsort [dict keys $slice_places]]} {
    error "floorplan: placed slices [lsort $placed], expected [lsort [dict keys $slice_places]]"
}

# Cells stay out of the channel while the placer spreads them, so the channel is left
# to the wires and to the buffers that repair puts on them.
foreach {west east} [list $core_margin $spine_west $spine_east $core_east] {
    create_blockage -soft -region [list $west $channel_bottom $east $channel_top]
}

# fences of the reset synchronizers, on the spine's west side level with the channel
foreach {pattern size} $reset_fences {
    set x0 [expr {$spine_west + $slice_halo}]
    set y0 [expr {($channel_bottom + $channel_top - [dict get $size height]) / 2}]
    set x1 [expr {$x0 + [dict get $size width]}]
    set y1 [expr {$y0 + [dict get $size height]}]
    set name [string map {* {} . {}} $pattern]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: no instance matches the fence pattern $pattern"
    }
    puts [format "floorplan: %d instances of %s fenced in %.2f %.2f %.2f %.2f" $members $pattern $x0 $y0 $x1 $y1]
}

# descriptor SRAMs, upright in the north band, each moved onto the M4 tracks and its pins to
# the set phase between M5 tracks
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $descriptor_master} {
        continue
    }
    if {![regexp $descriptor_name [$inst getName] -> port]} {
        error "floorplan: [$inst getName] does not tell its receive port"
    }
    set place [dict get $descriptor_places $port]
    set inner [expr {$descriptor_edge_strip + $descriptor_width + $descriptor_lookup_channel}]
    switch [dict get $place at] {
        west { set x [expr {$core_margin + [sites $descriptor_edge_strip] * $site_width}] }
        west_inner { set x [expr {$core_margin + [sites $inner] * $site_width}] }
        east_inner { set x [expr {$core_margin + floor(($core_east - $inner - $descriptor_width - $core_margin) / $site_width) * $site_width}] }
        east { set x [expr {$core_margin + floor(($core_east - $descriptor_edge_strip - $descriptor_width - $core_margin) / $site_width) * $site_width}] }
    }
    set phase [expr {[dict get $place orient] eq "R0" ? $descriptor_pin_phase : 1 - $descriptor_pin_phase}]
    set y [expr {$core_margin + floor(($core_top - $descriptor_height - $core_margin) / $slice_step) * $slice_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $place orient] -exact
    set pitch [track_pitch M5 x]
    set dx [expr {fmod([track_shift $inst $descriptor_pin M5 x] + $phase * $pitch, $pitch)}]
    if {[dict get $place orient] eq "R0"} {
        set dx [expr {$dx - $pitch}]
    }
    set dy [track_shift $inst $descriptor_pin M4 y]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $dx}] [expr {$y + $dy}]] \
        -orientation [dict get $place orient] -exact
    $inst setPlacementStatus FIRM
    lappend placed $port
}
if {[lsort $placed] ne [lsort [dict keys $descriptor_places]]} {
    error "floorplan: placed descriptor SRAMs of ports [lsort $placed], expected [lsort [dict keys $descriptor_places]]"
}

# taps and end caps; rows are cut around the macros with the halo as keep-out
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}

# receive ports, each with its control pins at the end nearer the spine
dict for {port place} $receive_ports {
    set rank [dict get $place rank]
    if {[dict get $place side] eq "west"} {
        set inner [expr {$spine_west - $rank * $receive_span}]
        set control [list [expr {$inner - $receive_control_span}] $inner]
        set data [list [expr {$inner - $receive_span}] [expr {$inner - $receive_control_span}]]
    } else {
        set inner [expr {$spine_east + $rank * $receive_span}]
        set control [list $inner [expr {$inner + $receive_control_span}]]
        set data [list [expr {$inner + $receive_control_span}] [expr {$inner + $receive_span}]]
    }
    set controls [port_names [lmap pattern $receive_control { string cat rx${port}_ $pattern }]]
    set_io_pin_constraint -pin_names $controls -region top:[format %.3f-%.3f {*}$control]
    set_io_pin_constraint -pin_names [port_names rx${port}_data*] -region top:[format %.3f-%.3f {*}$data]
}
set west [expr {$spine_centre - $egress_span}]
foreach group $egress_groups {
    set_io_pin_constraint -pin_names [port_names $group] \
        -region bottom:[format %.3f $west]-[format %.3f [expr {$west + $egress_span}]]
    set west [expr {$west + $egress_span}]
}
set_io_pin_constraint -pin_names [port_names $ring_pins] -region right:[format %.3f $north_bottom]-[format %.3f $core_top]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:[format %.3f $channel_bottom]-[format %.3f $channel_top]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# feed points of the bumps on each rail
set feeds {VDD {} VSS {}}
set handle [open $bumps]
set net ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> name]} {
        set net $name
    }
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $line] {
        dict lappend feeds $net [list $layer $x $y]
    }
}
close $handle

# The M9 straps run through the bump columns: VDD first, then VSS half a pitch east.
set power_x [lsort -real -unique [lmap feed [dict get $feeds VDD] { lindex $feed 1 }]]
set ground_x [lsort -real -unique [lmap feed [dict get $feeds VSS] { lindex $feed 1 }]]
set m9_width [dict get $pdn_m9 width]
set m9_pitch [dict get $pdn_m9 pitch]
set m9_offset [expr {[lindex $power_x 0] - $m9_width / 2 - $core_margin}]
set m9_spacing [expr {[lindex $ground_x 0] - [lindex $power_x 0] - $m9_width}]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $pdn_rail_pitch -offset 0 -followpins
foreach {layer strap} [list M7 $pdn_m7 M8 $pdn_m8] {
    set width [dict get $strap width]
    set pitch [dict get $strap pitch]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset [dict get $strap offset]
}
foreach shift [list 0 [dict get $pdn_m9 second]] {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
        -offset [expr {$m9_offset + $shift}] -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch [dict get $pdn_cut_pitch V6]
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch [dict get $pdn_cut_pitch V7]
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [dict get $pdn_cut_pitch V8]
define_pdn_grid -name slices -macro -cells [$slice_master getName] -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width [dict get $pdn_m7_slices width] \
    -spacing [expr {[dict get $pdn_m7_slices pitch] / 2 - [dict get $pdn_m7_slices width]}] \
    -pitch [dict get $pdn_m7_slices pitch] -offset [dict get $pdn_m7_slices offset]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch [dict get $pdn_cut_pitch V6]
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch [dict get $pdn_cut_pitch V7]
define_pdn_grid -name descriptors -macro -cells $descriptor_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid descriptors -layers {M4 M7} -cut_pitch [dict get $pdn_cut_pitch V6]
pdngen

# every bump lies on an M9 strap of its own net
set missed {}
dict for {net points} $feeds {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
    foreach point $points {
        lassign $point layer x y
        set on 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on 1
            }
        }
        if {!$on} {
            lappend missed "$net $x $y"
        }
    }
}
if {[llength $missed]} {
    error "floorplan: [llength $missed] feed points off their M9 straps, such as [lindex $missed 0]"
}
puts "floorplan: [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS feed points on their M9 straps"

# The slice's abstract gives its supply stripes as abutting pieces. A via from an M7 strap
# onto a joint would be cut in two, so no strap of a rail may cover a joint of that rail's
# pins, with 0.1 um of room for the via's enclosure.
set joints 0
set covered {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set ends {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M6"} {
                    continue
                }
                set rect [$geometry getBox]
                $transform apply $rect
                dict lappend ends [$rect yMin] [$rect xMin] [$rect xMax]
            }
        }
        set places {}
        dict for {y xs} $ends {
            foreach x [lsort -integer $xs] {
                if {[llength [lsearch -all -exact -integer $xs $x]] == 2} {
                    lappend places [list $x $y]
                }
            }
        }
        set places [lsort -unique $places]
        incr joints [llength $places]
        set outline [$inst getBBox]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"
                        || [$box xMax] < [$outline xMin] || [$box xMin] > [$outline xMax]
                        || [$box yMax] < [$outline yMin] || [$box yMin] > [$outline yMax]} {
                    continue
                }
                foreach place $places {
                    lassign $place x y
                    if {$x > [$box xMin] - 100 * $dbu / 1000 && $x < [$box xMax] + 100 * $dbu / 1000
                            && $y >= [$box yMin] && $y <= [$box yMax]} {
                        lappend covered "[$inst getName] [$net getName] [um $x] [um $y]"
                    }
                }
            }
        }
    }
}
if {[llength $covered]} {
    error "floorplan: [llength $covered] joints of the slices' supply pins under an M7 strap of their rail, such as [lindex $covered 0]"
}
puts "floorplan: $joints joints of the slices' supply pins, none under an M7 strap of their rail"

# Row ends at the macros. In the open core each rail is fed every 10.8 um, where an M7 strap
# of its net has a via stack down to it, so no cell is farther than 5.4 um from a feed. Where
# a macro's halo cuts a row, the strap nearest the cut may overhang the row's end and get no
# via, and the end hangs on one feed up to a whole pitch away, where a cluster of input
# buffers drops several times the interior's voltage. Cells are kept within half a pitch of
# the last feed of both rails. The end caps stay where they are.
set reach [expr {round([dict get $pdn_m7 pitch] / 2 * $dbu)}]
set rail_feeds {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getTopLayer] getName] ne "M7"} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend rail_feeds $net_name,$y [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set core_box [$block getCoreArea]
set end_cap [[[ord::get_db] findMaster $tap_cell] getWidth]
set kept 0
set kept_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set low $x0
    set high $x1
    foreach y [list [$box yMin] [$box yMax]] {
        set xs {}
        foreach net_name {VDD VSS} {
            if {![dict exists $rail_feeds $net_name,$y]} {
                continue
            }
            foreach x [dict get $rail_feeds $net_name,$y] {
                if {$x >= $x0 && $x <= $x1} {
                    lappend xs $x
                }
            }
        }
        if {![llength $xs]} {
            error "floorplan: row [$row getName] has no feed on its rail at [um $y]"
        }
        set xs [lsort -integer $xs]
        set low [expr {max($low, [lindex $xs 0] - $reach)}]
        set high [expr {min($high, [lindex $xs end] + $reach)}]
    }
    set stretches {}
    if {$x0 != [$core_box xMin] && $low > $x0 + $end_cap} {
        lappend stretches [list [expr {$x0 + $end_cap}] $low]
    }
    if {$x1 != [$core_box xMax] && $high < $x1 - $end_cap} {
        lappend stretches [list $high [expr {$x1 - $end_cap}]]
    }
    foreach stretch $stretches {
        lassign $stretch from to
        create_blockage -region [list [um $from] [um [$box yMin]] [um $to] [um [$box yMax]]]
        incr kept
        set kept_area [expr {$kept_area + [um [expr {$to - $from}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
}
puts [format "floorplan: %d row ends at the macros kept clear beyond half a strap pitch from their last feed, %.1f um2" \
    $kept $kept_area]

# The receive pins' buffers crowd the rows along the north edge, where each rail carries the
# cells of two full rows between its feeds. Every other row of that band is soft-blocked, so
# the placer fills it to about half and the buffers spread over twice the height. The blockage
# is soft because the rows hold taps and end caps.
set pin_band [expr {round(5.4 * $dbu)}]
set band_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$core_box yMax] - $pin_band} {
        continue
    }
    if {(([$core_box yMax] - [$box yMax]) / ([$box yMax] - [$box yMin])) % 2 == 0} {
        create_blockage -soft -region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        incr band_rows
    }
}
puts "floorplan: $band_rows row pieces of the north pin band soft-blocked"

# scan flops in place of the plain ones
source flow/scan_swap.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
