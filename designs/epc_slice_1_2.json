{
  "top": "epc_slice",
  "files": [
    "build/release_1_2/rtl/epc_pkg.sv",
    "build/release_1_2/rtl/epc_accum.sv",
    "build/release_1_2/rtl/epc_bf16_round.sv",
    "build/release_1_2/rtl/epc_clock_gate.sv",
    "build/release_1_2/rtl/epc_ctx_match.sv",
    "build/release_1_2/rtl/epc_fp32_add.sv",
    "build/release_1_2/rtl/epc_readout.sv",
    "build/release_1_2/rtl/epc_slice.sv",
    "build/release_1_2/rtl/epc_slice_in.sv",
    "build/release_1_2/rtl/epc_sram_stage.sv",
    "build/release_1_2/rtl/epc_staging.sv"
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
  "bench": {
    "top": "epc_tb",
    "files": [
      "build/release_1_2/rtl/epc_merger.sv",
      "build/release_1_2/rtl/epc_regs.sv",
      "build/release_1_2/rtl/epc_reset_sync.sv",
      "build/release_1_2/rtl/epc_ring_cdc.sv",
      "build/release_1_2/rtl/epc_ring_node.sv",
      "build/release_1_2/rtl/epc_rx_port.sv",
      "build/release_1_2/rtl/epc_sram_desc.sv",
      "build/release_1_2/rtl/epc_sync.sv",
      "build/release_1_2/rtl/epc_top.sv",
      "build/release_1_2/rtl/epc_xbar.sv",
      "build/release_1_2/tb/models/fakeram_256x128.v",
      "build/release_1_2/tb/epc_ref_pkg.sv",
      "build/release_1_2/tb/epc_bench_pkg.sv",
      "build/release_1_2/tb/epc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
      "+test=contract_edge",
      "+test=fp_special+fp_align"
    ]
  },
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
