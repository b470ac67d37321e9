# the 128 x 64 derivative's top: the standard part's clocks, modes and port budgets at 128 MHz; a map of
# 8,192 pixels; the outline of its own floorplan at 62%, held to 7.0 mm2
kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[timing]
max_delay_ns = 7.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "drv_*"
modes = ["func"]
output_ns = [0.0, 5.08]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "laser_trig"
modes = ["func"]
input_ns = [0.0, 5.08]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_latency_cycles"
max = 21

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "lane_cycles_per_pixel"
value = "bench_sweep_cycles * bench_lanes / 8192"
max = 1.0

# outline: the four release 1.4 tiles, and the top's cells with SRAMs and halos at 62%, wider east to west
[[goal]]
figure = "die_area_um2"
max = 7000000
