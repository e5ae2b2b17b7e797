# clocks at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 26 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

# shift holds the enable high and both resets inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_ring_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the descriptor macros come with a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clock crossings
# The clocks stay asynchronous in shift mode. Chains never cross between them, and the
# functional crossings keep the same bound of one core period as in functional mode.
set_max_delay 869.56 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 869.56 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# port budgets, 30% of the shift period on each side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[44]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[44]}]
set core_in [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en rst_core_n rst_ring_n}]]
set core_in [delete_from_list $core_in $ring_in]
set core_out [delete_from_list [all_outputs] $ring_out]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 3000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 3000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
