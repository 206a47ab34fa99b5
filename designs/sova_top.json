{
  "top": "sova_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/bmu.sv",
    "rtl/acs.sv",
    "rtl/survivor_mem.sv",
    "rtl/traceback.sv",
    "rtl/output_stage.sv",
    "rtl/sova_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/station.sv",
    "rtl/llr_scale.sv",
    "rtl/pair_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_crossing.sv",
    "rtl/snapshot_crossing.sv",
    "rtl/sova_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "sym_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sova_top_tb",
    "files": [
      "tb/sova_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=window_edge",
      "+test=reliability_edge",
      "+test=saturation",
      "+test=powerup",
      "+test=sym_reset",
      "+test=fab_reset",
      "+test=commit",
      "+test=ahb",
      "+test=stress"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sova_model.py",
  "macros": [
    "fakeregfile_128x64",
    "sova_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sova_top/setup.tcl",
    "sdc": [
      "sdc/sova_top.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
