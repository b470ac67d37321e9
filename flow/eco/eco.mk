# Release 1.1 changes the 1.0 design by ECO. The 1.0 top is rebuilt from release 1.0's sources, and the
# changed registers' cones come from a netlist of release 1.1's.
ECO_RELEASE = 1.1
ECO_DIR = $(BUILD_DIR)/eco
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_TOP_RTL = $(call release_top_rtl,$(ECO_RELEASE))

$(eval $(call content_stamp,synth-eco,$(ECO_TOP_RTL) $(PSE_TOP_SDC) $(PSE_ROOT)/tools/synth.tcl))
$(call stamp,synth-eco): $(call release_src,$(ECO_RELEASE))/applied.txt

# the changed RTL, synthesized as the 1.0 netlist was
$(ECO_SYNTH_DIR)/pse_top.v: $(call stamp,synth-eco)
	$(call synthesize,pse_top,$(ECO_SYNTH_DIR),$(PSE_TOP_SDC),$(ECO_TOP_RTL))

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH_DIR)/pse_top.v

# The ECO starts from the 1.0 routed top, which make rebuilds from release 1.0's sources; its GDS must
# be the released one. The changed registers' cones are copied in from the new netlist.
ECO_START_GDS_SHA256 = 7522039add41e3e2f67cdf86b7c9b0c47c69304a97fd5b925ac7167c7ed8f24d
ECO_REGISTERS = u_sweep.dropped_q*
ECO_WORK = $(ECO_DIR)/pse_top
ECO_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pse_top/eco
# The new cells are repaired to a setup margin, which the flow's slow extraction reads pessimistic of
# sign-off's by 60 to 106 ps on the top's worst paths (runs/24). Spare groups serve later changes in metal only.
ECO_SETTINGS = ECO_SETUP_MARGIN=0.05 SPARE_CELLS_TCL=$(wildcard $(PSE_ROOT)/flow/eco/spare_cells.tcl) \
  SPARE_DISTANCE=230 SPARE_TABLE=$(ECO_WORK)/spares.tsv
ECO_FLOW_INPUTS = $(PSE_ROOT)/flow/eco/eco.tcl $(PSE_ROOT)/flow/eco/routed_session.tcl $(wildcard $(PSE_ROOT)/flow/eco/spare_cells.tcl) \
  $(PSE_ROOT)/flow/eco/cones.py $(PSE_ROOT)/flow/common/routing_layers.tcl \
  $(PSE_ROOT)/flow/common/global_route.tcl $(PSE_ROOT)/flow/common/cut_resistance.tcl $(PSE_ROOT)/tools/extraction.tcl
$(eval $(call content_stamp,eco-top,$(ECO_FLOW_INPUTS),$(ECO_REGISTERS) $(ECO_START_GDS_SHA256) $$(ECO_SETTINGS)))

.PHONY: eco-top
eco-top: $(ECO_WORK)/final.def $(ECO_WORK)/final.gds

# A stage that starts from a released layout first checks its GDS: $(1) the GDS, $(2) its sha256,
# $(3) the release it must be.
define check_start_gds
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum <$(1) | cut -d' ' -f1); \
	  if [ "$$sum" != "$(2)" ]; then echo "the start is not release $(3): $(1) has sha256 $$sum"; exit 1; fi; \
	  echo "$$sum $(1)" >$@
	cat $@
endef

$(ECO_WORK)/start.txt: $(TOP_WORK)/final.gds
	$(call check_start_gds,$<,$(ECO_START_GDS_SHA256),1.0)

$(ECO_WORK)/cones.tcl: $(ECO_SYNTH_DIR)/pse_top.v $(call stamp,eco-top)
	@mkdir -p $(dir $@)
	python3 $(PSE_ROOT)/flow/eco/cones.py --netlist $< --registers '$(ECO_REGISTERS)' \
	  --lef $(CELL_LEF) --lef $(SRAM_LEF) --lef $(TILE_VIEWS)/pse_tile.lef --tcl $@ --summary $(ECO_WORK)/cones.tsv

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/start.txt $(ECO_WORK)/cones.tcl $(call stamp,eco-top) $(TOP_RESULTS)/6_final.odb \
    $(MAX_RC_RULES) $(MIN_RC_RULES)
	@mkdir -p $(dir $@) $(ECO_WORK)
	ECO_START_ODB=$(TOP_RESULTS)/6_final.odb ECO_START_SDC=$(TOP_RESULTS)/6_final.sdc ECO_CONES=$(ECO_WORK)/cones.tcl \
	  ECO_ODB=$@.tmp ECO_RECORD=$(ECO_WORK)/record.tsv ECO_REPORTS=$(ECO_WORK) \
	  ECO_MAX_RULES=$(MAX_RC_RULES) ECO_MIN_RULES=$(MIN_RC_RULES) $(ECO_SETTINGS) \
	  $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(PSE_ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  >$(ECO_WORK)/eco.log 2>&1 || { tail -30 $(ECO_WORK)/eco.log; exit 1; }
	grep 'FLW-1010' $(ECO_WORK)/eco.log
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $@.tmp $@

# the flow's final report and GDS merge of a variant, and the copies that sign-off reads:
# $(1) variant, $(2) its results, $(3) the work folder
define finish_variant
$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.spef &: $(2)/6_1_fill.odb
	$$(TOP_FLOW) FLOW_VARIANT=$(1) do-6_report

$(2)/6_final.gds: $(2)/6_final.def $$(TILE_WORK)/final.gds
	$$(TOP_FLOW) FLOW_VARIANT=$(1) do-gds

$(3)/final.def: $(2)/6_final.def
	cp $$< $$@

$(3)/final.gds: $(2)/6_final.gds $$(GDS_TIME)
	python3 $$(GDS_TIME) $$< $$@
endef

$(eval $(call finish_variant,eco,$(ECO_RESULTS),$(ECO_WORK)))
