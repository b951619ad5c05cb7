{
  "top": "galliwasp_kgu",
  "files": [
    "rtl/kgu_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/kgu_intake.sv",
    "rtl/kgu_template.sv",
    "rtl/kgu_xbar.sv",
    "rtl/kgu_format.sv",
    "rtl/kgu_context.sv",
    "rtl/kgu_join_state.sv",
    "rtl/kgu_join.sv",
    "rtl/kgu_ring_node.sv",
    "rtl/kgu_ring_core.sv",
    "rtl/kgu_ring.sv",
    "rtl/galliwasp_kgu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galliwasp_kgu_tb",
    "files": [
      "tb/galliwasp_kgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=backpressure",
      "+test=timeouts",
      "+test=timeout_off",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=edges",
      "+test=reuse",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kgu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
