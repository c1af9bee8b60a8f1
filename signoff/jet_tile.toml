# ---------------------------------------------------------------------------
# jet_tile.toml : sign-off configuration of the tile
# ---------------------------------------------------------------------------
include = "signoff/jet_tile.limits.toml"
design  = "designs/jet_tile.json"

# A trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/jet_tile"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------
# Revision B keeps release 1.0's ports, pins and outline, so that it drops in
# for either earlier release. The start holds release 1.0's die area, rows,
# pins and placed cells without nets or fill, written by make frozen-starts.
# The cells are there because the command refuses a start without any.
[frozen]
start = "signoff/start/jet_tile.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# The top's bench, an extra bench of the tile, needs the SRAM models here too.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["tile_id"]
reason = "tile_id is tied in the top level and never switches (specification, section 7.1)"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/jet_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jet_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Outside delay = period - tile share - 0.20 uncertainty - 0.34 scan flop
# setup; shares from the specification, section 11 (launch 1.2, capture 1.0)
# and for feed_*, raw_* and rst_n the top's register-to-register split.
[[timing.port]]
name     = "west_in*"
modes    = ["func"]
input_ns = [-0.15, 5.602]

[[timing.port]]
name     = "east_in*"
modes    = ["func"]
input_ns = [-0.15, 5.602]

[[timing.port]]
name     = "eastward_in*"
modes    = ["func"]
input_ns = [-0.15, 5.602]

[[timing.port]]
name     = "westward_in*"
modes    = ["func"]
input_ns = [-0.15, 5.602]

[[timing.port]]
name      = "west_out*"
modes     = ["func"]
output_ns = [-0.15, 5.742]

[[timing.port]]
name      = "east_out*"
modes     = ["func"]
output_ns = [-0.15, 5.742]

[[timing.port]]
name      = "eastward_out*"
modes     = ["func"]
output_ns = [-0.15, 5.742]

[[timing.port]]
name      = "westward_out*"
modes     = ["func"]
output_ns = [-0.15, 5.742]

[[timing.port]]
name     = "feed_*"
modes    = ["func"]
input_ns = [-0.15, 5.102]

[[timing.port]]
name      = "raw_*"
modes     = ["func"]
output_ns = [-0.15, 5.442]

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [-0.15, 3.102]

# Shift mode keeps the functional budgets in ns against the 50 ns period.
[[timing.port]]
name     = "west_in*"
modes    = ["shift"]
input_ns = [-0.15, 48.46]

[[timing.port]]
name     = "east_in*"
modes    = ["shift"]
input_ns = [-0.15, 48.46]

[[timing.port]]
name     = "eastward_in*"
modes    = ["shift"]
input_ns = [-0.15, 48.46]

[[timing.port]]
name     = "westward_in*"
modes    = ["shift"]
input_ns = [-0.15, 48.46]

[[timing.port]]
name      = "*ward_out*"
modes     = ["shift"]
output_ns = [-0.15, 48.6]

[[timing.port]]
name      = "west_out*"
modes     = ["shift"]
output_ns = [-0.15, 48.6]

[[timing.port]]
name      = "east_out*"
modes     = ["shift"]
output_ns = [-0.15, 48.6]

[[timing.port]]
name     = "feed_*"
modes    = ["shift"]
input_ns = [-0.15, 47.96]

[[timing.port]]
name      = "raw_*"
modes     = ["shift"]
output_ns = [-0.15, 48.3]

# Scan ports keep 2.0 ns in the tile for a chain end anywhere
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [-0.15, 4.602]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.15, 4.942]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [-0.15, 47.46]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.15, 47.8]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [-0.15, 45.96]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# ---------------------------------------------------------------------------
# Further benches
# ---------------------------------------------------------------------------
# The design's bench replays recorded pins of one tile of the four-tile
# bench. The four-tile bench wires four tiles as the top does and checks
# every raw output pin against the cases. The top's bench runs the tile as
# instance u_tile0 of the whole block, with its feeders, tables and sort.
[[extra_bench]]
top      = "jet_tile_tb"
files    = ["tb/jet_tile_tb.v"]
plusargs = ["+test=drains", "+test=edges", "+test=dense", "+test=random", "+test=reset", "+test=workload"]

[[extra_bench]]
top      = "jet_finder_tb"
files    = ["rtl/axi_slave.v", "rtl/calib_lane.v", "rtl/core_access.v", "rtl/event_counters.v",
            "rtl/jet_fifo.v", "rtl/jet_finder.v", "rtl/jet_sort.v", "rtl/reset_bypass.v",
            "rtl/reset_sync.v", "rtl/reset_tree.v", "rtl/ring_feeder.v", "rtl/slot_control.v",
            "rtl/sort_exchange.v", "rtl/sort_level.v", "rtl/sort_select.v", "rtl/sram_fifo.v",
            "rtl/sram_table.v", "rtl/tower_input.v", "tb/axi_master.v", "tb/tower_source.v",
            "tb/jet_monitor.v", "tb/jet_finder_tb.v"]
plusargs = ["+test=workload", "+test=gaps", "+test=backpressure", "+test=axi_dense", "+test=reset_core",
            "+test=reset_axi", "+test=reset_both", "+test=edges", "+test=random", "+test=random +seed=2",
            "+test=gaps +seed=2", "+test=test_mode"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The workload case of the top's workload run, streamed at full rate into
# the four tiles and replayed on a middle tile
[power]
workload = "+test=workload +tile=1"
