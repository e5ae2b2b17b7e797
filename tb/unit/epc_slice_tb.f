rtl/epc_pkg.sv
tb/unit/epc_fp_reference.sv
rtl/epc_clock_gate.sv
rtl/epc_slice_in.sv
rtl/epc_ctx_match.sv
rtl/epc_readout.sv
rtl/epc_accum.sv
rtl/epc_fp32_add.sv
rtl/epc_bf16_round.sv
rtl/epc_staging.sv
rtl/epc_sram_stage.sv
rtl/epc_slice.sv
tb/unit/ICGx1_ASAP7_75t_R.v
tb/models/fakeregfile_128x64.v
tb/unit/epc_slice_tb.sv
