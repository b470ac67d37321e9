PSE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../../..)
export PSE_FLOW = $(PSE_ROOT)/flow/head
export PSE_ROOT

export DESIGN_NAME = pse_top_128x64
export DESIGN_NICKNAME = pse_top_128x64
export PLATFORM = ihp-sg13g2

# synthesis runs ahead of the flow, with the tiles and SRAMs as black boxes
export VERILOG_FILES = $(PSE_ROOT)/rtl/pse_top.sv
export SYNTH_NETLIST_FILES = $(PSE_ROOT)/build/1.5/synth/pse_top_128x64.v
# The flow copies its SDC away from the constraints folder, so it reads the standard top's, which the
# derivative's includes, with the derivative's period given by the build.
export SDC_FILE = $(PSE_ROOT)/constraints/pse_top.sdc
export PSE_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PSE_FLOW)/common/load_constraints.tcl

# Hardened tile and SRAM views. The SRAM's Liberty gives the read data's capacitance limit in farads
# (6.4e-14) under a pF unit, which no wire meets, so repair buffered every read pin. The flow reads
# copies with the limit at 0.064 pF, the last load of the SRAM's own delay tables.
TILE_VIEWS ?= $(PSE_ROOT)/build/$(HEAD_RELEASE)/pse_tile/views
SRAM_VIEWS ?= $(PSE_ROOT)/build/1.5/pse_top_128x64/sram_views
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/pse_tile.lef
TILE_GDS ?= $(PSE_ROOT)/build/$(HEAD_RELEASE)/pse_tile/final.gds
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(TILE_GDS)

# corners, each with its macro views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/pse_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/pse_tile_fast.lib

# The outline is derived in outline.tcl from the netlist and the macro views. Each tile row holds its
# two SRAMs side by side, which with release 1.4's west band and merge column fixes the core's width,
# and the height puts the top's own cells (scan flops counted) with the SRAMs and their halos at 62%
# of the core outside the tiles. The aspect ratio that follows (specification, Derivative floorplan)
# is held to within the tolerance. Tiles are stacked with channels of at most 30 um between them.
export TOP_UTILIZATION = 0.62
export WEST_BAND = 255.84
export MERGE_COLUMN = 418.08
export TOP_ASPECT = 1.73
export TOP_ASPECT_TOLERANCE = 0.03
export TILE_CHANNEL = 30
export CORE_MARGIN = 10
export SRAM_HALO = 20
export PRE_FLOORPLAN_TCL = $(PSE_FLOW)/pse_top_128x64/outline.tcl
# the ID bits' tie cells, part field included, are held ahead of the flow's tie repair
export FOOTPRINT_TCL = $(PSE_FLOW)/pse_top_128x64/id_ties.tcl
export ID_TIES = 32

# tracks on the cells' grid, and signal layers
export MAKE_TRACKS = $(PSE_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(PSE_FLOW)/common/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Floorplan hooks: scan flops go in before the grid is built. Every macro is placed by script, and
# the SRAM halos are hard blockages, so the macro placer adds no halo of its own (it would close
# the channels between the tiles).
export POST_FLOORPLAN_TCL = $(PSE_FLOW)/common/scan_swap.tcl
export IO_CONSTRAINTS = $(PSE_FLOW)/pse_top_128x64/pins.tcl
export MACRO_PLACEMENT_TCL = $(PSE_FLOW)/pse_top_128x64/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(PSE_FLOW)/pse_top/rows.tcl
export PDN_TCL = $(PSE_FLOW)/pse_top/pdn.tcl

# Spare groups for later metal-only releases go in on the grid before any cell is placed, so that the
# read channels and the merge band get theirs on the grid too; placement then works round them.
export POST_PDN_TCL = $(PSE_FLOW)/common/spare_cells.tcl
export SPARE_DISTANCE = 150
export SPARE_TABLE = $(WORK_HOME)/spares.tsv

# Scan: chains 0 to 15 run through a tile's chain first and then top clk flops, and pclk takes chains
# 18 and 19, so no chain is much longer than another. Flops are stitched by location after a first
# global placement, one clock domain a chain, counting the tile's flops from its stitch report.
export SCAN_ENABLE = scan_en
# the shift mode's constraints for the hold repair after the tree and after routing, in which the chains
# and the scan_en tree are held
export SHIFT_SDC = $(PSE_ROOT)/constraints/pse_top_128x64.shift_hold.sdc
# setup in that mode, scan_en's tree to the tester's 20 ns budget included, is repaired first to this margin
export SHIFT_SETUP_MARGIN = 3.0
export SCAN_CHAIN_CLOCKS = 0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 clk 13 clk 14 clk 15 clk 16 clk 17 clk 18 pclk 19 pclk
export SCAN_BLOCK_REPORTS = pse_tile $(TILE_VIEWS)/../reports/$(PLATFORM)/pse_tile/base/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PSE_FLOW)/common/scan_stitch.tcl

