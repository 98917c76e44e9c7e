{
  "top": "rpk_slice",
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
    "rtl/rpk_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83334,
      "target_ns": 0.83334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpk_tb",
    "files": [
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
      "rtl/rpk_top.sv",
      "tb/models/rpk_fault_pkg.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/rpk_tb_pkg.sv",
      "tb/rpk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/rpk_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles_per_warp",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
