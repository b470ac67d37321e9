PSE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../../..)
export PSE_FLOW = $(PSE_ROOT)/flow/head

export DESIGN_NAME = pse_tile
export DESIGN_NICKNAME = pse_tile
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# synthesis runs ahead of the flow, which takes its netlist as it is
export VERILOG_FILES = $(PSE_ROOT)/rtl/pse_tile.sv
export SYNTH_NETLIST_FILES = $(PSE_ROOT)/build/$(HEAD_RELEASE)/synth/pse_tile.v
export SDC_FILE = $(PSE_ROOT)/constraints/pse_tile.sdc
export PSE_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PSE_FLOW)/common/load_constraints.tcl

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The tile is 114 rows high, so that a tile and its 30 um channel take the height of its SRAM pair
# (2 x 191.34 um facing a 40 um read channel, with 20 um halos). The width then puts the first
# synthesis's area with scan flops swapped in (253,507 + 23,072 um2) at 62% of the core:
# 446,094 um2 / 430.92 um, rounded up to 2,157 sites. The margins hold the edge pins and no ring.
export TILE_ROWS = 114
export TILE_SITES = 2157
export TILE_UTILIZATION = 62
export CORE_AREA = 4.80 3.78 1040.16 434.70
export DIE_AREA = 0 0 1044.96 438.48

# tracks on the cells' grid, and signal layers
export MAKE_TRACKS = $(PSE_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(PSE_FLOW)/common/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# floorplan hooks: scan flops go in before the grid is built
export POST_FLOORPLAN_TCL = $(PSE_FLOW)/pse_tile/floorplan.tcl
export PDN_TCL = $(PSE_FLOW)/pse_tile/pdn.tcl
# A via stack every 63 sites feeds each rail over at most 15 um, far inside the 1% drop of the tile.
export TILE_RAIL_VIA_PITCH = 30.24
# Metal4 straps, a VDD and VSS pair every four stack columns, join the rail straps of each net.
export TILE_JOIN_PITCH = 120.96
export TILE_JOIN_WIDTH = 1.0

# scan
export SCAN_CHAINS = 4
export SCAN_ENABLE = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PSE_FLOW)/common/scan_stitch.tcl

# pins by edge, placed after the chains are stitched
export PINS_WEST = fd_* cfg_* seed_*
# 158 west pins at two Metal3 tracks each need 133 um
export WEST_PIN_WINDOW = 180
export PINS_EAST = ev_*
export PINS_SOUTH = clk rst_n scan_en test_mode scan_in* scan_out*
export PRE_IO_PLACEMENT_TCL = $(PSE_FLOW)/pse_tile/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_PINS_ARGS = -corner_avoidance 10

# placement
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PSE_FLOW)/common/clone_registers.tcl
# registers copied from placed timing: launch slack under the largest drop from placed to sign-off
# slack seen here, loads spread over 150 um (runs/21)
export POST_DETAIL_PLACE_TCL = $(PSE_FLOW)/pse_tile/detail_place.tcl
export CLONE_SLACK_MARGIN = 0.30
export CLONE_SPREAD = 150

# clock tree, bound by the library's fan-out limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PSE_FLOW)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(PSE_FLOW)/common/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# tree, routing and final report
# Without a bound on skew the tree builder trades skew for slack, which moves the registers on port paths
# away from the mean arrival that the port budgets count from. Timed at 7.1428 ns it also built 970 tree
# cells for the 1,548 sinks, against 415 with -no_timing at the same skew after the trim.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew 0.2 -no_timing
export POST_GLOBAL_ROUTE_TCL = $(PSE_FLOW)/pse_tile/route.tcl
# repair after global routing only where the estimate misses by more than 0.3 ns
export GRT_SETUP_MARGIN = -0.3

# After detailed routing, timing repair on OpenROAD's extraction, one corner a file, as sign-off extracts,
# then repair buffers and upsized cells on paths with over 1 ns of setup slack taken back in order of
# delay gained per area saved, while setup and hold keep the margins below.
export POST_DETAIL_ROUTE_TCL = $(PSE_FLOW)/common/routed_stage.tcl
export ROUTED_ROUNDS = 2
export ROUTED_SETUP_MARGIN = 0.03
export ROUTED_HOLD_MARGIN = 0.05
export RECOVER_AREA = 1
export RECOVER_DIR = $(RESULTS_DIR)/recover
export RECOVER_SYNTH_NETLIST = $(SYNTH_NETLIST_FILES)
export RECOVER_KEEP_SETUP = 0.02
export RECOVER_KEEP_HOLD = 0.03

# the flow's own static drop, at the typical supply, against the tile's 1% share
export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0
export POST_FINAL_REPORT_TCL = $(PSE_FLOW)/pse_tile/final_report.tcl

# After the tree is built, single-load tree cells are removed and the rest sized down while every clock
# pin's slew and each clock's skew allow (common/clock_tree_trim.tcl).
export TREE_TRIM_CORNER = slow
export TREE_TRIM_SINK_SLEW = 0.10
export TREE_TRIM_TREE_SLEW = 0.15
export TREE_TRIM_FANOUT = 8
export TREE_TRIM_MAX_SKEW = 0.15
# Sizing first: removal first left the tile's clock power 0.20 mW higher for six fewer single-load
# cells, with the same skew.
export TREE_TRIM_ORDER = size remove

# Then each leaf whose registers sit more than CLOCK_BALANCE_WINDOW off the clock's mean has its driver
# sized toward it, or a delay buffer where an early leaf is already at the smallest size, while the
# clock's skew is over CLOCK_BALANCE_SKEW (common/clock_balance.tcl).
export CLOCK_BALANCE_WINDOW = 0.04
export CLOCK_BALANCE_SKEW = 0.08
export CLOCK_BALANCE_ROUNDS = 4
export CLOCK_BALANCE_DELAY_CELL = sg13g2_buf_1

# Once the tree is built, each chain is ordered by clock branch, gate subtrees together, and by place
# within a branch (common/scan_reorder.tcl); its ports and length stay. A step to another gate's branch
# counts as 100 um more wire.
export SCAN_REORDER_ORDER = branch
export SCAN_REORDER_SLACK = 4
export SCAN_REORDER_GATE_PENALTY = 100
