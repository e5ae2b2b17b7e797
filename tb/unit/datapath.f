epc_fp_reference.sv
../models/fakeregfile_128x64.v
ICGx1_ASAP7_75t_R.v
../../rtl/epc_clock_gate.sv
../../rtl/epc_fp32_add.sv
../../rtl/epc_bf16_round.sv
../../rtl/epc_sram_stage.sv
../../rtl/epc_staging.sv
../../rtl/epc_accum.sv
epc_datapath_tb.sv
