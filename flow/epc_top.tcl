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
# north edge. The south slices stand on the core's south edge. The slice outline comes
# from its LEF; the rest is sized here.
#
# Spine. Beside the north slices the spine carries the four receive buses down to the
# crossbar (4 x 574 wires: flit, metadata, requests and grants) and the north slices'
# outputs to the merger (2 x 546), about 3,400 wires at the busiest height. No macro
# stands there, so M3, M5 and M7 are all free: across 96 um, M5 and M7 give
# 96 x (20.8 + 15.6) = 3,494 vertical tracks less about 150 for the M7 straps, and half
# of M3 adds 1,334, about 4,700 in all (72% used). Each north slice's 1,135 pins leave
# its spine-facing edge on M4 onto 156 x (20.8 + 15.6) = 5,680 horizontal tracks of M4
# and M6. The width also keeps the outline near square with the tall north band.
#
# North band. It is as tall as an SRAM standing upright with its halo, 86.4 um (below).
# The receive ports' input registers, lookup and credit buffers, about 9,000 um2 of cells
# with scan flops, take 37% of the 24,000 um2 that the SRAMs leave, and the crossbar's
# cells nearest the ports can stand there too.
#
# Merger. It stands in the spine's south end between the south slices, about 1,100 um2
# of egress stages with scan flops in 96 x 156 um: its input stages level with the
# slices' egress pins and its output stages on the south edge under the egress pins.
# Releases 1.x gave it a south band of 25 um, which held little else, so release 2.0
# has none.
#
# Channel. The clock, reset and scan pins enter here from the west edge and run to the
# spine, where the slices' control pins are. The channel is at most 10 um, and the
# slices' grid (below) makes it 8.1 um: 95 wires on 294 horizontal tracks of M4 and M6.
set north_band 86.4
set south_band 0.0
set spine_width 96.0
set channel 10.0
set slice_pin_pitch 0.048
set slice_pin in_valid
set slice_halo 2.16

# The ring's reset synchronizer stands in a fence on the spine's west side where the
# channel meets it, the way its reset comes in from the west edge. Left free, the timed
# placement took its first stages 46 um from their first place, and so 68 um from the
# spare flop on clk_ring that the spare step had put beside them (bound 30 um).
set reset_fences {u_ring_rst_sync.* {width 21.6 height 27.0}}

# slices by instance name; the east pair is mirrored so that every slice's pins face the spine
set slice_name {^u_slice(\d)$}
set slice_places {
    0 {column west row north orient R0}
    1 {column east row north orient MY}
    2 {column west row south orient R0}
    3 {column east row south orient MY}
}

# Descriptor SRAMs. Each stands upright in the north band, flush with the north edge,
# with its address and enable pins at its north end. They stand in pairs near the band's
# ends, rx0 and rx1 in the west and rx2 and rx3 in the east, each pair with its pins
# toward a channel of 20 um between them, so that the band's middle and the spine's
# mouth, where the receive buses turn down beside the north slices, hold no macro. No
# receive bus crosses an SRAM on its way into the spine.
#
# Three floorplans were routed before this one. With the SRAMs in the spine beside the
# north slices, only M6 ran east and west over them for the slices' pins, and global
# routing overflowed by 6,347 tracks. Turned on their side in a row under the north edge,
# their M4 pins lay along a horizontal edge inside their obstruction, and the router
# reached them only with shorts. With rx1 and rx2 back to back at the spine's centre line,
# the 31 um mouths beside them took the receive buses, those SRAMs' pins and the north
# slices' input pins at once, and detailed routing stalled at about 200 violations there.
set descriptor_master fakeram_256x128
set descriptor_name {u_rx(\d)\.u_desc}
set descriptor_places {
    0 {at west orient MY}
    1 {at west_inner orient R0}
    2 {at east_inner orient MY}
    3 {at east orient R0}
}
set descriptor_lookup_channel 20.0

# The end SRAMs stand 10 um in from the core's edge, so the ring's pins on the east edge
# reach the band past the SRAM's M4 obstruction.
set descriptor_edge_strip 10.0
set descriptor_pin addr_in[0]
set macro_halo 2.16

