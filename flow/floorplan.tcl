set corners {setup}
set start netlist
source flow/load.tcl

# cell and macro area of the netlist
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix] && [dict exists $scan_twins $base]} {
        set twin [$db findMaster [dict get $scan_twins $base]$suffix]
        set growth [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $growth}]
        incr flops
    }
}

# outline
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set macro_master [$db findMaster $staging_master]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set final_area [expr {$cell_area * (1 + $growth_allowance) + $scan_growth + $macro_area}]
set stack_rows [expr {int(ceil(($staging_rows * $macro_height + [dict get $staging_split channel]) / $row_height))}]
if {$stack_rows > $core_rows} {
    error "floorplan: the staging columns take $stack_rows rows, the core has $core_rows"
}
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" $cell_area $scan_growth $flops $macro_area]
puts [format "floorplan: core %d sites by %d rows, %.2f x %.2f um, die %.2f x %.2f um" \
    $sites $core_rows $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%% of the netlist with scan, %.1f%% with the growth allowance" \
    [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}] \
    [expr {100 * $final_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_tracks

# staging macros
# Columns from the west edge: bank 0 and bank 1 of macros 0 to 3 with lanes 0 to 7
# between them, then the same for macros 4 to 7, then the control channel by the pins.
# The free width goes to the three channels by their share of the cells.
set columns [llength $staging_columns]
set macro_sites [expr {int(ceil($macro_width / $site_width))}]
set halo_sites [expr {int(ceil($macro_halo / $site_width))}]
set free_sites [expr {$sites - $columns * $macro_sites - ($columns + 1) * $halo_sites}]
set lane_sites [expr {int($free_sites * $lane_share / 2)}]
set x $core_margin
set column_x {}
foreach column $staging_columns {
    lappend column_x $x
    set step $macro_sites
    if {[dict get $column orient] eq "MY"} {
        incr step [expr {2 * $halo_sites + $lane_sites}]
    }
    set x [expr {$x + $step * $site_width}]
}

# A macro pin under a track of the layer above draws the router into a via on the pin,
# which the pins beside it cannot take, and a track along the pin's outer edge crowds
# the wires that enter it. Each column moves east until its pins sit at the set phase
# between two tracks, counted from the outside of the macro, so mirrored columns get the
# mirrored phase. A column back to back with the one before keeps the gap that the
# obstructions of the two need.
dict with macro_pin_tracks {}
set shifted {}
set previous_end 0
foreach x $column_x column $staging_columns {
    if {[dict get $column orient] eq "MY"} {
        set centre [expr {$macro_width - $pin_centre}]
        set place [expr {1 - $phase}]
    } else {
        set centre $pin_centre
        set place $phase
    }
    set x [expr {max($x, $previous_end + $macro_gap)}]
    set off [expr {fmod($x + $centre - $offset, $pitch)}]
    set x [expr {$x + fmod($place * $pitch - $off + $pitch, $pitch)}]
    lappend shifted [expr {round($x * 1000) / 1000.0}]
    set previous_end [expr {$x + $macro_width}]
}
set column_x $shifted

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $staging_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp $staging_name $name -> bank macro]} {
        error "floorplan: $name does not tell its bank and macro"
    }
    set index 0
    foreach column $staging_columns {
        set first [dict get $column first]
        if {[dict get $column bank] == $bank && $macro >= $first && $macro < $first + $staging_rows} {
            set row [expr {$macro - $first}]
            set y [expr {$core_margin + ($staging_rows - 1 - $row) * $macro_height}]
            if {$row < [dict get $staging_split after]} {
                set y [expr {$y + [dict get $staging_split channel]}]
            }
            place_macro -macro_name $name -location [list [lindex $column_x $index] $y] \
                -orientation [dict get $column orient] -exact
            incr placed
        }
        incr index
    }
}
if {$placed != $columns * $staging_rows} {
    error "floorplan: placed $placed staging macros, expected [expr {$columns * $staging_rows}]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# taps and end caps; rows are cut around the macros with the halo as keep-out
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Once the slice has a released interface, every signal pin takes its rectangle from it,
# because place_pins moves a group along its stretch with the netlist (35 control pins by
# 1.25 um in the first slice of release 2.0), and the top stands on the released pins.
if {[info exists pin_interface]} {
    set handle [open $pin_interface]
    set fixed 0
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^pin (\S+) rect (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]
                || [$block findBTerm $name] eq "NULL" || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
            continue
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr fixed
    }
    close $handle
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$fixed != $signal_pins} {
        error "floorplan: $pin_interface places $fixed of the $signal_pins signal pins"
    }
    puts "floorplan: $fixed signal pins placed from $pin_interface"
} else {
    # Groups run from north to south in the order of the settings, each in a stretch of the
    # edge in proportion to its pin count. place_pins lays a group out from south to north,
    # so each list is reversed.
    set groups {}
    set total 0
    foreach group $pin_groups {
        set names {}
        foreach pattern $group {
            set ports [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
            if {[regexp {^(\w+)\*$} $pattern -> bus] && [dict exists $pin_lanes $bus]} {
                set width [dict get $pin_lanes $bus]
                set keyed {}
                foreach port $ports {
                    regexp {\[(\d+)\]} $port -> bit
                    set lane [expr {($bit / $width) % $lanes}]
                    set row [expr {($lane % ($lanes / 2)) / 2 % $staging_rows}]
                    lappend keyed [list $row $lane $bit $port]
                }
                set ports [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }]
            }
            lappend names {*}$ports
        }
        lappend groups $names
        incr total [llength $names]
    }
    set top [expr {$core_margin + $core_height}]
    foreach names $groups {
        set length [expr {$core_height * [llength $names] / $total}]
        set bottom [expr {$top - $length}]
        set_io_pin_constraint -pin_names [lreverse $names] -region $pin_edge:[format %.3f $bottom]-[format %.3f $top] -group -order
        set top $bottom
    }
    place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $pdn_rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $pdn_m5 M6 $pdn_m6] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name staging -macro -cells $staging_master -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid staging -layers {M4 M5}
pdngen

# scan flops in place of the plain ones
source flow/scan_swap.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