# Every relay with more reset pins than the fan-out limit (the merge's 2,644, the feeders' 173 each, the
# configuration's 112, the loader's 91 and the sweep's 81; the trigger's 3 stay on their net) sends its
# reset through a balanced tree built by place before the flow's repair, which had chained 725 buffers
# up to 46 deep on the merge's (runs/20), and about 40 deep on a feeder's and on the sweep's, past their
# recovery time (runs/39).
export RESET_TREE_RELAYS = u_relay_merge.relay_q* u_relay_feeder0.relay_q* u_relay_feeder1.relay_q* \
  u_relay_feeder2.relay_q* u_relay_feeder3.relay_q* u_relay_config.relay_q* u_relay_loader.relay_q* \
  u_relay_sweep.relay_q*
export RESET_TREE_FANOUT = 8
export RESET_TREE_SPAN = 400
export RESET_TREE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_RESIZE_TCL = $(PSE_FLOW)/pse_top/reset_tree.tcl

# SRAM read registers and east port registers fixed at their pins, then the units fenced into their
# bands and channels until the cells are legal
export POST_MACRO_PLACE_TCL = $(PSE_FLOW)/pse_top/registers.tcl
export POST_TAPCELL_TCL = $(PSE_FLOW)/pse_top_128x64/regions.tcl
export PORT_BUFFER_STRIP = 10
export POST_DETAIL_PLACE_TCL = $(PSE_FLOW)/pse_top/detail_place.tcl

# placement
export PLACE_DENSITY = 0.62
export APB_UTILIZATION = 0.40
# the merge from E10 on, in a band over the middle half of the core
export MERGE_BAND_BOTTOM = 0.25
export MERGE_BAND_TOP = 0.75
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PSE_FLOW)/common/clone_registers.tcl
# registers copied from placed timing after detailed placement (detail_place.tcl), as at the tile
export CLONE_SLACK_MARGIN = 0.95
export CLONE_SPREAD = 150

# Setup repair after detailed placement, with the fences gone. The test ports are constant in the
# flow SDC and get their buffer trees from repair_design alone.
export PLACE_SETUP_MARGIN = 0.3
export TEST_PORTS = scan_en test_mode

# The placer's own timing repairs strung the merge reset into a chain of some 200 buffers, so the
# netlist is left alone there and repaired by the steps that follow.
export GPL_KEEP_OVERFLOW = 0

# Clock tree, bound by the library's fan-out limit of 8. Where the tree builder could not keep cells
# within CTS_BUF_DISTANCE (across the macros; cells stood 257 to 518 um apart on this die), it may keep
# to one cell family: the standard top's builder, so placed, built 2,108 buffers and no inverters (clk
# latency 5.3 ns). The cells it may use are named, inverters with the buffers. A distance of 600 um,
# which the builder kept, gave a tree 2.3 ns deep at slow, from which two SRAMs could hang no more than
# 0.5 and 0.6 ns early, and their read registers missed setup by up to 0.35 ns; at 100 um the tree is
# about 2.7 ns deep.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 \
  sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
# repair after global routing only where the estimate misses by more than 0.3 ns
export GRT_SETUP_MARGIN = -0.3

