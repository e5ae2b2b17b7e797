# views of the hardened slice
set slice_views [expr {[info exists ::env(FLOW_SLICE)] ? $::env(FLOW_SLICE) : "build/epc_slice"}]
lappend kit_macro_lefs $slice_views/epc_slice.lef
foreach view_corner [array names kit_libs] {
    lappend kit_libs($view_corner) $slice_views/epc_slice_$view_corner.lib
}

# corners
set corner_setup ss
set corner_hold ff

# floorplan
set site asap7sc7p5t
set core_margin 2.16

# The slices are 2x2 around a vertical spine, with a band of the top's logic along the
# north and south edges. The slice outline comes from its LEF; the rest is sized here.
#
# Spine. Beside the north slices the spine carries the four receive buses down to the
# crossbar (4 x 574 wires: flit, metadata, requests and grants) and the north slices'
# outputs to the merger (2 x 546). No macro stands there, so M3, M5 and M7 are all
# free: across 76 um, M5 and M7 give 76 x (20.8 + 15.6) = 2,766 vertical tracks less
# 134 for the M7 straps, and half of M3 adds 1,056, about 3,700 in all. Each north
# slice's 1,135 pins leave its spine-facing edge on M4 and turn on M2, M4 or M6 with
# 156 x (20.8 + 15.6) = 5,680 horizontal tracks beside it.
#
# North band. The descriptor SRAMs stand in a row under the north edge (below), and the
# receive ports' input registers, lookup and credit buffers fill the 40 um under them,
# about 9,000 um2 of cells over 13,800 um2, with the rest of the buffers in the spine
# below. The receive pins' wires cross the SRAMs on M5 and M7: the 545 pins of a port in
# 45 um take a third of the 1,640 tracks there.
#
# South band. The merger's egress stages sit above the egress pins, about 1,100 um2 of
# cells with scan flops. 25 um across the spine and 40 um on either side holds them at
# under 30% and leaves the egress buses room to fan in to their 80 um of pins.
#
# Channel. The clock, reset and scan pins enter here from the west edge and run to the
# spine, where the slices' control pins are. The channel is at most 10 um, and the
# slices' grid (below) makes it 8.1 um: 95 wires on 294 horizontal tracks of M4 and M6.
set north_band 59.0
set south_band 25.0
set spine_width 76.0
set channel 10.0
set slice_pin_pitch 0.048
set slice_pin in_valid
set slice_halo 2.16

# slices by instance name; the east pair is mirrored so that every slice's pins face the spine
set slice_name {^u_slice(\d)$}
set slice_places {
    0 {column west row north orient R0}
    1 {column east row north orient MY}
    2 {column west row south orient R0}
    3 {column east row south orient MY}
}

# Descriptor SRAMs. A flit's descriptor is read as the flit enters, addressed by the
# table field of the input register, so each SRAM lies under its own port's pins, in a
# row along the north edge, turned so that its pins face south into the band where the
# input register and the checks sit. Standing in the spine instead, two columns of
# SRAMs left only M6 over them for the north slices' pins to cross, which overflowed by
# 4,576 tracks. The four SRAMs with gaps of 2.16 um take 342.5 of the core's 345 um.
# The west pair is flipped so that every SRAM's address and enable pins are at its end
# nearer its port's control pins.
set descriptor_master fakeram_256x128
set descriptor_name {u_rx(\d)\.u_desc}
set descriptor_row {
    0 MXR90
    1 MXR90
    2 R90
    3 R90
}
set descriptor_gap 2.16
set descriptor_pin addr_in[0]
set macro_halo 2.16

# The SRAMs' M4 supply pins run north and south once turned, along the M7 straps, so M6
# straps over them join the two.
set descriptor_grid {layer M6 width 0.288 pitch 5.4 offset 1.0}

# taps: ASAP7 needs a tap within 30 um of every cell on both wells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins. The receive ports' pins lie along the north edge in lane order, rx0 westmost,
# with the two west ports against the west side of the spine and the two east ports
# against its east side, so the credit buffers and the lookup are near their pins and
# near the crossbar. Each port takes 45 um: its 512 data pins need 28 um of M5 and M7
# at every second track. The valid, header and credit pins take the 5 um at the
# spine's end, because the arrival logic and the descriptor lookup follow them within
# the 430 ps input budget; the data bits only load the slots. Egress ports are centred
# on the spine, tx0 to the west; the ring is in the north band on the east edge;
# clocks, resets and scan enter the channel on the west edge. North and south pins are
# on the vertical layers, east and west pins on the horizontal ones.
set receive_ports {
    0 {side west rank 1}
    1 {side west rank 0}
    2 {side east rank 0}
    3 {side east rank 1}
}
set receive_span 45.0
set receive_control_span 5.0
set receive_control {valid header* credit}
set egress_groups {
    {tx0_valid tx0_tag* tx0_data* tx0_ready}
    {tx1_valid tx1_tag* tx1_data* tx1_ready}
}
set egress_span 40.0
set ring_pins {ring_in_* ring_out_*}
set west_pins {clk_core clk_ring rst_core_n rst_ring_n scan_en scan_in* scan_out*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Power grid. M9 and M8 are a mesh for power alone, fed at the bumps, with M9 straps
# through every bump column. M7 straps come down to the slices' M6 supply pins, to the
# SRAMs' M4 pins and to the rails of the top's cells. M7 and M8 take only the widths
# of their width tables, and the cut pitches keep the vias above M6 to the spacing rules.
set bumps flow/epc_top.bumps.toml
set pdn_rail_pitch 0.54
set pdn_m7 {width 0.544 pitch 10.8 offset 2.4}
set pdn_m8 {width 1.6 pitch 10.8 offset 1.9}
set pdn_m9 {width 1.6 pitch 40.0}
set pdn_cut_pitch {V6 0.078 V7 0.078 V8 0.114}

# routing layers: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# Scan. Twelve chains on clk_core from chain 32 and one on clk_ring (chain 44); chains
# 0 to 31 are the slices' own. About 25,500 flops make top chains of about 2,100.
set scan_groups {clk_core 32 12 clk_ring 44 1}
set scan_max_length 2200
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep {}
set scan_first_stages {*stage1_q* *sync1_q*}
set scan_band 5.4

# Placement. The top's cells take about 28% of the core and gather in the bands and the
# spine; a target density of 0.8 keeps each unit compact, which shortens the receive
# ports' arrival logic after the input pins.
set place_density 0.80
set port_buffer BUFx2_ASAP7_75t_R

