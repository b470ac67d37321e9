include = "signoff/pse_tile.limits.toml"
design = "designs/pse_tile.json"

[files]
synth = "build/1.6/synth/pse_tile.v"
def = "build/1.6/pse_tile/final.def"
gds = "build/1.6/pse_tile/final.gds"

# release 1.3's power goal on the tile's own workload (1.3: 23.17 mW), and cell area at most 5% above 1.3's
# 286,913 um2
[[goal]]
figure = "power_mw"
max = 24.3

[[goal]]
figure = "cell_area_um2"
max = 301250

# the 128 MHz grade's period (constraints, Speed grades)
[[mode]]
name = "func"
sdc = ["constraints/pse_tile.func.sdc"]
vars = { PSE_CLK_PERIOD = "7.8125" }

[[mode]]
name = "shift"
sdc = ["constraints/pse_tile.shift.sdc"]
vars = { PSE_CLK_PERIOD = "7.8125" }

# port budgets from the top's floorplan and clock plan (specification, Timing budgets)
[[timing.port]]
name = "fd_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 5.8]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow"

# one register stage more on the event outputs must fail the tile testbench at its latency check
[[fault]]
patch = "tests/faults/tile_event_stage.patch"
fails = "bench"

# the lane's entry gate opening one cycle late must fail the tile testbench
[[fault]]
patch = "tests/faults/tile_gate_late.patch"
fails = "bench"