# routing and fill
# Signals run north to south on Metal2 and Metal4 only, and the merge column's key buses and the
# loader and configuration wires in the gap beside the SRAMs need most of those tracks. Region cuts
# there only took capacity away, so the upright layers give up less everywhere (runs/19).
export PRE_GLOBAL_ROUTE_TCL = $(PSE_FLOW)/pse_top/global_route.tcl
export METAL2_ADJUSTMENT = 0.35
export METAL4_ADJUSTMENT = 0.10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# clock tree and repair after it
# The SRAM clock pins are off the net while the tree is built and join it after, ahead of their
# read registers by SRAM_CLOCK_ADVANCE at the slow corner. At 7.1428 ns the read path is 0.33 ns
# short without it, so the advance covers that and the wire and skew of the channel. Each SRAM hangs
# from a tree net through a buffer every HANG_SPAN um, since the nets that early lie far from the
# macros. The tile clk pins stay on, and the builder reaches each early by the tile's insertion delay.
export SRAM TILE_VIEWS
export PRE_CTS_TCL = $(PSE_FLOW)/pse_top/cts.tcl
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew 0.15 -buf_list {$(CTS_BUF_LIST)}
export SRAM_CLOCK_ADVANCE = 1.1
export HANG_SPAN = 400
export HANG_TAP_BUFFER = sg13g2_buf_2
export HANG_BUFFER = sg13g2_buf_8
export HANG_STAGE_DELAY = 0.15
export HANG_MAX_SLEW = 0.15
# The synchronizer's paths to the relays kept 2.9 ns of setup slack in run 34, while its early clock cut
# the rst_n recovery check to 0.93 ns and made it the port-skew outlier (0.485 of 0.5 ns). It stays on
# the tree; a value above 0 hangs it that much early again.
export RESET_SYNC_CELLS = u_sync_core.q*
export RESET_SYNC_ADVANCE = 0
export POST_CTS_TCL = $(PSE_FLOW)/pse_top/post_cts.tcl

# global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(PSE_FLOW)/pse_top/route.tcl

# Repair after detailed routing on OpenROAD's extraction, one corner a file, as sign-off extracts. Two
# rounds at most, each routed again and extracted; setup and hold margins against that extraction.
export POST_DETAIL_ROUTE_TCL = $(PSE_FLOW)/common/routed_stage.tcl
export ROUTED_ROUNDS = 2
# After each round's repairs the shift mode's setup is repaired again on the extraction (routed_shift.tcl).
export ROUTED_AFTER_REPAIR_TCL = $(PSE_FLOW)/pse_top_128x64/routed_shift.tcl
export ROUTED_SHIFT_SETUP_MARGIN = 1.0
export ROUTED_SETUP_MARGIN = 0.03
export ROUTED_HOLD_MARGIN = 0.05

# Area recovery after the routed repair is left out at the top. Tried on the first 1.3 top, it took out
# 2,515 um2 of timing buffers on slack-rich paths, but once those nets were routed again setup fell from
# +0.047 to -0.200 ns with 6 slew and 2 capacitance misses, which its estimates between batches missed.
export RECOVER_AREA = 0
export RECOVER_DIR = $(RESULTS_DIR)/recover
export RECOVER_SYNTH_NETLIST = $(SYNTH_NETLIST_FILES)
export RECOVER_KEEP_SETUP = 0.02
export RECOVER_KEEP_HOLD = 0.03
# Only timing repair's buffers are taken out at the top: its slew and capacitance buffers sit on long
# wires, where every trial removal broke a limit.
export RECOVER_BUFFERS = ^rebuffer\d+$$
export RECOVER_BATCH = 128
export RECOVER_MAX_SPAN = 150

# After the tree is built, single-load tree cells are removed and the rest sized down while every clock
# pin's slew and each clock's skew allow (common/clock_tree_trim.tcl).
export TREE_TRIM_CORNER = slow
export TREE_TRIM_SINK_SLEW = 0.10
export TREE_TRIM_TREE_SLEW = 0.15
export TREE_TRIM_FANOUT = 8
export TREE_TRIM_MAX_SKEW = 0.15
# Removal first: sizing first left the top's clk skew at 0.207 against 0.163 ns for the same clock
# power.
export TREE_TRIM_ORDER = remove size

# Once the SRAMs hang from the trimmed tree, the drivers of the nets they tap are sized up for the added
# load, and each leaf whose registers sit more than CLOCK_BALANCE_WINDOW off the clock's mean has its
# driver sized toward it, or a delay buffer where an early leaf is already at the smallest size, while
# the clock's skew is over CLOCK_BALANCE_SKEW (common/clock_balance.tcl).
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
