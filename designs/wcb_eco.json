{
  "top": "wcb",
  "files": [
    "build/eco/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tb/wcb_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "wcb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcb/setup.tcl",
    "sdc": [
      "constraints/wcb.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
