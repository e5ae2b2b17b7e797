# corners
set corner_setup ss
set corner_hold ff

# floorplan
# The core is fixed since RTL freeze at 2,411 sites by 562 rows (134.51 x 156.06 um with
# the margins), so that the slice's LEF and the top's plan stay as they are. It was sized
# for 66% utilization once scan, repair and the clock tree are in: the synthesized cell
# area, the exact growth of the scan swap and an allowance of 13% of the synthesized cell
# area, of which the first routed slice used 11.3% (repair buffers 4.9%, clock tree 2.2%,
# hold buffers 1.6%, taps and end caps 1.5%, port buffers 1.0%). The floorplan prints the
# utilization that the netlist gives on it, but never sizes the core again, because one
# site more would put the die over its goal.
set utilization 0.66
set core_sites 2411
set core_rows 562
set growth_allowance 0.13
set core_margin 2.16
set site asap7sc7p5t

# staging macros
# Sixteen macros in four columns of four. The lanes of macro k sit between bank 0 and
# bank 1 of that macro: columns 1 and 2 hold macros 0 to 3 around lanes 0 to 7, columns
# 3 and 4 macros 4 to 7 around lanes 8 to 15. Pins face the lanes.
#
# Over a macro only M6 runs east-west, about 1,500 free tracks across four macros, and
# about 1,600 nets cross the last column between the lanes and the control channel (the
# staging read data for the readout, the operands for the lanes, the side queue). A
# channel of 17.28 um across the whole core after the second macro row adds M2 and M4
# for them. Rows run through it from edge to edge, and every column still ends at the
# core's edge, so no short rows are left beside a macro. The channel is a whole number
# of rows and of M4 tracks, so the macros above it stay on the M4 track grid.
set staging_master fakeregfile_128x64
set staging_name {bank\\?\[(\d+)\\?\].*macro\\?\[(\d+)\\?\]}
set staging_columns {
    {bank 0 first 0 orient MY}
    {bank 1 first 0 orient R0}
    {bank 0 first 4 orient MY}
    {bank 1 first 4 orient R0}
}
set staging_rows 4
set staging_split {after 2 channel 17.28}
set macro_halo 2.16

# the macro's pins (centre 12 nm inside its edge) against the M5 tracks of the kit: the
# nearest track outside a pin runs 18 nm from it, and the next one 6 nm past its inner end
set macro_pin_tracks {offset 0.012 pitch 0.048 pin_centre 0.012 phase 0.625}
set macro_gap 0.1

# Share of the cell area that sits in the lanes, that of the accumulate unit in the first
# hierarchical synthesis (3,075 of 6,627 um2); the two lane channels split it, and the
# control channel by the pins takes the rest.
set lane_share 0.46

# pins, all on the spine-facing edge; input flits to the north, egress to the south
# Within a group the data bits follow the rows of their lanes, north to south, so each
# bit's pin lies level with the lanes that use it (pin_lanes: bits a lane per bus).
set pin_edge right
set pin_layers {M4 M6}
set pin_groups {
    {in_valid in_meta* in_data* in_credit}
    {clk_core rst_core_n scan_en scan_in* scan_out* cfg_age_limit* stat_*}
    {out_ready out_valid out_tag* out_data*}
}
set pin_lanes {in_data 32 out_data 16}
set lanes 16

# the released interface, which fixes every pin since release 1.1
set pin_interface flow/epc_slice.interface.txt

# power grid, supply pins on M6 for the straps of M7 above
set pdn_pin_layer M6
set pdn_rail_pitch 0.54
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# taps: ASAP7 needs a tap within 30 um of every cell on both wells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing layers: the slice owns M1 to M6
set signal_layers M2-M6
set clock_layers M4-M6

# scan: eight chains on clk_core, numbered from 0
set scan_groups {clk_core 0 8}
set scan_max_length 2000
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep {}
set scan_first_stages {*stage1_q* *sync1_q*}
set scan_band 5.4

# placement
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_R

# Spare cells. Each group holds what a metal-only fix of a next-state equation or a
# decode needs, in RVT and in LVT, a scan flop with the gate of its synchronous reset
# term, and the tie cells for all their inputs. Groups cover every row within the bound
# of 20 um; the sites cover the rows within 15 um, which leaves room for the group's own
# spread and for the sampling of the rows (every fourth row, every 2 um).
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
set spare_flop_clocks {}

# The matcher's 32 contexts sit together in the control channel, where evenly spread
# groups hold fewer two-input gates of a kind than there are contexts. Groups within reach
# of the context registers hold one more of each, so that a fix of one gate in every
# context finds a spare of its own within the bound.
set spare_dense {
    {u_match.g_context* u_match.ctx_*} {NAND2xp5_ASAP7_75t_R 1 NOR2xp33_ASAP7_75t_R 1 NAND2xp5_ASAP7_75t_L 1 NOR2xp33_ASAP7_75t_L 1}
}
set spare_bound 20
set spare_margin 5
set spare_sampling {4 2.0}

# clock tree
# The tree is built of LVT buffers. The skew bound keeps the registers on port paths near
# their mean, which the port budgets count from. The slew aim of 80 ps holds at the slow
# corner; at the typical one the clock pins stay under 60 ps (48 ps in the first routed
# slice).
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 30
set cts_max_slew 80
set cts_cluster_size 30
set cts_cluster_diameter 25

# timing repair after the tree, on global routes and on extracted wires; hold keeps 5 ps
# in hand, because hold inside a block reads a few ps worse in flat timing at the top
set hold_margin 5
set setup_margin 0

# routing and finish; fill of both flavours, so each gap takes the implant of the
# cells beside it
set route_drc_iterations 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
