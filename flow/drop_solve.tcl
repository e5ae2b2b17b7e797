set corners {setup}
set start [expr {[info exists ::env(DROP_STAGE)] ? $::env(DROP_STAGE) : "place"}]
source flow/load.tcl

# The kit's wire values stop at M7, and the solver refuses a layer without resistance.
# M8 and M9 take the extraction rules' values at their 0.04 um width (kohm/um), which
# come to 0.34 and 0.36 ohm a square.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# supplies and loads
set supply 0.63
set slice_power 0.190
set descriptor_power 0.006
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set slices 0
set descriptors 0
foreach inst [$block getInsts] {
    if {[regexp $slice_name [$inst getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
        incr slices
    } elseif {[[$inst getMaster] getName] eq $descriptor_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $descriptor_power
        incr descriptors
    }
}

# The top's own cells keep OpenSTA's power at the default activity. Its macro group holds
# the slices and SRAMs, whose powers are set above.
tee -quiet -variable power_report { report_power }
foreach line [split $power_report "\n"] {
    if {[regexp {^\s*(Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
        set group_power($group) $watts
    }
}
set cell_power [expr {$group_power(Total) - $group_power(Macro)}]
puts [format "drop solve: %d slices at %.0f mW, %d descriptor SRAMs at %.0f mW, the top's cells %.1f mW" \
    $slices [expr {$slice_power * 1e3}] $descriptors [expr {$descriptor_power * 1e3}] [expr {$cell_power * 1e3}]]

# bump columns of each rail, as the floorplan ran the M9 straps through them
set columns {VDD {} VSS {}}
set handle [open $bumps]
set net ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> name]} {
        set net $name
    }
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $line] {
        dict lappend columns $net $x
    }
}
close $handle
dict for {net xs} $columns {
    dict set columns $net [lsort -real -unique $xs]
}

# Candidate arrays. Rows are 40 um apart, VSS 20 um north of VDD, and each bump feeds its
# strap at five points 3 um apart. The offset is the lowest VDD bump's height above the
# die's south edge, stepped by 1 um from the centred array across the range that keeps
# every feed point inside the core.
set bump_pitch 40.0
set ground_shift 20.0
set feed_steps {-6.0 -3.0 0.0 3.0 6.0}
set feed_size [dict get $pdn_m9 width]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set reach [expr {[lindex $feed_steps end] - [lindex $feed_steps 0]}]
if {[info exists ::env(DROP_ROWS)]} {
    set rows $::env(DROP_ROWS)
} else {
    set rows [expr {int(floor(($core_north - $core_south - $ground_shift - $reach) / $bump_pitch)) + 1}]
}
set span [expr {($rows - 1) * $bump_pitch + $ground_shift}]
set lowest [expr {$core_south - [lindex $feed_steps 0]}]
set highest [expr {$core_north - $span - [lindex $feed_steps end]}]
set centred [expr {round(($die_height - $span) / 2 * 1000) / 1000.0}]
set offsets {}
for {set step [expr {-int(floor($centred - $lowest + 1e-6))}]} {$centred + $step <= $highest + 1e-6} {incr step} {
    lappend offsets [format %.3f [expr {$centred + $step}]]
}
if {![llength $offsets]} {
    error "drop solve: $rows rows of bumps leave the core at every offset"
}
puts [format "drop solve: %d rows a rail, offsets %.2f to %.2f um (centred %.2f)" \
    $rows [lindex $offsets 0] [lindex $offsets end] $centred]

# The worst drop of one rail, read from the voltages of the instance pins, over the whole
# core and in each end strip, the core beyond the rail's outermost rows of bumps.
proc solve {net sources voltage south_row north_row} {
    set pins [file rootname $sources].csv
    tee -quiet -variable text [list analyze_power_grid -net $net -vsrc $sources -voltage_file $pins]
    set worst {all {0 {}} south {0 {}} north {0 {}}}
    set handle [open $pins]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {abs($voltage - $volts)}]
        foreach part [list all [expr {$y < $south_row ? "south" : ($y > $north_row ? "north" : "")}]] {
            if {$part ne "" && $drop > [lindex [dict get $worst $part] 0]} {
                dict set worst $part [list $drop [list $name $x $y]]
            }
        }
    }
    close $handle
    file delete $pins
    return $worst
}

proc millivolts {result net part} {
    return [expr {[lindex [dict get $result $net $part] 0] * 1e3}]
}

