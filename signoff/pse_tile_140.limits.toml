# the 140 MHz speed grade of the tile: the same outline, layers, grid and drop as the 128 MHz grade
kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# outline at RTL freeze: 62% utilization of the synthesized cells with scan flops
[[goal]]
figure = "die_area_um2"
max = 458200
