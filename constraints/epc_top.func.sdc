# clocks
create_clock -name clk_core -period 869.56 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 26 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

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
# The ring and the core are asynchronous. Every crossing goes through a synchronized
# handshake, so its data only needs to settle within one core period from either side.
# The bound stays on the paths and hold is not checked across the two clocks.
set_max_delay 869.56 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 869.56 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# resets
# Both resets are asserted asynchronously and reach only their reset synchronizers. The
# bound keeps the assertion edge within one period of its own clock at every synchronizer.
set_max_delay 869.56 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# scan enable
# scan_en changes only between shift and capture, at the shift rate, and reaches the
# scan flops of both clocks. Like a reset it is bounded by one core period to every scan
# enable, because a budget on clk_core cannot be carried over to the ring's flops.
set_max_delay 869.56 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# receive ports, across the die; the credit return has the same flight
set receive_in [get_ports {rx*_valid rx*_header[*] rx*_data[*]}]
set receive_out [get_ports rx*_credit]
set_input_delay {*}$core -max 430 $receive_in
set_input_delay {*}$core -min 0 $receive_in
set_output_delay {*}$core -max 430 $receive_out
set_output_delay {*}$core -min 0 $receive_out

# egress ports, to the adjacent interaction unit
set egress_in [get_ports tx*_ready]
set egress_out [get_ports {tx*_valid tx*_tag[*] tx*_data[*]}]
set_input_delay {*}$core -max 350 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max 350 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan ports, idle in functional operation; chain 44 belongs to the ring
# The core chains pass straight between these pins and the slices' scan pins, where the
# slice itself takes 450 ps of the period. A budget of 100 ps at the top's pins leaves
# the spine's wiring room within one period; the pins carry no functional data.
set scan_core_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[44]}]]
set scan_core_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[44]}]]
set_input_delay {*}$core -max 100 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 100 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[44]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[44]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[44]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[44]}]
