{
  "top": "vrast",
  "files": [
    "rtl/vrast_pkg.sv",
    "rtl/vrast_clock_gate.sv",
    "rtl/vrast_sram_64x256.sv",
    "rtl/vrast_sram_256x64.sv",
    "rtl/vrast_sram_128x64.sv",
    "rtl/vrast_sram_256x128.sv",
    "rtl/vrast_attr_pipe.sv",
    "rtl/vrast_prim_in.sv",
    "rtl/vrast_setup.sv",
    "rtl/vrast_prim_store.sv",
    "rtl/vrast_walker.sv",
    "rtl/vrast_hiz_bank.sv",
    "rtl/vrast_hiz.sv",
    "rtl/vrast_fine.sv",
    "rtl/vrast_quad_out.sv",
    "rtl/vrast_ctx.sv",
    "rtl/vrast_regs.sv",
    "rtl/vrast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vrast_tb",
    "files": [
      "model/vrast_model_pkg.sv",
      "tb/vrast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mesh",
      "+test=retire",
      "+test=backpressure",
      "+test=reset",
      "+test=preempt_full",
      "+test=preempt_edges",
      "+test=preempt_points",
      "+test=preempt_long",
      "+test=preempt_pending",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vrast_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vrast_func.sdc"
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
