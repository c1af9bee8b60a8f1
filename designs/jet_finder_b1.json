{
  "top": "jet_finder",
  "files": [
    "build/b1/src/rtl/axi_slave.v",
    "build/b1/src/rtl/calib_lane.v",
    "build/b1/src/rtl/core_access.v",
    "build/b1/src/rtl/event_counters.v",
    "build/b1/src/rtl/jet_fifo.v",
    "build/b1/src/rtl/jet_finder.v",
    "build/b1/src/rtl/jet_sort.v",
    "build/b1/src/rtl/reset_bypass.v",
    "build/b1/src/rtl/reset_sync.v",
    "build/b1/src/rtl/reset_tree.v",
    "build/b1/src/rtl/ring_feeder.v",
    "build/b1/src/rtl/slot_control.v",
    "build/b1/src/rtl/sort_exchange.v",
    "build/b1/src/rtl/sort_level.v",
    "build/b1/src/rtl/sort_select.v",
    "build/b1/src/rtl/sram_fifo.v",
    "build/b1/src/rtl/sram_table.v",
    "build/b1/src/rtl/tower_input.v",
    "build/b1/src/rtl/jet_tile.v",
    "build/b1/src/rtl/tile_history.v",
    "build/b1/src/rtl/tile_peak.v",
    "build/b1/src/rtl/tile_strip.v",
    "build/b1/src/rtl/tile_window.v",
    "build/b1/src/rtl/clock_gate.v"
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
      "build/b1/src/tb/axi_master.v",
      "build/b1/src/tb/tower_source.v",
      "build/b1/src/tb/jet_monitor.v",
      "build/b1/src/tb/jet_finder_tb.v"
    ],
    "inc": [],
    "data": [
      "build/b1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/b1/src/tests/cases",
      "+test=gaps +cases=build/b1/src/tests/cases",
      "+test=backpressure +cases=build/b1/src/tests/cases",
      "+test=axi_dense +cases=build/b1/src/tests/cases",
      "+test=reset_core +cases=build/b1/src/tests/cases",
      "+test=reset_axi +cases=build/b1/src/tests/cases",
      "+test=reset_both +cases=build/b1/src/tests/cases",
      "+test=edges +cases=build/b1/src/tests/cases",
      "+test=random +cases=build/b1/src/tests/cases",
      "+test=decode +cases=build/b1/src/tests/cases",
      "+test=gaps +seed=2 +cases=build/b1/src/tests/cases",
      "+test=test_mode +cases=build/b1/src/tests/cases"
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
  "model": "build/b1/src/model/jet_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
