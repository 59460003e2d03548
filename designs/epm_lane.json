{
  "top": "epm_lane",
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
    "rtl/epm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 0.90334,
      "target_ns": 0.90334
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "batting_epm_tb",
    "files": [
      "rtl/sram_256x32.sv",
      "rtl/sram_256x64.sv",
      "rtl/table_engine.sv",
      "rtl/lane_merge.sv",
      "rtl/ring_node.sv",
      "rtl/ring_bridge.sv",
      "rtl/batting_epm.sv",
      "tb/batting_epm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/epm_lane.tcl",
    "sdc": [
      "sdc/epm_lane.sdc"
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
