# core clock
create_clock -name clk_core -period 869.56 [get_ports clk_core]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the staging macros come with a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# of the 843.56 ps left after uncertainty, the top takes 450 ps on each side of a slice port.
# an input pays the clock-to-output of the top's launching flop (a crossbar output register,
# a merger ready flop) and the spine's wire and repeaters to the pin. an output pays the wire
# and repeaters down the spine to the merger's egress registers or another capturing flop of
# the top. both carry the clock skew between the levels, which leaves the slice about 390 ps
# to its first or from its last register.
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs
