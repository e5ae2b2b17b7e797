# Procedures that the functional patches share: spares picked by the spare check's rules,
# new nets for their outputs, and the released netlist's nets looked up by their drivers.

proc eco_inst {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc eco_pin_net {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin is on no net"
    }
    return [[$iterm getNet] getName]
}

# The released net on a pin, checked against the cell and pin that drive it, so that a
# patch written for one netlist stops on another.
proc eco_released_net {name pin master output} {
    global block
    set net_name [eco_pin_net $name $pin]
    set drivers {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName].[[$iterm getMTerm] getName]
        }
    }
    if {$drivers ne [list $master.$output]} {
        error "eco: $net_name on $name/$pin is driven by {$drivers}, the patch expects $master.$output"
    }
    return $net_name
}

proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco: the net $name is there already"
    }
    odb::dbNet_create $block $name
    return $name
}

# centre of the loads' cells in um
proc eco_centre {names} {
    global block
    set unit [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach name $names {
        set box [[eco_inst $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    }
    return [format "%.3f,%.3f" [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Spares of the map, picked nearest to the loads by scripts/eco_pick.py, which keeps the
# spare check passing with the picks and the spares taken before counted as logic.
# Returns the instances in the order of the needs.
proc eco_pick {loads needs {taken {}}} {
    set command [concat python3 scripts/eco_pick.py [string map {' {}} $::env(ECO_PICK)] --at [eco_centre $loads]]
    foreach need $needs {
        lappend command --need $need
    }
    foreach instance $taken {
        lappend command --taken $instance
    }
    set picked {}
    foreach line [split [string trim [exec {*}$command 2>@stderr]] "\n"] {
        lassign $line instance master group distance
        puts "eco: picked $instance ($master, group $group, $distance um from the loads' centre)"
        lappend picked $instance
    }
    return $picked
}

# the spare's output onto a new net, which then drives the named pins
proc eco_drive {instance output net_name} {
    eco_net $net_name
    eco_connect $instance $output $net_name
    return $net_name
}

# The register of the RTL that a spare flop becomes, for the equivalence check, which pairs
# registers by name.
proc eco_register {instance register} {
    global out
    set handle [open $out/registers.tsv a]
    puts $handle "$instance\t$register"
    close $handle
}
