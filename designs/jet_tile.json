{
  "top": "jet_tile",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jet_tile_replay_tb",
    "files": [
      "tb/jet_tile_replay_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/lanes"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=drains +tile=0",
      "+test=drains +tile=3",
      "+test=drains +tile=1",
      "+test=edges +tile=0",
      "+test=edges +tile=3",
      "+test=edges +tile=2",
      "+test=dense +tile=1",
      "+test=dense +tile=2",
      "+test=random +tile=3",
      "+test=random +tile=2",
      "+test=reset +tile=0",
      "+test=reset +tile=1"
    ]
  },
  "macros": [],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jet_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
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
