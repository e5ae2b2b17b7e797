include = "signoff/epc_slice.limits.toml"
design = "designs/epc_slice_1_2.json"

[files]
synth = "build/epc_slice/eco/age_tick/synth/synth.v"
def = "build/epc_slice/eco/age_tick/final.def"
gds = "build/epc_slice/eco/age_tick/final.gds"

# Release 1.2 is the ECO age_tick on the released layout: every cell, fill included, keeps
# its master and place, the pins and outline stay, and nothing is drawn on the layers above
# M6, which the top owns. M1 is not held, because the check counts a via on both
# its metals and every new connection to a cell pin lands a V1 via on the pin's M1.
[frozen]
start = "build/epc_slice/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only functional ECO on the released layout, routed on the level's signal layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/epc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_slice.shift.sdc"]

# the slice's own budgets: the spine registers of the top sit just beyond the pin edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz, 30% of the period on each side of the pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["in_meta[3]"]
reason = "bit 3 of the granule count; the readout counts pairs from granules - 1, whose low three bits do not depend on bit 3 for counts of 1 to 8"
