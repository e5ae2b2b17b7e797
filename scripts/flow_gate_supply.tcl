source build/kit/kit.tcl
set level $::env(FLOW_LEVEL)
set gate $::env(GATE_DIR)
source flow/$level.tcl
foreach lef [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

# Every supply pin must be on a supply net, and each supply net's shapes must be in one
# piece with every instance on it.
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
set bad {}
if {[llength $supplies] == 0} {
    lappend bad "no supply net"
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName] on no [string tolower $kind] net"
        }
    }
}
foreach net $supplies {
    set name [$net getName]
    if {[catch {check_power_grid -net $name -error_file $gate/grid_$name.rpt} message]} {
        lappend bad "$name: $message"
    }
}
set handle [open $gate/supply.tsv w]
puts $handle [join [concat [list supply [llength $bad]] [lrange $bad 0 9]] "\t"]
close $handle
