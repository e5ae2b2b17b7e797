# laypnr's own settings, sourced by flow/load.tcl after the design and constraints

# estimates follow the kit's extraction rules, so the tree and the repairs see the wires
# that extraction will give
set_extraction_rules_file $kit_rcx_rules

# the tree's bounds on skew and clock-pin slew, where the level's settings give them
if {[info exists cts_max_skew]} {
    lappend cts_tool_options -max_skew $cts_max_skew
}
if {[info exists cts_max_slew]} {
    lappend cts_tool_options -max_slew $cts_max_slew
}

# repeaters against crosstalk on nets over and into hardened blocks, off where the
# level's settings turn them off
if {[info exists crosstalk_repair] && !$crosstalk_repair} {
    set_signoff_parts -noise_cures 0
}
