# laypnr's own settings, sourced by flow/load.tcl after the design and constraints

# estimates follow the kit's extraction rules, so the tree and the repairs see the wires
# that extraction will give
set_extraction_rules_file $kit_rcx_rules

# the tree's bounds on skew and clock-pin slew
set cts_tool_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
