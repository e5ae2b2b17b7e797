{
  "top": "epc_top",
  "files": [
    "rtl/epc_pkg.sv",
    "rtl/epc_accum.sv",
    "rtl/epc_bf16_round.sv",
    "rtl/epc_clock_gate.sv",
    "rtl/epc_ctx_match.sv",
    "rtl/epc_fp32_add.sv",
    "rtl/epc_merger.sv",
    "rtl/epc_readout.sv",
    "rtl/epc_regs.sv",
    "rtl/epc_reset_sync.sv",
    "rtl/epc_ring_cdc.sv",
    "rtl/epc_ring_node.sv",
    "rtl/epc_rx_port.sv",
    "rtl/epc_slice.sv",
    "rtl/epc_slice_in.sv",
    "rtl/epc_sram_desc.sv",
    "rtl/epc_sram_stage.sv",
    "rtl/epc_staging.sv",
    "rtl/epc_sync.sv",
    "rtl/epc_top.sv",
    "rtl/epc_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.86956,
      "target_ns": 0.86956
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epc_tb",
    "files": [
      "tb/epc_ref_pkg.sv",
      "tb/epc_bench_pkg.sv",
      "tb/epc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sum_lockstep",
      "+test=random_targets+age_window",
      "+test=egress_stall+age_ctrl",
      "+test=errors+rx_count",
      "+test=ring+lookup_queue+id",
      "+test=core_reset+tick_phase",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=contract_edge+completion_wait",
      "+test=fp_special+fp_align"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "epc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/epc_top.tcl",
    "sdc": [
      "constraints/epc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
