# Trial ECO, no change of function: one input of the first unused spare NAND2 of the map
# moves from its group's tie-low net to the group's tie-high net. The spare's output
# stays high, and it drives nothing.
set nand {}
foreach spare $spares {
    if {[string match NAND2* [dict get $spare cell]] && [dict get $spare used] eq "-"} {
        set nand $spare
        break
    }
}
if {$nand eq ""} {
    error "trial: the spare map has no unused NAND2"
}

# the group's tie nets, driven by its tie cells
set group [dict get $nand group]
foreach spare $spares {
    if {[dict get $spare group] ne $group} {
        continue
    }
    foreach {kind pattern} {low TIELO* high TIEHI*} {
        if {[string match $pattern [dict get $spare cell]]} {
            foreach iterm [[$block findInst [dict get $spare instance]] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set tie($kind) [[$iterm getNet] getName]
                }
            }
        }
    }
}
if {![info exists tie(low)] || ![info exists tie(high)]} {
    error "trial: group $group has no driven tie-low or tie-high net"
}

set moved 0
dict for {pin net} [dict get $nand inputs] {
    if {$net eq $tie(low)} {
        eco_connect [dict get $nand instance] $pin $tie(high)
        set moved 1
        break
    }
}
if {!$moved} {
    error "trial: no input of [dict get $nand instance] is on $tie(low)"
}
