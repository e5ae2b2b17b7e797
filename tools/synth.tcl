# gatesyn script; make passes the level's settings in the environment (tools/tools.mk)
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set sdc $env(SYNTH_SDC)
set files [split [string trim [read [set handle [open $env(SYNTH_FILES)]]]] "\n"]
close $handle

source build/kit/kit.tcl
set_thread_count $env(SYNTH_THREADS)

# slow corner of the rvt and lvt view; macros last, since the first library sets the units
read_liberty $kit_libs(ss)
read_liberty $kit_macro_libs
foreach lib $env(SYNTH_EXTRA_LIBS) {
    read_liberty $lib
}
read_lef $kit_tech_lef
read_lef $kit_cell_lefs
read_lef $kit_macro_lefs
set_dont_use $kit_synth_dont_use

# registers stay as written, so the rtl check pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$env(SYNTH_HIER)} {
    set_keep_hierarchy -all
}

set options [list -top $top]
foreach module $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the depth of the
# tree must not be charged to the ports. A latency of zero tells gatesyn exactly that.
set_clock_latency 0 [all_clocks]

if {$env(SYNTH_HIER)} {
    synthesize
    report_results > $out/synth_hier_results.txt
    report_cell_usage > $out/synth_hier_cells.txt
    write_netlist $out/synth_hier.v
} else {
    synthesize -stages $out/synth_stages
    report_results > $out/synth_results.txt
    report_estimate > $out/synth_estimate.txt
    report_cell_usage > $out/synth_cells.txt
    report_checks -path_count 20 > $out/synth_paths.txt
    write_netlist $out/synth.v
}