# A pin under an M5 track draws the router into a via on the pin, which the pins beside
# it cannot take, so the SRAMs' pins (12 nm inside their edge) sit at this phase between
# two M5 tracks, counted from the outside of the SRAM.
set descriptor_pin_phase 0.625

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
# through every bump column and a second pair of straps 10 um east of each. M7 straps
# come down to the slices' M6 supply pins, to the SRAMs' M4 pins and to the rails of the
# top's cells. M7 and M8 take only the widths of their width tables (M8 and M9 at most
# 2 um), and the cut pitches keep the vias above M6 to the spacing rules.
#
# The slices draw 190 mW each (their own sign-off's workload), over 9 uW/um2. With M8 and
# M9 at half this density the drop reached 2.8% at the top's cells and 9.7% at the
# slices' supply pins. M8 now carries power at twice the density, and over the slices,
# where the top routes little, M7 straps stand every 2.7 um for each rail in place of
# 10.8: the drop fell to 1.3% at the cells and 3.6% at the slices' pins.
set bumps flow/epc_top.bumps.toml
set pdn_rail_pitch 0.54
set pdn_m7 {width 0.544 pitch 10.8 offset 2.4}
set pdn_m7_slices {width 0.544 pitch 2.7 offset 1.0}
set pdn_m8 {width 1.6 pitch 5.4 offset 1.9}
set pdn_m9 {width 1.6 pitch 40.0 second 10.0}
set pdn_cut_pitch {V6 0.078 V7 0.078 V8 0.114}

# routing layers: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# Scan. Twelve chains on clk_core from chain 32 and one on clk_ring (chain 44); chains
# 0 to 31 are the slices' own. About 24,300 flops make core chains of about 2,020; the
# limit leaves room for a spine register on each slice input (2,208 a chain with it).
set scan_groups {clk_core 32 12 clk_ring 44 1}
set scan_max_length 2300
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep {}
set scan_first_stages {*stage1_q* *sync1_q*}
set scan_band 5.4

# Placement. The top's cells take about 20% of the core outside the macros, and gather in
# the north band and the spine. A target density of 0.65 spreads the receive ports over
# the band instead of packing them into the spine's top at 75%, where the clock tree and
# the hold buffers then left the router 30,571 violations by its own estimate. The input
# register behind the receive pins keeps the ports' arrival logic off the pins' budget.
set place_density 0.65
set port_buffer BUFx2_ASAP7_75t_R

# Spare cells. Each group holds what a metal-only fix of a next-state equation or a
# decode needs, in RVT and in LVT, a scan flop with the gate of its synchronous reset
# term, and the tie cells for all their inputs. A group within reach of the register ring
# holds a flop on clk_ring as well. Groups cover every row within the bound
# of 30 um; the sites cover the rows within 25 um, which leaves room for the group's own
# spread and for the sampling of the rows (every sixth row, every 3 um).
set spare_group {
    SDFHx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
    TIEHIx1_ASAP7_75t_R 1
    NAND2xp5_ASAP7_75t_R 2
    NOR2xp33_ASAP7_75t_R 2
    AOI21xp5_ASAP7_75t_R 1
    OAI21xp5_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    XOR2xp5_ASAP7_75t_R 1
    AND2x2_ASAP7_75t_R 1
    INVx4_ASAP7_75t_R 1
    BUFx4f_ASAP7_75t_R 1
    NAND2xp5_ASAP7_75t_L 2
    NOR2xp33_ASAP7_75t_L 2
    AOI21xp5_ASAP7_75t_L 1
    OAI21xp5_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    XOR2xp5_ASAP7_75t_L 1
    AND2x2_ASAP7_75t_L 1
    INVx4_ASAP7_75t_L 1
    BUFx4f_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flop_clocks {clk_ring}
set spare_dense {}
set spare_bound 30
set spare_margin 5
set spare_sampling {6 3.0}

# clock tree
# The tree is built of LVT buffers. The slices' timing views carry their own insertion
# (about 205 ps from the clock pin at the slow corner), and the tree balances to it, so
# the spine's registers and the slices' boundary flops are clocked together. The skew
# bound keeps every register near the mean arrival that the port budgets count from.
# The SRAMs hang on the register tree, and hold repair pads their inputs for the 50 ps
# hold of their view. clk_ring gets a tree of its own.
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 30
set cts_max_slew 80
set cts_cluster_size 30
set cts_cluster_diameter 25

# timing repair after the tree, on global routes and on extracted wires
# Hold repair keeps 40 ps of setup slack on the paths it pads. Without the guard it put
# up to six hold cells on the stem of a receive pin, ahead of the port buffer that drives
# the pin's nine flops, and took the port paths to +12.5 ps, while every branch kept over
# 30 ps of hold slack at FF (run record on the receive-port setup margin).
set hold_margin 5
set setup_margin 0
set hold_setup_margin 40

# ECO at the finish. scan_en is bounded by one core period to every scan enable, clock
# latency ignored. The slice's timing model counts the slice's clock insertion into its
# scan_en setup, so the top's repair sees about 160 ps more than the flat top has, and the
# flat timing of the top with the routed slices read -1.0 ps on scan_en into slice 2.
# The distribution of scan_en is therefore swapped to LVT on the routed layout.
set eco_lvt_ports {scan_en}

# No repeaters against crosstalk on the nets over and into the slices: no limit asks
# for them, and on extracted wires they took 2,754 buffers on 2,596 nets, whose routes
# were torn up again.
set crosstalk_repair 0

# routing and finish; fill of both flavours, so each gap takes the implant of the
# cells beside it
set route_drc_iterations 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
