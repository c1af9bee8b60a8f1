# ---------------------------------------------------------------------------
# jet_finder.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include        = ["signoff/jet_finder.limits.toml", "signoff/jet_finder.power.toml"]
design         = "designs/jet_finder.json"
related_clocks = [["clk", "aclk"]]
# The flat top with four tiles runs the decks for well over the default time-outs
patience       = 4

# A trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/jet_finder"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

[[macro]]
name = "jet_tile"
lef  = "build/jet_tile/views/jet_tile.lef"
gds  = "build/jet_tile/final.gds"
lib  = { slow = "build/jet_tile/views/jet_tile_slow.lib", typical = "build/jet_tile/views/jet_tile_typ.lib", fast = "build/jet_tile/views/jet_tile_fast.lib" }
# The tile's own full run, whose drc and lvs passed on this GDS
report = "build/so/jet_tile.full/report.json"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------
# Revision B keeps release 1.0's ports, pins and outline, so that it drops in
# for either earlier release. The start is release 1.0's die area, rows,
# pins and placed cells without nets or fill (signoff/start/jet_finder.def),
# with the stored core area of its final database set from the macro list,
# because a DEF carries none and read_def takes the core from the rows,
# which cover only the band. make writes it into build/start. The places of
# the tiles and memories are held by the floorplan check.
[frozen]
start = "build/start/jet_finder.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0 (interface, section 4.1)"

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
