# Release 1.2 changes the released 1.1 top in metal only: spare cells of 1.1 are wired into the read
# path, and no cell is added, removed, moved or resized. The start is 1.1's routed top, which make
# rebuilds from committed files, and its GDS must be the released one.
METAL_START_GDS_SHA256 = 1f26fd16eb98a82eb03c9550f22ca1f7ce802d8fb33329459bb03d81ede6983e
METAL_WORK = $(BUILD_DIR)/metal/pse_top
METAL_SYNTH_DIR = $(BUILD_DIR)/metal/synth
METAL_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pse_top/metal
METAL_CHANGE = $(PSE_ROOT)/flow/eco/id_register.tcl
# wires and vias up to Metal3 may change, Via3 and all above stay as they are
METAL_TOP_LAYER = Metal3
METAL_FLOW_INPUTS = $(PSE_ROOT)/flow/eco/metal.tcl $(PSE_ROOT)/flow/eco/routed_session.tcl $(METAL_CHANGE) $(PSE_ROOT)/flow/common/routing_layers.tcl \
  $(PSE_ROOT)/flow/common/global_route.tcl $(PSE_ROOT)/flow/common/cut_resistance.tcl $(PSE_ROOT)/tools/extraction.tcl
$(eval $(call content_stamp,eco-metal-top,$(METAL_FLOW_INPUTS),$(METAL_START_GDS_SHA256) $(METAL_TOP_LAYER)))

.PHONY: eco-metal-top synth-metal
eco-metal-top: $(METAL_WORK)/final.def $(METAL_WORK)/final.gds $(METAL_WORK)/spares.tsv $(METAL_SYNTH_DIR)/pse_top.v

# release 1.2's RTL, synthesized as the earlier netlists were, for sign-off's equivalence check
$(eval $(call content_stamp,synth-metal,$(TOP_RELEASE_RTL) $(PSE_TOP_SDC) $(PSE_ROOT)/tools/synth.tcl))
$(call stamp,synth-metal): $(call release_src,1.2)/applied.txt

$(METAL_SYNTH_DIR)/pse_top.v: $(call stamp,synth-metal)
	$(call synthesize,pse_top,$(METAL_SYNTH_DIR),$(PSE_TOP_SDC),$(TOP_RELEASE_RTL))

synth-metal: $(METAL_SYNTH_DIR)/pse_top.v

$(METAL_WORK)/start.txt: $(ECO_WORK)/final.gds
	$(call check_start_gds,$<,$(METAL_START_GDS_SHA256),1.1)

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_WORK)/start.txt $(call stamp,eco-metal-top) $(ECO_RESULTS)/6_final.odb \
    $(MAX_RC_RULES) $(MIN_RC_RULES)
	@mkdir -p $(dir $@)
	METAL_START_ODB=$(ECO_RESULTS)/6_final.odb METAL_START_SDC=$(ECO_RESULTS)/6_final.sdc METAL_CHANGE=$(METAL_CHANGE) \
	  METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_ODB=$@.tmp METAL_RECORD=$(METAL_WORK)/record.tsv METAL_REPORTS=$(METAL_WORK) \
	  METAL_MAX_RULES=$(MAX_RC_RULES) METAL_MIN_RULES=$(MIN_RC_RULES) \
	  $(TOP_FLOW) FLOW_VARIANT=metal run RUN_SCRIPT=$(PSE_ROOT)/flow/eco/metal.tcl RUN_LOG_NAME_STEM=6_0_metal \
	  >$(METAL_WORK)/metal.log 2>&1 || { tail -30 $(METAL_WORK)/metal.log; exit 1; }
	grep 'FLW-1117\|FLW-1120' $(METAL_WORK)/metal.log
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	mv $@.tmp $@

$(eval $(call finish_variant,metal,$(METAL_RESULTS),$(METAL_WORK)))

# every spare cell, used or free, and what each region has left
$(METAL_WORK)/spares.tsv $(METAL_WORK)/spare_regions.tsv &: $(ECO_WORK)/spares.tsv $(METAL_RESULTS)/6_1_fill.odb \
    $(PSE_ROOT)/flow/eco/spare_use.py
	python3 $(PSE_ROOT)/flow/eco/spare_use.py --spares $(ECO_WORK)/spares.tsv --record $(METAL_WORK)/record.tsv \
	  --release 1.2 --table $(METAL_WORK)/spares.tsv --regions $(METAL_WORK)/spare_regions.tsv
	cp $(METAL_WORK)/spares.tsv $(PSE_ROOT)/doc/pse_top_spare_cells.tsv
	cp $(METAL_WORK)/spare_regions.tsv $(PSE_ROOT)/doc/pse_top_spare_regions.tsv

# pictures of the spare groups with the wiring of the cells used, whole and around the read path
METAL_USED = $(shell awk -F'\t' '$$1 == "used" {print $$2}' $(METAL_WORK)/record.tsv 2>/dev/null)
$(METAL_WORK)/spares.def: $(METAL_RESULTS)/6_final.odb $(PSE_ROOT)/flow/eco/spare_picture.tcl
	LAYOUT_ODB=$< LAYOUT_DEF=$@ SPARE_USED="$(METAL_USED)" $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/eco/spare_picture.tcl

$(METAL_WORK)/spares.png: $(METAL_WORK)/spares.def $(PSE_ROOT)/flow/common/picture.tcl
	$(call draw_picture,$(TOP_PICTURE_LEFS))
	cp $@ $(PSE_ROOT)/doc/images/pse_top_spare_cells.png

$(METAL_WORK)/id_register.png: export PICTURE_AREA = 0 800 330 1400
$(METAL_WORK)/id_register.png: $(METAL_WORK)/spares.def $(PSE_ROOT)/flow/common/picture.tcl
	$(call draw_picture,$(TOP_PICTURE_LEFS))
	cp $@ $(PSE_ROOT)/doc/images/pse_top_id_register.png

.PHONY: metal-pictures
metal-pictures: $(METAL_WORK)/spares.png $(METAL_WORK)/id_register.png
