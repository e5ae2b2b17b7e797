# Chains by location: the scan flops are ordered along bands of the die, west to east and
# back, from north to south, and each clock's order is cut into its chains of equal
# length. Flops behind one clock gate follow each other, because a chain step between
# two gated branches of the tree meets hold only with delay cells. Each scan flop has
# only QN, so every stage inverts; the shift test allows for that.

# the clock port behind a net, through clock gates and buffers
proc clock_port {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
}

set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set groups {}
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    set band [expr {int(($die_top - $y) / $scan_band)}]
    set along [expr {$band % 2 ? -$x : $x}]
    set clock [[$inst findITerm CLK] getNet]
    dict lappend groups [$clock getName] [list $band $along $inst]
    if {![dict exists $domains [$clock getName]]} {
        dict set domains [$clock getName] [clock_port $clock]
    }
}
set keyed {}
dict for {clock members} $groups {
    set members [lsort -integer -index 0 [lsort -real -index 1 $members]]
    set middle [lindex $members [expr {[llength $members] / 2}]]
    lappend keyed [list [lindex $middle 0] [lindex $middle 1] [dict get $domains $clock] [lmap member $members { lindex $member 2 }]]
}
set order {}
set by_domain {}
foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    dict lappend by_domain [lindex $group 2] {*}[lindex $group 3]
    lappend order {*}[lindex $group 3]
}

set chains {}
set stitched 0
foreach {clock first count} $scan_groups {
    set members [expr {[dict exists $by_domain $clock] ? [dict get $by_domain $clock] : {}}]
    set length [expr {int(ceil([llength $members] / double($count)))}]
    if {$length > $scan_max_length} {
        error "scan stitch: [llength $members] flops make chains of $length, over $scan_max_length"
    }
    for {set index 0} {$index < $count} {incr index} {
        dict set chains [expr {$first + $index}] [lrange $members [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    }
    incr stitched [llength $members]
}
if {$stitched != [llength $order]} {
    error "scan stitch: [expr {[llength $order] - $stitched}] scan flops are on no listed clock"
}

dict for {chain flops} $chains {

    # a chain must not end on the first stage of a synchronizer
    set last [[lindex $flops end] getName]
    foreach pattern $scan_first_stages {
        if {[string match $pattern $last]} {
            set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
        }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    # the output port leaves the constant that the netlist gave it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "scan stitch: chain $chain has [llength $flops] flops"
}
