{
  "top": "wcb",
  "files": [
    "rtl/*.v"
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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "tb/wcb_ref.sv",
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