# solve every offset
set work $out/drop_solve
file mkdir $work $out/reports
set results {}
foreach offset $offsets {
    foreach net {VDD VSS} voltage [list $supply 0] shift [list 0 $ground_shift] {
        set sources $work/[string tolower $net]_[format %.2f $offset].vsrc
        set handle [open $sources w]
        foreach x [dict get $columns $net] {
            for {set index 0} {$index < $rows} {incr index} {
                set y [expr {$offset + $shift + $index * $bump_pitch}]
                foreach feed $feed_steps {
                    puts $handle [format "%.3f, %.3f, %.3f, %.2f" $x [expr {$y + $feed}] $feed_size $voltage]
                }
            }
        }
        close $handle
        set south_row [expr {$offset + $shift}]
        set north_row [expr {$south_row + ($rows - 1) * $bump_pitch}]
        dict set results $offset $net [solve $net $sources $voltage $south_row $north_row]
    }
    set result [dict get $results $offset]
    puts [format "drop solve: offset %.2f um, VDD %.2f mV, VSS %.2f mV" $offset \
        [millivolts $result VDD all] [millivolts $result VSS all]]
}
set best_offset ""
dict for {offset result} $results {
    set worst [expr {max([millivolts $result VDD all], [millivolts $result VSS all])}]
    if {$best_offset eq "" || $worst < $best_worst} {
        set best_offset $offset
        set best_worst $worst
    }
}

# report
set report [open $out/reports/drop_solve.txt w]
puts $report "Static drop of $level for each height of the bump array, on the $start database of $out."
puts $report [format "The slices draw %.0f mW each, the descriptor SRAMs %.0f mW each and the top's own cells %.1f mW" \
    [expr {$slice_power * 1e3}] [expr {$descriptor_power * 1e3}] [expr {$cell_power * 1e3}]]
puts $report "(OpenSTA at the default activity). M8 and M9 take 0.34 and 0.36 ohm a square from the kit's"
puts $report [format "extraction rules. Each rail has %d rows of bumps, each bump five feed points %.2f um square." $rows $feed_size]
puts $report "The offset is the lowest VDD bump's height above the die's south edge. The drop is the worst"
puts $report [format "at an instance pin, in mV and in percent of %.2f V, over the core and in the end strips" $supply]
puts $report "beyond each rail's southmost and northmost rows (south and north, in mV)."
puts $report "The solve only ranks the offsets, and its absolute figures differ from sign-off's, which uses resistances of its own."
puts $report ""
puts $report [format "%9s %8s %8s %8s %8s %9s %9s %9s %9s %9s" \
    offset_um VDD_mV VDD_pct VSS_mV VSS_pct worst_mV VDD_south VDD_north VSS_south VSS_north]
dict for {offset result} $results {
    set vdd [millivolts $result VDD all]
    set vss [millivolts $result VSS all]
    puts $report [format "%9.2f %8.2f %8.2f %8.2f %8.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $offset $vdd [expr {$vdd / $supply / 10}] \
        $vss [expr {$vss / $supply / 10}] [expr {max($vdd, $vss)}] [millivolts $result VDD south] [millivolts $result VDD north] \
        [millivolts $result VSS south] [millivolts $result VSS north]]
}
puts $report ""
puts $report [format "The lowest worst drop of both rails is at %.2f um (%.2f mV), against %.2f um for the centred array." \
    $best_offset $best_worst $centred]

# Where the trend is flat, the worst drop still moves by up to 0.1 mV from one offset to
# the next, as the feed points meet other nodes of the grid, so offsets that close count
# as equal.
set equal {}
dict for {offset result} $results {
    if {max([millivolts $result VDD all], [millivolts $result VSS all]) <= $best_worst + 0.1} {
        lappend equal [format %.2f $offset]
    }
}
puts $report "Offsets within 0.1 mV of it: [join $equal {, }]."
puts $report ""
puts $report [format "Worst pins at %.2f um:" $best_offset]
puts $report [format "%-4s %-6s %8s %8s %16s  %s" net part drop_mV drop_pct x_um,y_um instance]
foreach net {VDD VSS} {
    foreach part {all south north} {
        lassign [dict get $results $best_offset $net $part] drop place
        lassign $place name x y
        puts $report [format "%-4s %-6s %8.2f %8.2f %16s  %s" $net $part [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] \
            [format "%.2f,%.2f" $x $y] $name]
    }
}
close $report
puts "drop solve: $out/reports/drop_solve.txt, lowest worst drop at [format %.2f $best_offset] um"
