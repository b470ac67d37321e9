PSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(PSE_ROOT)/build
SYNTH_DIR ?= $(BUILD_DIR)/synth

FLOW_HOME ?= /opt/orfs/flow
PLATFORM = ihp-sg13g2
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
NUM_CORES = 4
export FLOW_HOME NUM_CORES

# views read by synthesis
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBERTY = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export SLOW_LIBERTY SRAM_SLOW_LIBERTY TECH_LEF CELL_LEF SRAM_LEF

# sources by level
PSE_TILE_RTL = $(addprefix $(PSE_ROOT)/rtl/, \
  pse_pkg.sv pse_clock_gate.sv pse_reset_relay.sv pse_xorshift64.sv \
  pse_exp_sampler.sv pse_dead_time_filter.sv pse_lane.sv \
  pse_compare_exchange.sv pse_merge_level.sv pse_tile_sort.sv pse_tile.sv)

PSE_TOP_RTL = $(PSE_TILE_RTL) $(addprefix $(PSE_ROOT)/rtl/, \
  pse_sync.sv pse_sram_512x64.sv pse_merge.sv \
  pse_apb_regs.sv pse_cdc_command.sv pse_cdc_status.sv pse_config.sv \
  pse_trigger.sv pse_sweep.sv pse_loader.sv pse_feeder.sv pse_top.sv)

PSE_TILE_SDC = $(PSE_ROOT)/constraints/pse_tile.sdc
PSE_TOP_SDC = $(PSE_ROOT)/constraints/pse_top.sdc

