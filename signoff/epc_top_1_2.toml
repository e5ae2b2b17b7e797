include = ["signoff/epc_top.limits.toml", "flow/epc_top.bumps.toml"]
design = "designs/epc_top_1_2.json"

# the top holds 83,000 instances beside four slices, so every tool gets three times its time
patience = 3

[files]
synth = "build/epc_top/eco/revision/synth/synth.v"
def = "build/epc_top/eco/revision/final.def"
gds = "build/epc_top/eco/revision/final.gds"

# Release 1.2 is the ECO revision on the released layout, over the slices of the ECO
# age_tick: every cell, fill included, keeps its master and place, the pins and outline
# stay, and the power mesh on M8 and M9 is unchanged. M1 is not
# held, because the check counts a via on both its metals and every new connection to a
# cell pin lands a V1 via on the pin's M1.
[frozen]
start = "build/epc_top/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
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
sdc = ["constraints/epc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_top.shift.sdc"]

# scan enable: drive only, bounded by set_max_delay like the resets
[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports are idle in functional operation; the core chains pass straight to the
# slices' scan pins, which take 450 ps themselves
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks and asynchronous resets: drive only, the resets are bounded by set_max_delay
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
modes = ["func"]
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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# the slice of release 1.2: its ECO's layout and the views written from it, with the
# released LEF, which the ECO leaves as it was
[[macro]]
name = "epc_slice"
lef = "build/epc_slice/epc_slice.lef"
gds = "build/epc_slice/eco/age_tick/final.gds"
lib = { slow = "build/epc_slice/eco/age_tick/epc_slice_ss.lib", typical = "build/epc_slice/eco/age_tick/epc_slice_tt.lib", fast = "build/epc_slice/eco/age_tick/epc_slice_ff.lib" }
report = "build/signoff/epc_slice_1_2/report.json"

# both resets are asynchronous pins that reach only their reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset synchronizer in its own domain"

# reserved bits of the ports, as Lakelet-EPC interface, Flit header and Egress ports, defines them
[[allow]]
what = "constant_output"
names = ["tx0_tag[28]", "tx0_tag[29]", "tx0_tag[30]", "tx0_tag[31]", "tx1_tag[28]", "tx1_tag[29]", "tx1_tag[30]", "tx1_tag[31]"]
reason = "egress tag bits 31:28 are reserved and always zero"

[[allow]]
what = "unread_input"
names = ["rx0_header[31]", "rx1_header[31]", "rx2_header[31]", "rx3_header[31]"]
reason = "flit header bit 31 is reserved and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after the first placement"

# register ring to core handshake: request, acknowledge and the core's ready state
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready_q", "u_ring_cdc.core_ack_q", "u_ring_cdc.ring_req_q"]
reason = "four-phase request and acknowledge, and the core's ready state, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_cdc.ring_ready_q"]
reason = "the ring side's reset state, which ends the core side's access, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.core_status_q", "u_ring_cdc.core_rdata_q"]
reason = "held response, loaded before the core raises its acknowledge and captured by the ring side after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.held_write_q", "u_ring_cdc.held_wdata_q", "u_ring_cdc.held_desc_lo_q", "u_ring_cdc.held_address_q"]
reason = "held request, loaded before the ring raises its request and captured by the core side after the synchronized request rises"
