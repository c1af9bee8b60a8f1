# The top after its metal-only decode-error fix (revision B1): the same limits as jet_finder.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.20]

[[timing.port]]
name = "tower_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "jet_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_event_cycles"
max = 160

[[goal]]
figure = "bench_ring_latency"
max = 48

# Outline at RTL freeze: tiles at 58% and the top's own area at 53% gave a die
# of 5,795,560 um2; the bound allows the outline to be reshaped to 3:1 at the
# same utilization.
[[goal]]
figure = "die_area_um2"
max = 5900000

# Outline about 3:1, tiles in a row along the north edge.
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.9
max = 3.1
