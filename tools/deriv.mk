# checks of the 128 x 64 derivative, with its 1024x64 SRAMs and the head's tile, read after its layout's settings
DERIV_SRAM_MODEL_FILES = +define+FUNCTIONAL $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
DERIV_CHECK_ODB ?= $(DERIV_RESULTS)/6_final.odb
DERIV_CHECK_SPEF ?= $(DERIV_RESULTS)/6_final.spef

$(CHECKS_DIR)/netlists/$(DERIV).v: $(DERIV_CHECK_ODB) $(PSE_ROOT)/flow/common/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_VERILOG=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_netlist.tcl

.PHONY: scan-shift-deriv stage-report-deriv
scan-shift-deriv: $(CHECKS_DIR)/netlists/$(DERIV).v $(if $(filter 1,$(SCAN_TOP_WITH_TILE)),$(CHECKS_DIR)/netlists/pse_tile.v)
	$(call scan_shift,$(DERIV),$^,$(SCAN_TOP_FIRST_CHAIN),$(DERIV_SRAM_MODEL_FILES) +define+SCAN_SHIFT_TOP=$(DERIV))

STAGE_DERIV_LAYOUT_signoff = $(DERIV_SIGNOFF_OUT)/layout/final.def
STAGE_DERIV_SPEF_signoff = $(DERIV_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
STAGE_DERIV_SIGNOFF_signoff = $(DERIV_SIGNOFF_OUT)/report.json
STAGE_DERIV_LAYOUT_flow = $(DERIV_CHECK_ODB)
STAGE_DERIV_SPEF_flow = $(DERIV_CHECK_SPEF)
stage-report-deriv: override GRADE = 128
stage-report-deriv: override STAGE_PERIODS =
stage-report-deriv: $(if $(filter flow,$(STAGE_FROM)),$(DERIV_CHECK_ODB) $(DERIV_CHECK_SPEF))
	$(call stage_report,$(DERIV),$(STAGE_DERIV_LAYOUT_$(STAGE_FROM)),$(STAGE_DERIV_SPEF_$(STAGE_FROM)),$(DERIV_FUNC_SDC),\
	  $(SLOW_LIBERTY) $(DERIV_SRAM_VIEWS)/$(DERIV_SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/pse_tile_slow.lib,\
	  $(TECH_LEF) $(CELL_LEF) $(DERIV_SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef,$(DERIV_RESULTS)/clones_sinks.tsv \
	  $(DERIV_RESULTS)/clones_timing.tsv,$(STAGE_DERIV_SIGNOFF_$(STAGE_FROM)),$(DERIV_WORK)/final.def)

# equivalence of its last netlist with the RTL
DERIV_EQUIV_NETLIST ?= $(EQUIV_DIR)/$(DERIV).last.v
$(EQUIV_DIR)/$(DERIV).last.v: $(DERIV_RESULTS)/6_final.odb $(PSE_ROOT)/flow/common/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_VERILOG=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_netlist.tcl

.PHONY: equiv-deriv
equiv-deriv: $(DERIV_EQUIV_NETLIST)
	$(call equiv_check,$(DERIV),$<,$(DERIV_RTL),$(SLOW_LIBERTY) $(DERIV_SRAM_SLOW_LIBERTY),clk pclk,--blackbox pse_tile)
