{
  "top": "rpk_top",
  "files": [
    "rtl/rpk_pkg.sv",
    "rtl/rpk_clock_gate.sv",
    "rtl/rpk_check_arm.sv",
    "rtl/rpk_regfile.sv",
    "rtl/slice_bank.sv",
    "rtl/slice_bist.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_match.sv",
    "rtl/slice_sched.sv",
    "rtl/slice_xbar.sv",
    "rtl/slice_egress.sv",
    "rtl/rpk_slice.sv",
    "rtl/rpk_sync.sv",
    "rtl/rpk_clock_mux.sv",
    "rtl/rpk_keyram.sv",
    "rtl/top_keyq.sv",
    "rtl/top_dir_match.sv",
    "rtl/top_dir.sv",
    "rtl/top_xbar.sv",
    "rtl/top_ws.sv",
    "rtl/rpk_revision.sv",
    "rtl/top_axil.sv",
    "rtl/top_bist.sv",
    "rtl/rpk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83334,
      "target_ns": 0.83334
    },
    {
      "port": "axi_clk",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpk_tb",
    "files": [
      "tb/models/rpk_fault_pkg.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/rpk_tb_pkg.sv",
      "tb/rpk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=backpressure",
      "+test=directory",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=mbist_traffic",
      "+test=keyq_backlog",
      "+test=empty_warps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rpk_tb_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "rpk_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/rpk_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_warp",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Dispatch Unit & Operand Selection Unit for Improving the SIMT Based GP-GPU Instruction Performance"
    ]
  }
}
