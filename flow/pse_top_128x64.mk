# The 128 x 64 derivative (release 1.5): the top's RTL under its own name (scripts/derive_top.py)
# with its own part package and 1024x64 SRAMs,
# laid out anew around the head's tile, which is release 1.4's. It runs at 128 MHz only, so every
# stage and check of it takes that period whatever the head's grade.
DERIV = pse_top_128x64
DERIV_RELEASE = 1.5
DERIV_PERIOD = 7.8125
DERIV_BUILD = $(BUILD_DIR)/$(DERIV_RELEASE)
DERIV_SYNTH_DIR = $(DERIV_BUILD)/synth
DERIV_RTL_FILES = $(TILE_RTL_FILES) pse_part_128x64.sv pse_tie.sv pse_sync.sv pse_sram_1024x64.sv pse_merge.sv \
  pse_apb_regs.sv pse_cdc_command.sv pse_cdc_status.sv pse_config.sv \
  pse_trigger.sv pse_sweep.sv pse_loader.sv pse_feeder.sv pse_top_128x64.sv
DERIV_RTL = $(addprefix $(PSE_ROOT)/rtl/,$(DERIV_RTL_FILES))
DERIV_SDC = $(PSE_ROOT)/constraints/$(DERIV).sdc
DERIV_FUNC_SDC = $(PSE_ROOT)/constraints/$(DERIV).func.sdc
DERIV_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
DERIV_SRAM_LEF = $(PLATFORM_DIR)/lef/$(DERIV_SRAM).lef
DERIV_SRAM_SLOW_LIBERTY = $(PLATFORM_DIR)/lib/$(DERIV_SRAM)_slow_1p08V_125C.lib
DERIV_ENV = PSE_CLK_PERIOD=$(DERIV_PERIOD) SRAM_SLOW_LIBERTY=$(DERIV_SRAM_SLOW_LIBERTY) SRAM_LEF=$(DERIV_SRAM_LEF)

# synthesis
$(eval $(call content_stamp,synth-$(DERIV),$(DERIV_RTL) $(DERIV_SDC) $(PSE_ROOT)/constraints/pse_top.sdc \
  $(PSE_ROOT)/tools/synth.tcl,period $(DERIV_PERIOD)))

$(DERIV_SYNTH_DIR)/$(DERIV).v: override PSE_CLK_PERIOD = $(DERIV_PERIOD)
$(DERIV_SYNTH_DIR)/$(DERIV).v: export SRAM_SLOW_LIBERTY = $(DERIV_SRAM_SLOW_LIBERTY)
$(DERIV_SYNTH_DIR)/$(DERIV).v: export SRAM_LEF = $(DERIV_SRAM_LEF)
$(DERIV_SYNTH_DIR)/$(DERIV).v: $(call stamp,synth-$(DERIV))
	$(call synthesize,$(DERIV),$(DERIV_SYNTH_DIR),$(DERIV_SDC),$(DERIV_RTL))

.PHONY: synth-deriv
synth-deriv: $(DERIV_SYNTH_DIR)/$(DERIV).v

