{
  "top": "sova_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/bmu.sv",
    "rtl/acs.sv",
    "rtl/survivor_mem.sv",
    "rtl/traceback.sv",
    "rtl/output_stage.sv",
    "rtl/sova_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sova_top_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/station.sv",
      "rtl/llr_scale.sv",
      "rtl/pair_counters.sv",
      "rtl/ahb_regs.sv",
      "rtl/config_crossing.sv",
      "rtl/snapshot_crossing.sv",
      "rtl/sova_top.sv",
      "tb/sova_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
  "spec": "doc/detector.rst",
  "model": "model/sova_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sova_lane/setup.tcl",
    "sdc": [
      "sdc/sova_lane.sdc"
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
