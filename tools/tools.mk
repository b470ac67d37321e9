SYNTH_EXE = gatesyn
LAYOUT_EXE = /usr/local/bin/laypnr
SIM_EXE = poppy
EQUIV_EXE = eqcheck
PICTURE_EXE = openroad

# the ORFS make flow, run from its own folder with the layout tool in place of openroad
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  OPENROAD_EXE=$(LAYOUT_EXE) PNR_TOOL=laypnr NUM_CORES=$(NUM_CORES)

# the layout tool's own extraction settings, read wherever the flow loads a design
export EXTRACTION_SETUP = $(PSE_ROOT)/tools/extraction.tcl

# The released top's merge stages end near the period, and repair at global route left -0.43 ns. After
# detailed routing the layout tool repairs on extracted wires and routes the changed nets again (runs/14).
ifeq ($(LAYOUT),released)
TOP_LAYOUT_HOOKS = $(PSE_ROOT)/tools/routed_repair.tcl
TOP_LAYOUT_SETTINGS = POST_DETAIL_ROUTE_TCL=$(PSE_ROOT)/tools/routed_repair.tcl ROUTED_MAX_RULES=$(MAX_RC_RULES) \
  ROUTED_MIN_RULES=$(MIN_RC_RULES) ROUTED_AREA_PER_PERIOD=20 ROUTED_SETUP_MARGIN=0.05 ROUTED_HOLD_MARGIN=0.10
endif

# synthesis of a level: $(1) level, $(2) folder, $(3) SDC, $(4) sources
define synthesize
	@mkdir -p $(2)
	$(SYNTH_EXE) $(PSE_ROOT)/tools/synth.tcl $(1) $(2) $(3) $(4) \
	  >$(2)/$(1).log 2>&1; status=$$?; cat $(2)/$(1).log; exit $$status
endef

# synthesis, one netlist a level, the top from its base release's sources
$(SYNTH_DIR)/pse_tile.v: $(call stamp,synth-tile)
	$(call synthesize,pse_tile,$(SYNTH_DIR),$(PSE_TILE_SDC),$(TILE_SYNTH_RTL))

$(SYNTH_DIR)/pse_top.v: $(call stamp,synth-top)
	$(call synthesize,pse_top,$(SYNTH_DIR),$(PSE_TOP_SDC),$(TOP_BASE_RTL))

# the layout tool's databases are read back only by itself, so DEF and timing come from it
$(TILE_WORK)/placed.def: $(TILE_RESULTS)/3_place.odb $(PSE_ROOT)/flow/common/write_def.tcl
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_def.tcl

$(TILE_WORK)/placed_timing.txt: $(TILE_RESULTS)/3_place.odb $(PSE_ROOT)/flow/common/report_placed.tcl
	LAYOUT_ODB=$< LAYOUT_SDC=$(PSE_TILE_SDC) LAYOUT_CORNER=slow \
	  SLOW_LIBS="$(SLOW_LIBERTY)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(PSE_ROOT)/flow/common/report_placed.tcl \
	  >$@.log 2>&1; status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@
include $(PSE_ROOT)/tools/equiv.mk
include $(PSE_ROOT)/tools/sim.mk
