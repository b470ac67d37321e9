include = "signoff/pse_top.limits.toml"
design = "designs/pse_top.json"
# the top is large: every tool gets three times its usual time
patience = 3

[vars]
tile_views = "build/pse_tile/views"

[files]
synth = "build/metal/synth/pse_top.v"
def = "build/metal/pse_top/final.def"
gds = "build/metal/pse_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the routed tile: its views, its GDS and its own sign-off run
[[macro]]
name = "pse_tile"
gds = "build/pse_tile/final.gds"
report = "build/signoff/pse_tile/report.json"
lef = "$tile_views/pse_tile.lef"
lib = { slow = "$tile_views/pse_tile_slow.lib", typical = "$tile_views/pse_tile_typ.lib", fast = "$tile_views/pse_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow; the clock gates' test enables follow scan_en"

# clock-domain crossings (specification, Staged registers and COMMIT; Status transfer)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_command.acknowledge_q", "u_cdc_command.busy_q", "u_cdc_command.request_q", "u_cdc_status.acknowledge_q",
  "u_cdc_status.request_q", "u_cdc_status.running_q", "u_config.cfg_ready"]
reason = "handshake toggles of the command and status transfers, the running flag and the core's ready flag, each into a two-stage pse_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_command.hold_seeds", "u_cdc_command.hold_restart", "u_cdc_command.hold_dead_time",
  "u_cdc_command.hold_buffer_select", "u_cdc_command.hold_commit"]
reason = "COMMIT payload in pclk hold registers that stay unchanged until the core's acknowledge has returned; the core takes it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.hold_status"]
reason = "status words in core-domain hold registers that stay unchanged while a transfer is in flight; the APB side copies them on its synchronized request"

# Release 1.2 changes the 1.1 routed top in metal only: every cell stays, and the masks above Metal3 too
[frozen]
start = "build/eco/pse_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 adds the ID register on release 1.1's spare cells, with wires and vias up to Metal3 alone"

# the saturation of DROPPED_TRIGGERS turned back into the 1.0 wrap must fail the testbench
[[fault]]
patch = "tests/faults/dropped_triggers_wrap.patch"
fails = "bench"

# the minor field of ID at 3 instead of 2 must fail the testbench
[[fault]]
patch = "tests/faults/id_minor_bit.patch"
fails = "bench"

# one register stage more on the drive-line path must fail the testbench at its latency check
[[fault]]
patch = "tests/faults/drive_stage.patch"
fails = "bench"
