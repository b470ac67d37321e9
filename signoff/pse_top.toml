include = "signoff/pse_top.limits.toml"
design = "designs/pse_top.json"
# the top is large: every tool gets three times its usual time
patience = 3

[vars]
tile_views = "build/pse_tile/views"

[files]
synth = "build/eco/synth/pse_top.v"
def = "build/eco/pse_top/final.def"
gds = "build/eco/pse_top/final.gds"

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

# Release 1.1 is an ECO on the 1.0 routed top: its ports, pins, outline, placement and clock tree stay
[frozen]
start = "build/pse_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except: the 32 gates of the 1.0 drop counter's next-state logic, swept once its new cone drove the registers,
# and the spare groups' scan flops, which sit off the clock tree with their clock pins tied low
except = [
  "spare_*_flop",
  "_30716_", "_30738_", "_30739_", "_30742_", "_30743_", "_30746_", "_30747_", "_30718_", "_30720_",
  "_30722_", "_30726_", "_30727_", "_30729_", "_30731_", "_30734_", "_30735_", "_30736_", "_30740_",
  "_30744_", "_30745_", "_30724_", "_30732_", "_30741_", "_30737_", "_30733_", "_30730_", "_30728_",
  "_30725_", "_30721_", "_30719_", "_30717_", "_30715_"
]
reason = "release 1.1 changes DROPPED_TRIGGERS by a functional ECO on the released 1.0 routed top; the old counter logic is removed"

# the saturation of DROPPED_TRIGGERS turned back into the 1.0 wrap must fail the testbench
[[fault]]
patch = "tests/faults/dropped_triggers_wrap.patch"
fails = "bench"
