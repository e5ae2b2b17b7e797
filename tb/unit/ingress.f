../../rtl/epc_pkg.sv
../../rtl/epc_clock_gate.sv
ICGx1_ASAP7_75t_R.v
../models/fakeram_256x128.v
../../rtl/epc_sram_desc.sv
../../rtl/epc_rx_port.sv
../../rtl/epc_xbar.sv
epc_ingress_tb.sv
