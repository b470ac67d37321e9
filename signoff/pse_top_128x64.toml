include = "signoff/pse_top_128x64.limits.toml"
design = "designs/pse_top_128x64.json"
# the top is large: every tool gets three times its usual time
patience = 3

[vars]
tile_views = "build/1.6/pse_tile/views"

[files]
synth = "build/1.5/synth/pse_top_128x64.v"
def = "build/1.5/pse_top_128x64/final.def"
gds = "build/1.5/pse_top_128x64/final.gds"

# the derivative's goals on its own workload, each tile counted from its own run: own cells at most
# 47.5 mW, and cell area at most 5% above release 1.4's top (681,287 um2)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 47.5

[[goal]]
figure = "cell_area_um2"
max = 715350

# The whole top at the placed trial's estimate plus 5% (specification, Release 1.5, Budgets): release
# 1.4's own cells (42.28 mW) scaled by the trial's 8.5% more own-cell power than 1.4's tree-built top at
# one activity (45.88 mW), the tiles' 94.23 mW, and the SRAMs' 35.25 mW scaled by the 1024x64 macro's
# read energy against the 512x64's in the kit's Liberty (91.83 and 68.90 pJ, 46.98 mW): 187.09 mW.
[[goal]]
figure = "power_mw"
max = 196.4

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# release 1.4's routed tile: its views, its GDS and its own 128 MHz sign-off run
[[macro]]
name = "pse_tile"
gds = "build/1.6/pse_tile/final.gds"
report = "build/signoff/pse_tile/report.json"
lef = "$tile_views/pse_tile.lef"
lib = { slow = "$tile_views/pse_tile_slow.lib", typical = "$tile_views/pse_tile_typ.lib", fast = "$tile_views/pse_tile_fast.lib" }

# 128 MHz, the derivative's only grade
[[mode]]
name = "func"
sdc = ["constraints/pse_top_128x64.func.sdc"]
vars = { PSE_CLK_PERIOD = "7.8125" }

[[mode]]
name = "shift"
sdc = ["constraints/pse_top_128x64.shift.sdc"]
vars = { PSE_CLK_PERIOD = "7.8125" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow; the clock gates' test enables follow scan_en"

# clock-domain crossings (specification, Staged registers and COMMIT; Status transfer)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_command.acknowledge_q", "u_cdc_command.busy_q", "u_cdc_command.request_q", "u_cdc_status.acknowledge_q",
  "u_cdc_status.request_q", "u_cdc_status.running_q"]
reason = "handshake toggles of the command and status transfers, and the running flag, each into a two-stage pse_sync in the other domain"

# the core's relayed reset clears the apb side's view of it, a two-stage pse_sync whose input is tied high
[[crossing]]
scheme = "reset"
from = ["u_relay_config.relay_q"]
reason = "the core's reset, asserted at once and released through two pclk stages into the command policy (specification, Refresh after resets)"

# the core's reset synchronizer clears the apb side's early view of the core's reset, a two-stage pse_sync
# whose input is tied high, ahead of the relays
[[crossing]]
scheme = "reset"
from = ["u_sync_core.q"]
reason = "the core's reset from its synchronizer, asserted at once and released through two pclk stages; the policy judges on it which reset ended last (specification, Refresh after resets)"

# in test mode the relays and the early view pass rst_n itself
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc_command.u_live_sync.q", "u_cdc_command.u_live_sync.stage1", "u_cdc_command.u_early_sync.q",
  "u_cdc_command.u_early_sync.stage1"]
modes = ["shift"]
reason = "in test mode the core's reset is rst_n itself, which clears the apb side's two views of it, each a two-stage pse_sync whose input is tied high"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_command.hold_seeds", "u_cdc_command.hold_restart", "u_cdc_command.hold_dead_time",
  "u_cdc_command.hold_buffer_select", "u_cdc_command.hold_commit", "u_cdc_command.hold_reset_set"]
reason = "COMMIT payload in pclk hold registers that stay unchanged until the core's acknowledge has returned; the core takes it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.hold_status"]
reason = "status words in core-domain hold registers that stay unchanged while a transfer is in flight; the APB side copies them on its synchronized request"

# group bit 9 one register short of the tile's group line must fail the group-order check
[[fault]]
patch = "tests/faults/group_line_short.patch"
fails = "bench"

# a load count without its bit 12 must fail the loader checks of a full 4,096-word load
[[fault]]
patch = "tests/faults/load_count_bit12.patch"
fails = "bench"

# the ID's part field at 0, the standard part's, must fail every ID check
[[fault]]
patch = "tests/faults/id_part_zero.patch"
fails = "bench"

# the saturation of DROPPED_TRIGGERS turned back into the 1.0 wrap must fail the testbench
[[fault]]
patch = "tests/faults/dropped_triggers_wrap.patch"
fails = "bench"

# one register stage more on the drive-line path must fail the testbench at its latency check
[[fault]]
patch = "tests/faults/drive_stage.patch"
fails = "bench"

# an E10 slot gate that opens one cycle late must fail the testbench
[[fault]]
patch = "tests/faults/merge_gate_late.patch"
fails = "bench"

# an empty drive slot that shows the data held in the last merge stage must fail the testbench
[[fault]]
patch = "tests/faults/held_slot_drive.patch"
fails = "bench"
