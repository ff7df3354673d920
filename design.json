{
  "top": "pmx",
  "files": [
    "rtl/pmx_sync.sv",
    "rtl/pmx_clock_gate.sv",
    "rtl/pmx_sram.sv",
    "rtl/pmx_vrf.sv",
    "rtl/pmx_link_in.sv",
    "rtl/pmx_setup.sv",
    "rtl/pmx_dispatch.sv",
    "rtl/pmx_lane.sv",
    "rtl/pmx_rob.sv",
    "rtl/pmx_cfg.sv",
    "rtl/pmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmx_tb",
    "files": [
      "tb/fakeram7_64x256.sv",
      "tb/pmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=errors",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pmx_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/pmx_func.sdc"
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
