# clock arrival at the registers of a finished level, at one corner
set ::clock_tree_built 1
set corners [list $::env(FLOW_CORNER)]
set start final
source flow/load.tcl
read_spef $::env(ARRIVAL_SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The port budgets count from the register nearest the mean arrival, launched at its late
# arrival and captured at its early one, so that register's arrivals are kept too.
set lines {}
foreach clock {clk_core clk_ring} {
    if {[llength [get_clocks -quiet $clock]] == 0} continue
    set mean [mean_clock_arrival $clock]
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    set low {}
    set high {}
    set nearest {}
    foreach pin $pins {
        if {[get_property [$pin instance] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set middle [expr {($early + $late) / 2}]
        if {$low eq "" || $middle < $low} { set low $middle }
        if {$high eq "" || $middle > $high} { set high $middle }
        set gap [expr {abs($middle - $mean)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $early $late [get_full_name $pin]]
        }
    }
    lassign $nearest gap early late name
    lappend lines [format "%s %s %.1f %.1f %.1f %d %.1f %.1f %s" $::env(FLOW_CORNER) $clock $mean $low $high \
        [llength $pins] $early $late $name]
}
set handle [open $::env(ARRIVAL_FILE) w]
puts $handle "# corner clock mean_ps earliest_ps latest_ps registers reference_early_ps reference_late_ps reference"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