# tile layout
TILE_WORK = $(BUILD_DIR)/pse_tile
TILE_RESULTS = $(TILE_WORK)/results/$(PLATFORM)/pse_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/$(PLATFORM)/pse_tile/base
TILE_CONFIG = $(PSE_ROOT)/flow/pse_tile/config.mk
# the picture script feeds no stage
LAYOUT_SCRIPTS = $(filter-out %/picture.tcl,$(wildcard $(PSE_ROOT)/flow/common/*.tcl))
TILE_FLOW_INPUTS = $(TILE_CONFIG) $(wildcard $(PSE_ROOT)/flow/pse_tile/*.tcl) \
  $(LAYOUT_SCRIPTS) $(PSE_TILE_SDC)
TILE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)


# Stages depend on content stamps rather than file dates. A stamp is rewritten only when the hash of
# its inputs changes, so a new checkout of unchanged sources redoes no stage.
STAMP_DIR = $(BUILD_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).sha
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@cd $(PSE_ROOT) && sha256sum $(patsubst $(PSE_ROOT)/%,%,$(2)) >$$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,synth-tile,$(PSE_TILE_RTL) $(PSE_TILE_SDC) $(PSE_ROOT)/tools/synth.tcl))
$(eval $(call content_stamp,synth-top,$(PSE_TOP_RTL) $(PSE_TOP_SDC) $(PSE_ROOT)/tools/synth.tcl))
$(eval $(call content_stamp,tile-flow,$(TILE_FLOW_INPUTS)))

include $(PSE_ROOT)/tools/tools.mk

.PHONY: synth-tile synth-top floorplan-tile place-tile check-floorplan-tile

synth-tile: $(SYNTH_DIR)/pse_tile.v

synth-top: $(SYNTH_DIR)/pse_top.v

$(TILE_RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/pse_tile.v $(call stamp,tile-flow)
	$(TILE_FLOW) do-yosys do-1_synth do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_FLOW) do-place

floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb

place-tile: $(TILE_WORK)/placed.def $(TILE_WORK)/placed_timing.txt $(TILE_WORK)/placed.png

$(TILE_WORK)/placed.png: $(TILE_WORK)/placed.def $(PSE_ROOT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$$(realpath -m $@) \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  $(PICTURE_EXE) -exit $(PSE_ROOT)/flow/common/picture.tcl
	test -s $@

check-floorplan-tile: $(TILE_WORK)/placed.def
	python3 $(PSE_ROOT)/scripts/check_floorplan.py --config $(TILE_CONFIG) \
	  --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --limits $(PSE_ROOT)/signoff/pse_tile.limits.toml \
	  --synth-area $(SYNTH_DIR)/pse_tile.area

# tile clock tree, routing, fill and GDS
.PHONY: route-tile final-tile

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) do-cts do-route

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.spef &: $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.def
	$(TILE_FLOW) do-gds

$(TILE_WORK)/final.def: $(TILE_RESULTS)/6_final.def
	cp $< $@

$(TILE_WORK)/final.gds: $(TILE_RESULTS)/6_final.gds
	cp $< $@

route-tile: $(TILE_RESULTS)/5_route.odb

final-tile: $(TILE_WORK)/final.def $(TILE_WORK)/final.gds tile-views

# top layout: tile views, floorplan and placement
TOP_WORK ?= $(BUILD_DIR)/pse_top
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pse_top/base
TOP_CONFIG = $(PSE_ROOT)/flow/pse_top/config.mk
TOP_FLOW_INPUTS = $(TOP_CONFIG) $(wildcard $(PSE_ROOT)/flow/pse_top/*.tcl) $(PSE_ROOT)/tools/routed_repair.tcl $(PSE_ROOT)/tools/tools.mk \
  $(LAYOUT_SCRIPTS) $(PSE_TOP_SDC)
TOP_FUNC_SDC = $(PSE_ROOT)/constraints/pse_top.func.sdc
FAST_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYPICAL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist

# The tile's views come from its routed database, so that they carry its tree and extracted wires.
# Name another stage (TILE_ABSTRACT_ODB=$(TILE_RESULTS)/3_place.odb) to start the top ahead of routing.
TILE_VIEW_DIR = $(TILE_WORK)/views
TILE_ABSTRACT_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_VIEWS ?= $(TILE_VIEW_DIR)
SRAM_VIEWS = $(TOP_WORK)/sram_views
TOP_VIEWS = $(TILE_VIEWS)/pse_tile.lef $(TILE_VIEWS)/pse_tile_slow.lib $(TILE_VIEWS)/pse_tile_fast.lib \
  $(TILE_VIEWS)/pse_tile_typ.lib \
  $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib $(SRAM_VIEWS)/$(SRAM_NAME)_fast_1p32V_m55C.lib
TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_WORK)/final.gds SRAM_VIEWS=$(SRAM_VIEWS) $(TOP_LAYOUT_SETTINGS)

.PHONY: tile-views floorplan-top place-top

tile-views: $(TILE_VIEW_DIR)/pse_tile.lef $(TILE_VIEW_DIR)/pse_tile_slow.lib $(TILE_VIEW_DIR)/pse_tile_fast.lib \
  $(TILE_VIEW_DIR)/pse_tile_typ.lib

# One view a session, from a routed database: $(1) cell, $(2) corner, $(3) libraries, $(4) database,
# $(5) SPEF, $(6) SDC, $(7) folder, $(8) 1 to write the abstract LEF as well
CELL_LIBS_slow = $(SLOW_LIBERTY)
CELL_LIBS_fast = $(FAST_LIBERTY)
CELL_LIBS_typ = $(TYPICAL_LIBERTY)
define write_views
	ABSTRACT_CELL=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_LIBS="$(3)" ABSTRACT_ODB=$(4) ABSTRACT_SPEF=$(5) \
	  ABSTRACT_SDC=$(6) ABSTRACT_VIEWS=$(7) ABSTRACT_LEF=$(8) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(PSE_ROOT)/flow/common/abstract.tcl
endef

$(TILE_VIEW_DIR)/pse_tile.lef $(TILE_VIEW_DIR)/pse_tile_slow.lib &: $(TILE_ABSTRACT_ODB) \
    $(PSE_ROOT)/flow/common/abstract.tcl $(PSE_TILE_SDC)
	$(call write_views,pse_tile,slow,$(CELL_LIBS_slow),$<,$(TILE_RESULTS)/6_final.spef,$(PSE_TILE_SDC),$(TILE_VIEW_DIR),1)

$(TILE_VIEW_DIR)/pse_tile_fast.lib $(TILE_VIEW_DIR)/pse_tile_typ.lib: $(TILE_VIEW_DIR)/pse_tile_%.lib: \
    $(TILE_ABSTRACT_ODB) $(PSE_ROOT)/flow/common/abstract.tcl $(PSE_TILE_SDC)
	$(call write_views,pse_tile,$*,$(CELL_LIBS_$*),$<,$(TILE_RESULTS)/6_final.spef,$(PSE_TILE_SDC),$(TILE_VIEW_DIR),0)

# run-time copies of the SRAM's Liberty, with the read data's capacitance limit in pF
$(SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< >$@
	grep -q 'max_capacitance  : 0.064' $@

$(eval $(call content_stamp,top-flow,$(TOP_FLOW_INPUTS)))

$(TOP_RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/pse_top.v $(call stamp,top-flow) $(TOP_VIEWS)
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

place-top: $(TOP_WORK)/placed.def $(TOP_WORK)/placed_timing.txt $(TOP_WORK)/placed.png

$(TOP_WORK)/placed.def: $(TOP_RESULTS)/3_place.odb $(PSE_ROOT)/flow/common/write_def.tcl
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_def.tcl

$(TOP_WORK)/placed_timing.txt: $(TOP_RESULTS)/3_place.odb $(PSE_ROOT)/flow/common/report_placed.tcl $(TOP_FUNC_SDC)
	LAYOUT_ODB=$< LAYOUT_SDC=$(TOP_FUNC_SDC) LAYOUT_CORNER=slow PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(SLOW_LIBERTY) $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib $(TILE_VIEWS)/pse_tile_slow.lib" \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(PSE_ROOT)/flow/common/report_placed.tcl >$@.tmp 2>&1 \
	  && mv $@.tmp $@ && grep '^placed_' $@

$(TOP_WORK)/placed.png: $(TOP_WORK)/placed.def $(PSE_ROOT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$$(realpath -m $@) \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef" \
	  $(PICTURE_EXE) -exit $(PSE_ROOT)/flow/common/picture.tcl
	test -s $@

# top floorplan and scan check
.PHONY: check-floorplan-top

check-floorplan-top: $(TOP_WORK)/placed.def
	python3 $(PSE_ROOT)/scripts/check_floorplan.py --config $(TOP_CONFIG) --def $< \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --lef $(TILE_VIEWS)/pse_tile.lef \
	  --limits $(PSE_ROOT)/signoff/pse_top.limits.toml --synth-area $(SYNTH_DIR)/pse_top.area \
	  --rtl $(PSE_ROOT)/rtl

# top clock tree, routing, fill and GDS
.PHONY: cts-top grt-top route-top final-top

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb | $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib \
    $(SRAM_VIEWS)/$(SRAM_NAME)_fast_1p32V_m55C.lib
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-grt

# Sign-off times the slow corner with the extraction rules' capacitance scaled by 1.12, so the repair
# after detailed routing extracts with a run-time copy scaled the same way.
MAX_RC_RULES = $(BUILD_DIR)/rules/rcx_max.rules
$(MAX_RC_RULES): $(PLATFORM_DIR)/IHP_rcx_patterns.rules $(PSE_ROOT)/flow/common/scale_rules.py
	@mkdir -p $(dir $@)
	python3 $(PSE_ROOT)/flow/common/scale_rules.py $< $@ --factor 1.12

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(MAX_RC_RULES)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef &: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TILE_WORK)/final.gds
	$(TOP_FLOW) do-gds

$(TOP_WORK)/final.def: $(TOP_RESULTS)/6_final.def
	cp $< $@

$(TOP_WORK)/final.gds: $(TOP_RESULTS)/6_final.gds
	cp $< $@

cts-top: $(TOP_RESULTS)/4_cts.odb

grt-top: $(TOP_RESULTS)/5_1_grt.odb

route-top: $(TOP_RESULTS)/5_route.odb

final-top: $(TOP_WORK)/final.def $(TOP_WORK)/final.gds

# flat timing across both levels, on the sign-off runs' netlists and extracted wires
.PHONY: flat-timing
FLAT_DIR = $(BUILD_DIR)/checks/flat_timing
TILE_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/pse_tile
TOP_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/pse_top
FLAT_SLOW_LIBS = $(SLOW_LIBERTY) $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FLAT_FAST_LIBS = $(FAST_LIBERTY) $(PLATFORM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLAT_SLOW_LIBS)"; spef=slow_1p08V_125C; \
	  else libs="$(FLAT_FAST_LIBS)"; spef=fast_1p32V_m40C; fi; \
	  FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_FUNC_SDC) \
	    FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$$spef.spef \
	    FLAT_TILE_NETLIST=$(TILE_SIGNOFF_OUT)/layout/final.v FLAT_TILE_SPEF=$(TILE_SIGNOFF_OUT)/parasitics/$$spef.spef \
	    $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(PSE_ROOT)/scripts/flat_timing.tcl >$(FLAT_DIR)/$$corner.rpt 2>&1 \
	    || status=1; \
	  grep -h '^flat \|ERROR' $(FLAT_DIR)/$$corner.rpt; \
	  grep -q "^flat $$corner setup" $(FLAT_DIR)/$$corner.rpt || status=1; \
	done; exit $$status

# pictures of the routed levels, and the copies that the documents show
.PHONY: pictures doc-images
$(TILE_WORK)/routed.png: $(TILE_WORK)/final.def $(PSE_ROOT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$$(realpath -m $@) \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  $(PICTURE_EXE) -exit $(PSE_ROOT)/flow/common/picture.tcl
	test -s $@

$(TOP_WORK)/routed.png: $(TOP_WORK)/final.def $(PSE_ROOT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$$(realpath -m $@) \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef" \
	  $(PICTURE_EXE) -exit $(PSE_ROOT)/flow/common/picture.tcl
	test -s $@

pictures: $(TILE_WORK)/routed.png $(TOP_WORK)/routed.png

doc-images: pictures
	cp $(TILE_WORK)/routed.png $(PSE_ROOT)/doc/images/pse_tile_routed.png
	cp $(TOP_WORK)/routed.png $(PSE_ROOT)/doc/images/pse_top_routed.png

# hand-off views of the top for the chip top: GDS, LEF, one Liberty a corner (each from a session of
# its own), netlist, extracted wires and constraints
.PHONY: handoff
HANDOFF_DIR = $(BUILD_DIR)/handoff
TOP_SRAM_LIBS_slow = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
TOP_SRAM_LIBS_fast = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
TOP_SRAM_LIBS_typ = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

$(HANDOFF_DIR)/pse_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(PSE_ROOT)/flow/common/abstract.tcl \
    $(PSE_TOP_SDC) $(TILE_VIEWS)/pse_tile_%.lib
	$(call write_views,pse_top,$*,$(CELL_LIBS_$*) $(TOP_SRAM_LIBS_$*) $(TILE_VIEWS)/pse_tile_$*.lib,$<,$(TOP_RESULTS)/6_final.spef,$(PSE_TOP_SDC),$(HANDOFF_DIR),$(if $(filter slow,$*),1,0))

handoff: $(HANDOFF_DIR)/pse_top_slow.lib $(HANDOFF_DIR)/pse_top_fast.lib $(HANDOFF_DIR)/pse_top_typ.lib final-top
	cp $(TOP_WORK)/final.gds $(HANDOFF_DIR)/pse_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/pse_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/pse_top.spef
	cp $(PSE_ROOT)/constraints/pse_top.sdc $(PSE_ROOT)/constraints/pse_top.func.sdc $(PSE_ROOT)/constraints/pse_top.shift.sdc $(HANDOFF_DIR)/
	test -s $(HANDOFF_DIR)/pse_top.lef
