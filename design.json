{
  "top": "bgs",
  "files": [
    "rtl/bgs_sram_512x32.sv",
    "rtl/bgs_clock_gate.sv",
    "rtl/bgs_sync2.sv",
    "rtl/bgs_reset_sync.sv",
    "rtl/bgs_lane.sv",
    "rtl/bgs_ctrl.sv",
    "rtl/bgs_ambient_map.sv",
    "rtl/bgs_box_filter.sv",
    "rtl/bgs_prob.sv",
    "rtl/bgs_multiplier.sv",
    "rtl/bgs_seed_multiplier.sv",
    "rtl/bgs_seed_unit.sv",
    "rtl/bgs_generator.sv",
    "rtl/bgs_drain.sv",
    "rtl/bgs_apb_bridge.sv",
    "rtl/bgs_regs.sv",
    "rtl/bgs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bgs_tb",
    "files": [
      "tb/bgs_tb_pkg.sv",
      "tb/bgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=forwarding",
      "+test=resets",
      "+test=edges",
      "+test=control",
      "+test=model",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "spec": "doc/plan.rst",
  "model": "model/bgs_model.py",
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/bgs_func.sdc"
    ]
  },
  "goal": {
    "figure": "events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}