# layout
DERIV_WORK = $(DERIV_BUILD)/$(DERIV)
DERIV_RESULTS = $(DERIV_WORK)/results/$(PLATFORM)/$(DERIV)/base
DERIV_CONFIG = $(LAYOUT_FLOW)/$(DERIV)/config.mk
DERIV_SRAM_VIEWS = $(DERIV_WORK)/sram_views
DERIV_VIEWS = $(TILE_VIEWS)/pse_tile.lef $(TILE_VIEWS)/pse_tile_slow.lib $(TILE_VIEWS)/pse_tile_fast.lib \
  $(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_slow_1p08V_125C.lib $(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_fast_1p32V_m55C.lib
# the derivative's own floorplan scripts, and the standard top's that it shares
DERIV_STAGE_FILES = $(DERIV_CONFIG) $(wildcard $(LAYOUT_FLOW)/$(DERIV)/*.tcl) $(wildcard $(LAYOUT_FLOW)/pse_top/*.tcl)
DERIV_FLOW_INPUTS = $(DERIV_STAGE_FILES) $(call stage_scripts,$(DERIV_STAGE_FILES)) $(TOP_LAYOUT_HOOKS) \
  $(PSE_ROOT)/tools/extraction.tcl $(DERIV_SDC) $(PSE_ROOT)/constraints/pse_top.sdc \
  $(PSE_ROOT)/constraints/pse_top_128x64.shift_hold.sdc $(PSE_ROOT)/constraints/pse_top.shift_hold.sdc
DERIV_FLOW = $(DERIV_ENV) $(FLOW_MAKE) DESIGN_CONFIG=$(DERIV_CONFIG) WORK_HOME=$(DERIV_WORK) \
  TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_WORK)/final.gds SRAM_VIEWS=$(DERIV_SRAM_VIEWS) $(TOP_LAYOUT_SETTINGS)
DERIV_PICTURE_LEFS = $(TECH_LEF) $(CELL_LEF) $(DERIV_SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef

$(eval $(call content_stamp,$(DERIV)-flow,$(DERIV_FLOW_INPUTS),$$(TOP_STAGE_SETTINGS) period $(DERIV_PERIOD)))

$(DERIV_SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< >$@
	grep -q 'max_capacitance  : 0.064' $@

$(DERIV_RESULTS)/2_floorplan.odb: $(DERIV_SYNTH_DIR)/$(DERIV).v $(call stamp,$(DERIV)-flow) $(DERIV_VIEWS)
	$(DERIV_FLOW) do-yosys do-1_synth do-floorplan

$(DERIV_RESULTS)/3_place.odb: $(DERIV_RESULTS)/2_floorplan.odb
	$(DERIV_FLOW) do-place

$(DERIV_RESULTS)/4_cts.odb: $(DERIV_RESULTS)/3_place.odb
	$(DERIV_FLOW) do-cts

$(DERIV_RESULTS)/5_1_grt.odb: $(DERIV_RESULTS)/4_cts.odb
	$(DERIV_FLOW) do-grt

$(DERIV_RESULTS)/5_route.odb: $(DERIV_RESULTS)/5_1_grt.odb $(MAX_RC_RULES) $(MIN_RC_RULES)
	$(DERIV_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(DERIV_RESULTS)/6_final.odb $(DERIV_RESULTS)/6_final.def $(DERIV_RESULTS)/6_final.spef &: $(DERIV_RESULTS)/5_route.odb
	$(DERIV_FLOW) do-finish

$(DERIV_RESULTS)/6_final.gds: $(DERIV_RESULTS)/6_final.def $(TILE_WORK)/final.gds
	$(DERIV_FLOW) do-gds

$(DERIV_WORK)/final.def: $(DERIV_RESULTS)/6_final.def
	cp $< $@

$(DERIV_WORK)/final.gds: $(DERIV_RESULTS)/6_final.gds $(GDS_TIME)
	python3 $(GDS_TIME) $< $@

$(DERIV_WORK)/placed.def: $(DERIV_RESULTS)/3_place.odb $(PSE_ROOT)/flow/common/write_def.tcl
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_def.tcl

$(DERIV_WORK)/placed_timing.txt: $(DERIV_RESULTS)/3_place.odb $(PSE_ROOT)/flow/common/report_placed.tcl $(DERIV_FUNC_SDC)
	PSE_CLK_PERIOD=$(DERIV_PERIOD) LAYOUT_ODB=$< LAYOUT_SDC=$(DERIV_FUNC_SDC) LAYOUT_CORNER=slow PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(SLOW_LIBERTY) $(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/pse_tile_slow.lib" \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(PSE_ROOT)/flow/common/report_placed.tcl >$@.tmp 2>&1 \
	  && mv $@.tmp $@ && grep '^placed_' $@

# worst slack and endpoints below zero, placed and routed
$(eval $(call slack_rules,$(DERIV_WORK),$(DERIV_RESULTS),$(DERIV_FUNC_SDC),\
  $(SLOW_LIBERTY) $(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/pse_tile_slow.lib,\
  $(FAST_LIBERTY) $(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/pse_tile_fast.lib,\
  $(DERIV_PICTURE_LEFS),$(DERIV_PERIOD)))

$(DERIV_WORK)/placed.png: $(DERIV_WORK)/placed.def $(PSE_ROOT)/flow/common/picture.tcl
	$(call draw_picture,$(DERIV_PICTURE_LEFS))

$(DERIV_WORK)/routed.png: $(DERIV_WORK)/final.def $(PSE_ROOT)/flow/common/picture.tcl
	$(call draw_picture,$(DERIV_PICTURE_LEFS))

.PHONY: floorplan-deriv place-deriv cts-deriv grt-deriv route-deriv final-deriv check-floorplan-deriv
floorplan-deriv: $(DERIV_RESULTS)/2_floorplan.odb
place-deriv: $(DERIV_WORK)/placed.def $(DERIV_WORK)/placed_timing.txt $(DERIV_WORK)/placed.png
cts-deriv: $(DERIV_RESULTS)/4_cts.odb
grt-deriv: $(DERIV_RESULTS)/5_1_grt.odb
route-deriv: $(DERIV_RESULTS)/5_route.odb
final-deriv: $(DERIV_WORK)/final.def $(DERIV_WORK)/final.gds

check-floorplan-deriv: $(DERIV_WORK)/placed.def
	python3 $(PSE_ROOT)/scripts/check_floorplan.py --config $(DERIV_CONFIG) --def $< \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(DERIV_SRAM_LEF) --lef $(TILE_VIEWS)/pse_tile.lef \
	  --limits $(PSE_ROOT)/signoff/$(DERIV).limits.toml --synth-area $(DERIV_SYNTH_DIR)/$(DERIV).area \
	  --rtl $(PSE_ROOT)/rtl
# Checks of the signed derivative, on its sign-off run (DERIV_SIGNOFF_OUT) and the head's tile run at
# 128 MHz: flat timing across both levels, the flow's routed timing against sign-off's, and the clock
# tree figures on sign-off's extraction.
DERIV_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(DERIV)
DERIV_LIBS_slow = $(SLOW_LIBERTY) $(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_slow_1p08V_125C.lib
DERIV_LIBS_fast = $(FAST_LIBERTY) $(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_fast_1p32V_m55C.lib
DERIV_CHECK_SETTINGS = GRADE=128 TOP_SIGNOFF_OUT=$(DERIV_SIGNOFF_OUT) TILE_SIGNOFF_OUT=$(BUILD_DIR)/signoff/pse_tile

.PHONY: flat-timing-deriv correlation-deriv clock-tree-report-deriv
flat-timing-deriv:
	$(MAKE) --no-print-directory flat-timing $(DERIV_CHECK_SETTINGS) FLAT_DIR=$(BUILD_DIR)/checks/flat_timing_$(DERIV) \
	  FLAT_TOP_DESIGN=$(DERIV) FLAT_SLOW_LIBS="$(DERIV_LIBS_slow)" FLAT_FAST_LIBS="$(DERIV_LIBS_fast)"

correlation-deriv:
	$(MAKE) --no-print-directory correlation $(DERIV_CHECK_SETTINGS) CORR_DIR=$(BUILD_DIR)/checks/correlation_$(DERIV) \
	  TOP_RELEASE_RESULTS=$(DERIV_RESULTS) TOP_FUNC_SDC=$(DERIV_FUNC_SDC) CORR_DEF=$(DERIV_WORK)/final.def \
	  CORR_LEFS="$(DERIV_PICTURE_LEFS)" CORR_LIBS_slow="$(DERIV_LIBS_slow) $(TILE_VIEWS)/pse_tile_slow.lib" \
	  CORR_LIBS_fast="$(DERIV_LIBS_fast) $(TILE_VIEWS)/pse_tile_fast.lib"

clock-tree-report-deriv:
	$(MAKE) --no-print-directory clock-tree-report GRADE=128 TREE_LEVEL=top TREE_NAME=$(DERIV) \
	  TREE_LAYOUT=$(DERIV_RESULTS)/6_final.odb TREE_SDC_top=$(DERIV_SDC) TREE_LEFS_top="$(DERIV_PICTURE_LEFS)" \
	  TREE_SRAM_LIBS_slow=$(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_slow_1p08V_125C.lib \
	  TREE_SRAM_LIBS_typ=$(PLATFORM_DIR)/lib/$(DERIV_SRAM)_typ_1p20V_25C.lib \
	  TREE_SRAM_LIBS_fast=$(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_fast_1p32V_m55C.lib \
	  TREE_SPEF="$(call tree_signoff_spef,$(DERIV_SIGNOFF_OUT))"

# Hand-off views of the derivative at 128 MHz (make handoff-deriv), beside the tile's of the same grade,
# from its routed database and its sign-off run. The views are written from the standard top's constraints,
# which the derivative's include, at the derivative's period: the writer copies its SDC away from the folder.
$(foreach corner,slow typ fast,$(eval LEVEL_SRAM_LIBS_$(DERIV)_$(corner) = \
  $$(PLATFORM_DIR)/lib/$(DERIV_SRAM)_$$(SRAM_CORNER_$(corner)).lib))
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
LEVEL_SRAM_LEF_$(DERIV) = $(DERIV_SRAM_LEF)
HANDOFF_LIB_MODES_$(DERIV) = func
DERIV_VIEW_MACRO_LEFS = $(DERIV_SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef
DERIV_ODB = $(DERIV_RESULTS)/6_final.odb
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(DERIV),$(corner),$(DERIV_ODB),$(DERIV_SIGNOFF_OUT),$(PSE_TOP_SDC),$(if $(filter slow,$(corner)),1,0),$(DERIV_VIEW_MACRO_LEFS))))
$(eval $(call handoff_level,$(DERIV),$(DERIV_ODB),$(DERIV_WORK)/final.gds,$(DERIV_WORK)/final.def,$(DERIV_SIGNOFF_OUT)))

$(HANDOFF_DIR)/$(DERIV)/$(DERIV).lef: $(HANDOFF_VIEW_DIR)/$(DERIV)/$(DERIV).lef
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: handoff-deriv check-handoff-sdc-deriv check-handoff-sdc-deriv-views check-handoff-lib-deriv
handoff-deriv:
	$(MAKE) --no-print-directory $(DERIV_CHECK_SETTINGS) $(BUILD_DIR)/handoff/pse_tile/MANIFEST.tsv \
	  $(BUILD_DIR)/handoff/$(DERIV)/MANIFEST.tsv

check-handoff-sdc-deriv: handoff-deriv
	$(MAKE) --no-print-directory $(DERIV_CHECK_SETTINGS) check-handoff-sdc-deriv-views

# the check itself, in the recursive make that handoff-deriv's grade settings reach
check-handoff-sdc-deriv-views:
	$(call check_handoff_sdc,$(DERIV),$(DERIV_SIGNOFF_OUT))

check-handoff-lib-deriv: handoff-deriv
	@status=0; for corner in $(HANDOFF_LIB_CORNERS); do \
	  $(MAKE) --no-print-directory $(DERIV_CHECK_SETTINGS) check-handoff-lib-$(DERIV)-$$corner || status=1; \
	done; exit $$status

include $(PSE_ROOT)/tools/deriv.mk
