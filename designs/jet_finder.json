{
  "top": "jet_finder",
  "files": [
    "rtl/axi_slave.v",
    "rtl/calib_lane.v",
    "rtl/core_access.v",
    "rtl/event_counters.v",
    "rtl/jet_fifo.v",
    "rtl/jet_finder.v",
    "rtl/jet_sort.v",
    "rtl/reset_bypass.v",
    "rtl/reset_sync.v",
    "rtl/reset_tree.v",
    "rtl/ring_feeder.v",
    "rtl/slot_control.v",
    "rtl/sort_exchange.v",
    "rtl/sort_level.v",
    "rtl/sort_select.v",
    "rtl/sram_fifo.v",
    "rtl/sram_table.v",
    "rtl/tower_input.v",
    "rtl/jet_tile.v",
    "rtl/tile_history.v",
    "rtl/tile_peak.v",
    "rtl/tile_strip.v",
    "rtl/tile_window.v",
    "rtl/clock_gate.v"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jet_finder_tb",
    "files": [
      "tb/axi_master.v",
      "tb/tower_source.v",
      "tb/jet_monitor.v",
      "tb/jet_finder_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=backpressure",
      "+test=axi_dense",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=edges",
      "+test=random",
      "+test=random +seed=2",
      "+test=gaps +seed=2",
      "+test=test_mode"
    ]
  },
  "macros": [
    "jet_tile",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jet_finder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_latency",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/jet_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
