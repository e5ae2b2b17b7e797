# Chains by location: the scan flops are ordered along bands of the die, west to east and
# back, from north to south, and the order is cut into chains of equal length. Each scan
# flop has only QN, so every stage inverts; the shift test allows for that.

set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set keyed {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    set band [expr {int(($die_top - $y) / $scan_band)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
set length [expr {int(ceil([llength $order] / double($scan_chains)))}]
if {$length > $scan_max_length} {
    error "scan stitch: [llength $order] flops make chains of $length, over $scan_max_length"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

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
