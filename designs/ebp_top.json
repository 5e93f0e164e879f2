{
  "top": "ebp_top",
  "files": [
    "rtl/ebp_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/mem/*.sv",
    "rtl/frontend/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ebp_tb",
    "files": [
      "tb/ebp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_case.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rate_1024,miss_runs",
      "+test=forward",
      "+test=order",
      "+test=axi_error",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=pressure",
      "+test=registers,stop",
      "+test=model_case",
      "+test=reset_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ebp_model.py",
  "macros": [
    "ebp_frontend",
    "ebp_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ebp_top/config.mk",
    "sdc": [
      "constraints/ebp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementing a Modified Booth Encoder in Verilog",
      "Array, Wallace and Booth multiplier structures"
    ]
  }
}
