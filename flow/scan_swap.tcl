# Every flop with a scan twin becomes that twin, on the same nets, under the same name.
# SE joins scan_en at once; SI stays open until the chains are stitched after placement.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix] || ![dict exists $scan_twins $base]} {
        continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $scan_keep {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        incr kept
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept kept as they are"
