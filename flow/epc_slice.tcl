# corners
set corner_setup ss
set corner_hold ff

# floorplan
# The outline is set for 66% utilization once scan, repair and the clock tree are in.
# Synthesis gives the cell area, and the scan swap adds the difference between each flop
# and its scan twin, which is counted exactly. The rest is an allowance of 13% of the
# synthesized cell area: port buffers 2%, taps and end caps 1.5%, placement repair 5.5%,
# clock tree and hold buffers 4%.
set utilization 0.66
set growth_allowance 0.13
set core_margin 2.16
set site asap7sc7p5t

# staging macros
# Sixteen macros in four columns of four. Each column is as tall as the core, so no short
# rows are left above, below or between macros. The lanes of macro k sit between bank 0
# and bank 1 of that macro: columns 1 and 2 hold macros 0 to 3 around lanes 0 to 7,
# columns 3 and 4 macros 4 to 7 around lanes 8 to 15. Pins face the lanes.
set staging_master fakeregfile_128x64
set staging_name {bank\\?\[(\d+)\\?\].*macro\\?\[(\d+)\\?\]}
set staging_columns {
    {bank 0 first 0 orient MY}
    {bank 1 first 0 orient R0}
    {bank 0 first 4 orient MY}
    {bank 1 first 4 orient R0}
}
set staging_rows 4
set macro_halo 2.16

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

# scan
set scan_chains 8
set scan_max_length 2000
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep {}
set scan_first_stages {*stage1_q* *sync1_q*}
set scan_band 5.4

# placement
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_R
