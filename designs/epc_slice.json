{
  "top": "epc_slice",
  "files": [
    "rtl/epc_pkg.sv",
    "rtl/epc_accum.sv",
    "rtl/epc_bf16_round.sv",
    "rtl/epc_clock_gate.sv",
    "rtl/epc_ctx_match.sv",
    "rtl/epc_fp32_add.sv",
    "rtl/epc_readout.sv",
    "rtl/epc_slice.sv",
    "rtl/epc_slice_in.sv",
    "rtl/epc_sram_stage.sv",
    "rtl/epc_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.86956,
      "target_ns": 0.86956
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/epc_slice.tcl",
    "sdc": [
      "constraints/epc_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
