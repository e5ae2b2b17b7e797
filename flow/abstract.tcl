set corners [list $::env(FLOW_CORNER)]
set start $::env(FLOW_ABSTRACT_FROM)

# The views are written from a copy of the level's SDC without set_driving_cell. A
# timing model counts the clock port's driving cell into every arc, which would make
# the block's clock-to-output and hold look better at the top than they are.
file mkdir $::env(FLOW_OUT)/abstract
set sdc $::env(FLOW_OUT)/abstract/[file rootname [file tail $::env(FLOW_SDC)]].$corners.sdc
set source [open $::env(FLOW_SDC)]
set copy [open $sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::env(FLOW_SDC) $sdc
if {$start ni {floorplan place}} {
    set ::clock_tree_built 1
}
source flow/load.tcl

# parasitics of the stage the views come from
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
} else {
    estimate_parasitics -placement
}

# Supply pins in the abstract, by level. The top's drop analysis takes a hardened block's
# current in at the centre of each of its supply pin shapes. Written as 28 whole M6 stripes a rail,
# each slice's 190 mW entered on one line down its middle, and the drop there (3.7% and
# 4.3%) was the local drop along 1.35 um of M6 to the nearest strap above, not the top
# grid's. The abstract therefore gives each stripe as abutting pieces of one strap pitch
# (2.7 um) of the top's M7 over the slices, so the current enters along the stripe as the
# slice's cells draw it. The metal is the same. Pieces meet only between two straps of
# their rail: the top's straps over a slice stand at 2.35 (VDD) and 1.0 um (VSS) plus
# multiples of 2.7 um from the slice's left edge, in both orientations, which puts the
# joints at 1.107 and 2.457 um plus multiples of 2.7 um in the slice's own frame (the
# joints' phase is the mean of the strap centres in both frames plus half a pitch). The
# top's floorplan stops if a strap of a rail lands on a joint of that rail's pins.
set supply_pieces [dict create epc_slice {pitch 2.7 VDD 1.107 VSS 2.457 shortest 0.5}]

# Supply pin shapes of the abstract as abutting pieces along each stripe: a joint at
# phase + k * pitch (um, in the block's frame) for each rail named, none closer than
# 'shortest' to a stripe's end. Only the shapes' count changes, not their union.
proc split_supply_pins {from to pieces} {
    set pitch [dict get $pieces pitch]
    set shortest [dict get $pieces shortest]
    set source [open $from]
    set lines [split [read $source] "\n"]
    close $source
    set result {}
    set rail ""
    set split 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set rail [expr {[dict exists $pieces $name] ? $name : ""}]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $rail} {
            set rail ""
        }
        if {$rail ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line \
                -> indent x0 y0 x1 y1] && $x1 - $x0 > $y1 - $y0} {
            set phase [dict get $pieces $rail]
            set start $x0
            set k [expr {int(ceil(($x0 + $shortest - $phase) / $pitch))}]
            while {[set joint [expr {$phase + $k * $pitch}]] <= $x1 - $shortest} {
                lappend result [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y0 $joint $y1]
                set start [format %.3f $joint]
                incr k
                incr split
            }
            lappend result [format "%sRECT  %.3f %s %s %s ;" $indent $start $y0 $x1 $y1]
            continue
        }
        lappend result $line
    }
    if {$split == 0} {
        error "abstract: no supply stripe of [join [dict keys [dict remove $pieces pitch shortest]] {, }] was split"
    }
    set sink [open $to w]
    puts -nonewline $sink [join $result "\n"]
    close $sink
    puts "abstract: $split joints in the supply stripes"
}

# timing view of this corner
write_timing_model -library_name ${level}_$corners $out/${level}_$corners.lib

# The LEF abstract is the same at every corner, so the slow session alone writes it. Every
# layer that the block uses is closed over the whole die, so the top meets it only at
# its pins and supply pins.
if {$corners eq $corner_setup} {
    write_abstract_lef -bloat_occupied_layers $out/$level.abstract.lef
    if {[dict exists $supply_pieces $level]} {
        split_supply_pins $out/$level.abstract.lef $out/$level.lef [dict get $supply_pieces $level]
    } else {
        file rename -force $out/$level.abstract.lef $out/$level.lef
    }
}
