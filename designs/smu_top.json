{
  "top": "smu_top",
  "files": [
    "rtl/smu_sync.sv",
    "rtl/smu_reset_sync.sv",
    "rtl/smu_clock_gate.sv",
    "rtl/smu_weight.sv",
    "rtl/smu_weight_table.sv",
    "rtl/smu_tile_query.sv",
    "rtl/smu_tile_score.sv",
    "rtl/smu_tile_softmax.sv",
    "rtl/smu_tile.sv",
    "rtl/smu_line_divider.sv",
    "rtl/smu_line.sv",
    "rtl/smu_map_in.sv",
    "rtl/smu_kp_in.sv",
    "rtl/smu_walker.sv",
    "rtl/smu_bank.sv",
    "rtl/smu_xbar.sv",
    "rtl/smu_merge.sv",
    "rtl/smu_match_out.sv",
    "rtl/smu_apb_regs.sv",
    "rtl/smu_cfg_sync.sv",
    "rtl/smu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "smu_tb",
    "files": [
      "tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=frames",
      "+test=backpressure",
      "+test=map_ahead",
      "+test=kp_ahead",
      "+test=rst_core",
      "+test=rst_apb",
      "+test=rst_both",
      "+test=apb",
      "+test=frame"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smu_model.py",
  "macros": [
    "fakeram_256x128",
    "smu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth_top.mk",
    "sdc": [
      "constraints/smu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keypoint_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}