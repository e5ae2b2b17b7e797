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
# crossbar (4 x 574 wires: flit, metadata, requests and grants), and over the descriptor
# SRAMs only M5 and M7 are free. Across 76 um these give 76 x (20.8 + 15.6) = 2,766
# vertical tracks, the M7 straps take 134 of them, and half of M3 over the 34 um of
# lookup logic between the SRAM columns adds 470: 2,300 wires use 74% of 3,100 tracks.
# Below the crossbar the crossbar outputs to the south slices and the north slices'
# outputs to the merger are fewer (2 x 556 + 2 x 546).
#
# North band. The four receive ports hold the credit buffers, about 19,700 flops, and
# the band turns two receive buses toward the spine on each side. The band outside the
# spine is as wide as the two slices (269 um). At 55 um the ports' 8,500 um2 of cells
# with scan flops fill it to about 57%, and the two buses (1,150 wires) take 57% of the
# 2,000 horizontal tracks of M4 and M6 across its height.
#
# South band. The merger's egress stages sit above the egress pins, about 1,100 um2 of
# cells with scan flops. 25 um across the spine and 40 um on either side holds them at
# under 30% and leaves the egress buses room to fan in to their 80 um of pins.
#
# Channel. The clock, reset and scan pins enter here from the west edge and run to the
# spine, where the slices' control pins are. 9.72 um gives the 95 wires 354 horizontal
# tracks of M4 and M6, and leaves 20 rows between the 2.16 um halos of the slices.
set north_band 55.0
set south_band 25.0
set spine_width 76.0
set channel 9.72
set slice_halo 2.16

# slices by instance name; the east pair is mirrored so that every slice's pins face the spine
set slice_name {^u_slice(\d)$}
set slice_places {
    0 {column west row north orient R0}
    1 {column east row north orient MY}
    2 {column west row south orient R0}
    3 {column east row south orient MY}
}

# Descriptor SRAMs at the spine's north end, two columns of two below the north band,
# the outer ports' copies on top. Their pins (left edge, M4) face the lookup logic on
# the spine's centre line. Over an SRAM only M6 runs east and west, so the band stays
# whole across the spine for the receive buses to turn in. Between a column and the
# slice beside it a strip of 4.32 um stays free of cells, where the slices' M4 pins turn
# up to M6 to cross the SRAMs.
set descriptor_master fakeram_256x128
set descriptor_name {u_rx(\d)\.u_desc}
set descriptor_places {
    0 {column west stack 0 orient MY}
    1 {column west stack 1 orient MY}
    3 {column east stack 0 orient R0}
    2 {column east stack 1 orient R0}
}
set descriptor_strip 4.32
set descriptor_gap 1.08
set macro_halo 2.16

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
