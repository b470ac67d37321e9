EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_THREADS = 8
EQUIV_BUDGET_S = 1800
EQUIV_HELD = scan_en 0
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_RESET = rst_n 0
EQUIV_RESET_CYCLES = 6

# The last netlist of each level's layout, the routed one. flow.mk names the top's folders after this file is read,
# so its path is spelled out here. TOP_EQUIV_NETLIST=$(SYNTH_DIR)/pse_top.v proves synthesis alone.
TILE_EQUIV_ODB ?= $(TILE_RESULTS)/6_final.odb
TOP_EQUIV_ODB ?= $(TOP_RELEASE_RESULTS)/6_final.odb
TILE_EQUIV_NETLIST ?= $(EQUIV_DIR)/pse_tile.last.v
TOP_EQUIV_NETLIST ?= $(EQUIV_DIR)/pse_top.last.v

$(EQUIV_DIR)/pse_tile.last.v: $(TILE_EQUIV_ODB) $(PSE_ROOT)/flow/common/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_VERILOG=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_netlist.tcl

$(EQUIV_DIR)/pse_top.last.v: $(TOP_EQUIV_ODB) $(PSE_ROOT)/flow/common/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_VERILOG=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_netlist.tcl

# The check runs in a fresh folder of its own, reached by its resolved path, with the reference and
# a copy of the netlist one folder below. Both lose the scan outputs, and scan_en is held at 0.
# $(1) level, $(2) netlist, $(3) sources, $(4) libraries, $(5) clocks, $(6) further reference options
define equiv_check
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(4)) $(6) --ignore-assertions \
	  --remove-port $(EQUIV_SCAN_OUTPUTS) --findings $(EQUIV_DIR)/$(1)/reference.findings \
	  -o $(EQUIV_DIR)/$(1)/in/$(1).ref.v $(3) >$(EQUIV_DIR)/$(1)/reference.log 2>&1 \
	  || { cat $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	tclsh $(PSE_ROOT)/tools/equiv/remove_ports.tcl $(2) $(EQUIV_DIR)/$(1)/in/$(1).func.v $(1) $(EQUIV_SCAN_OUTPUTS)
	tclsh $(PSE_ROOT)/tools/equiv/write_job.tcl $(EQUIV_DIR)/$(1)/job.yaml -top $(1) \
	  -golden in/$(1).ref.v -boxes in/$(1).ref.v.boxes -candidate in/$(1).func.v \
	  -liberty "$(realpath $(4))" -clocks "$(5)" -constants "$(EQUIV_HELD)" \
	  -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET_S) -reset "$(EQUIV_RESET)" -reset_cycles $(EQUIV_RESET_CYCLES)
	cd "$$(realpath $(EQUIV_DIR)/$(1))" && $(EQUIV_EXE) --config job.yaml >eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' $(EQUIV_DIR)/$(1)/eqcheck.out || tail -n 20 $(EQUIV_DIR)/$(1)/eqcheck.out; \
	  echo "$(1): eqcheck exit $$status, from $(2)"; exit $$status
endef

.PHONY: equiv-tile equiv-top

equiv-tile: $(TILE_EQUIV_NETLIST)
	$(call equiv_check,pse_tile,$<,$(PSE_TILE_RTL),$(SLOW_LIBERTY),clk,)

equiv-top: $(TOP_EQUIV_NETLIST)
	$(call equiv_check,pse_top,$<,$(TOP_RELEASE_RTL),$(SLOW_LIBERTY) $(SRAM_SLOW_LIBERTY),clk pclk,--blackbox pse_tile)
