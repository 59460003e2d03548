{
  "top": "batting_epm",
  "files": [
    "rtl/epm_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/flush_handshake.sv",
    "rtl/lane_capture.sv",
    "rtl/window_buffer.sv",
    "rtl/ref_detector.sv",
    "rtl/error_event.sv",
    "rtl/event_fifo.sv",
    "rtl/lane_ctrl.sv",
    "rtl/epm_lane.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/table_engine.sv",
    "rtl/lane_merge.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/batting_epm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane0_clk",
      "period_ns": 0.90334,
      "target_ns": 0.90334
    },
    {
      "port": "lane1_clk",
      "period_ns": 0.90334,
      "target_ns": 0.90334
    },
    {
      "port": "lane2_clk",
      "period_ns": 0.90334,
      "target_ns": 0.90334
    },
    {
      "port": "lane3_clk",
      "period_ns": 0.90334,
      "target_ns": 0.90334
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "batting_epm_tb",
    "files": [
      "tb/batting_epm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table_rate",
      "+test=window_edges",
      "+test=tables",
      "+test=lane_reset",
      "+test=core_ring_reset",
      "+test=level_change",
      "+test=broken_windows",
      "+test=fifo_full",
      "+test=snapshot_alarm",
      "+test=ring",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/epm_model.py",
  "macros": [
    "epm_lane",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/batting_epm.tcl",
    "sdc": [
      "sdc/batting_epm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_checked_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
