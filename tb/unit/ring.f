../../rtl/epc_sync.sv
../../rtl/epc_reset_sync.sv
../../rtl/epc_clock_gate.sv
ICGx1_ASAP7_75t_R.v
../../rtl/epc_ring_node.sv
../../rtl/epc_ring_cdc.sv
../../rtl/epc_regs.sv
epc_ring_unit_tb.sv
