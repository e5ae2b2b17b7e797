# Flat timing of a level with the netlists and parasitics of the levels inside it, at the
# slow and fast corners, in one mode. Writes a summary line for each corner and the worst
# paths beside it.
source build/kit/kit.tcl
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set summary $::env(FLAT_SUMMARY)
set corners {ss ff}

# libraries; the hardened levels come as netlists, never as their timing views
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# netlists, the top last
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# Behind the clock tree the clocks are propagated, and the port budgets of the SDC count
# from the mean arrival at the registers, which the SDC's helper finds only then. A level
# that is only placed has no tree, so then every clock stays ideal.
set ::clock_tree_built 1
foreach {level stage} $::env(FLAT_STAGES) {
    if {$stage eq "place"} {
        set ::clock_tree_built 0
    }
}
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# parasitics of the top and of each instance of a hardened level
read_spef $::env(FLAT_SPEF)
foreach {module spef} $::env(FLAT_SUB_SPEF) {
    set instances [get_cells -filter "ref_name == $module" *]
    if {[llength $instances] == 0} {
        error "flat timing: no instance of $module"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
    }
}

# figures and worst paths by corner
set handle [open $summary w]
foreach {level stage} $::env(FLAT_STAGES) {
    puts $handle "stage $level $stage"
}
puts $handle "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
foreach corner $corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns [worst_slack -min -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    puts $handle [format "%s %s %.1f %.1f %.1f %.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    set report [file rootname $summary]_$corner.txt
    report_checks -path_delay max -corner $corner -group_path_count 20 -sort_by_slack -format end -digits 1 > $report
    report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
    report_checks -path_delay max -corner $corner -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
}
close $handle
report_check_types -max_slew -max_capacitance -violators > [file rootname $summary]_electrical.txt
