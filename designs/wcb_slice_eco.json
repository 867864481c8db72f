{
  "top": "wcb_slice",
  "files": [
    "build/eco/rtl/wcb_slice*.v",
    "build/eco/rtl/wcb_rf64x64.v",
    "build/eco/rtl/wcb_clkgate.v"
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
      "build/eco/rtl/wcb.v",
      "build/eco/rtl/wcb_apb_regs.v",
      "build/eco/rtl/wcb_credits.v",
      "build/eco/rtl/wcb_drain.v",
      "build/eco/rtl/wcb_drain_join.v",
      "build/eco/rtl/wcb_reset_sync.v",
      "build/eco/rtl/wcb_router.v",
      "build/eco/rtl/wcb_settings_core.v",
      "build/eco/rtl/wcb_slot.v",
      "build/eco/rtl/wcb_snoop.v",
      "build/eco/rtl/wcb_sync.v",
      "build/eco/rtl/wcb_tracker.v",
      "build/eco/tb/wcb_tb_cells.v",
      "build/eco/tb/wcb_tb_pkg.sv",
      "build/eco/tb/wcb_ref.sv",
      "build/eco/tb/wcb_l2.sv",
      "build/eco/tb/wcb_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=2",
      "+test=closing +seed=3",
      "+test=fences +seed=4",
      "+test=acquire +seed=5",
      "+test=snoops +seed=6",
      "+test=backpressure +seed=7",
      "+test=apb +seed=8",
      "+test=core_reset +seed=9",
      "+test=apb_reset +seed=10",
      "+test=both_resets +seed=11",
      "+test=review +seed=12"
    ],
    "instance": "dut.u_slice0"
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
