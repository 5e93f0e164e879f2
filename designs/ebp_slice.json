{
  "top": "ebp_slice",
  "files": [
    "rtl/ebp_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/mem/ebp_ram_256x64.sv",
    "rtl/mem/ebp_regfile_128x64.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ebp_tb",
    "files": [
      "rtl/mem/ebp_ram_256x128.sv",
      "rtl/mem/ebp_ram_256x32.sv",
      "rtl/mem/ebp_regfile_64x64.sv",
      "rtl/frontend/*.sv",
      "rtl/top/*.sv",
      "tb/ebp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_case.hex"
    ],
    "instance": "dut.u_slice_0",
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
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ebp_slice/config.mk",
    "sdc": [
      "constraints/ebp_slice.func.sdc"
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
