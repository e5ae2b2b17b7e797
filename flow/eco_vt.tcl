# ECO on the routed layout: the buffers and inverters that distribute the listed input
# ports are swapped from RVT to LVT. Both flavours share one footprint and pin layout,
# so the wires stay as routed.
set db [ord::get_db]
set swapped 0
foreach port $eco_lvt_ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)\w*_ASAP7_75t_[RL]$} $name]} continue
            if {[regsub {_R$} $name _L faster]} {
                $inst swapMaster [$db findMaster $faster]
                incr swapped
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
puts "eco: $swapped cells on the distribution of $eco_lvt_ports swapped to LVT"
