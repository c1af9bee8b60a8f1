kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.20]

# Tile outline at RTL freeze: 884,161 um2 at 58% utilization; the bound allows
# a reshaped tile of the same utilization.
[[goal]]
figure = "die_area_um2"
max = 900000
