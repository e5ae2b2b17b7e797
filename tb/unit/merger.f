../../rtl/epc_pkg.sv
../../rtl/epc_clock_gate.sv
ICGx1_ASAP7_75t_R.v
../../rtl/epc_merger.sv
epc_merger_tb.sv
