{
  "top": "wcb_slice",
  "files": [
    "rtl/wcb_slice*.v",
    "rtl/wcb_rf64x64.v",
    "rtl/wcb_clkgate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wcb_tb",
    "files": [
      "rtl/wcb.v",
      "rtl/wcb_apb_regs.v",
      "rtl/wcb_credits.v",
      "rtl/wcb_drain.v",
      "rtl/wcb_reset_sync.v",
      "rtl/wcb_router.v",
      "rtl/wcb_settings_core.v",
      "rtl/wcb_slot.v",
      "rtl/wcb_snoop.v",
      "rtl/wcb_sync.v",
      "rtl/wcb_tracker.v",
      "tb/wcb_tb_pkg.sv",
      "tb/wcb_ref.sv",
      "tb/wcb_l2.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=closing",
      "+test=fences",
      "+test=acquire",
      "+test=snoops",
      "+test=backpressure",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcb_slice/setup.tcl",
    "sdc": [
      "constraints/wcb_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
