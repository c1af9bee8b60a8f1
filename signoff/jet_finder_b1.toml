# ---------------------------------------------------------------------------
# jet_finder_b1.toml : sign-off configuration of revision B1's top
# ---------------------------------------------------------------------------
include        = ["signoff/jet_finder_b1.limits.toml", "signoff/jet_finder.power.toml"]
design         = "designs/jet_finder_b1.json"
related_clocks = [["clk", "aclk"]]
# The flat top with four tiles runs the decks for well over the default time-outs
patience       = 4

# A trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/jet_finder_b1"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# The tile of release 2.0, unchanged
[[macro]]
name = "jet_tile"
lef  = "build/jet_tile/views/jet_tile.lef"
gds  = "build/jet_tile/final.gds"
lib  = { slow = "build/jet_tile/views/jet_tile_slow.lib", typical = "build/jet_tile/views/jet_tile_typ.lib", fast = "build/jet_tile/views/jet_tile_fast.lib" }
# The tile's own full run, whose drc and lvs passed on this GDS
report = "build/so/jet_tile.full/report.json"

# ---------------------------------------------------------------------------
# Frozen against release 2.0
# ---------------------------------------------------------------------------
# B1 rewires spare cells and the two response buffers in Metal1 to Metal4
# and Via1 to Via3 alone. Every cell, fill included, keeps its master and
# place, and the layers from Metal5 up keep every shape.
[frozen]
start  = "build/jet_finder/final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The test-mode entry comes first, so that it takes the shift mode's resets.
[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "in test mode every asynchronous reset comes straight from its pin through the bypass, and the tester holds both resets released while shifting (specification, section 12)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each domain (specification, section 3.3)"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/jet_finder.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jet_finder.shift.sdc"]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# The tester's scan budget is 2.0 ns each way against clk (aclk for bit 19).
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional port budgets in ns.
[[timing.port]]
name      = "tower_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "jet_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"
