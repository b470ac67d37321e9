CHECKS_DIR = $(BUILD_DIR)/checks
SIM_THREADS = 4
SIM_SEED ?= 1
RESET_SIM_SEEDS ?= 1 2 3
PDK_ROOT ?= /opt/pdk
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_FILES = -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v
SRAM_MODEL_FILES = +define+FUNCTIONAL $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Each level's routed layout and its extracted wires. flow.mk names the top's folders after this file
# is read, so its path is spelled out.
CHECK_TOP_RESULTS = $(TOP_RELEASE_RESULTS)
CHECK_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef

# netlists written from the layout
$(CHECKS_DIR)/netlists/pse_tile.v: $(CHECK_TILE_ODB) $(PSE_ROOT)/flow/common/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_VERILOG=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_netlist.tcl

$(CHECKS_DIR)/netlists/pse_top.v: $(CHECK_TOP_ODB) $(PSE_ROOT)/flow/common/write_netlist.tcl
	@mkdir -p $(dir $@)
	LAYOUT_ODB=$< LAYOUT_VERILOG=$@ $(LAYOUT_EXE) -exit $(PSE_ROOT)/flow/common/write_netlist.tcl

# Scan shift through every chain. The top's chains 0 to 15 pass through the tiles, so they are shifted
# only when the tile's netlist is linked in; with SCAN_TOP_WITH_TILE=0 the tiles stay boxes and only
# the top's own chains 16 to 19 are shifted.
# $(1) level, $(2) netlists, $(3) first chain shifted, $(4) further simulator arguments
SCAN_TOP_WITH_TILE ?= 1
SCAN_TOP_NETLISTS = $(CHECKS_DIR)/netlists/pse_top.v \
  $(if $(filter 1,$(SCAN_TOP_WITH_TILE)),$(CHECKS_DIR)/netlists/pse_tile.v)
SCAN_TOP_FIRST_CHAIN = $(if $(filter 1,$(SCAN_TOP_WITH_TILE)),0,16)

# the top's spare flops are inert until a metal-only change wires them in
SCAN_SPARES = spare_*_flop

define scan_shift
	rm -rf $(CHECKS_DIR)/scan_shift/$(1)
	mkdir -p $(CHECKS_DIR)/scan_shift/$(1)
	printf '%s\n' +incdir+$(CHECKS_DIR)/scan_shift/$(1) $(CELL_MODEL_FILES) $(4) $(2) \
	  $(CHECKS_DIR)/scan_shift/$(1)/boxes.sv $(PSE_ROOT)/scripts/scan_shift/scan_shift_tb.sv \
	  >$(CHECKS_DIR)/scan_shift/$(1)/files.f
	python3 $(PSE_ROOT)/scripts/scan_shift/chains.py $(addprefix --netlist ,$(2)) --top $(1) --first-chain $(3) $(SCAN_SPARES:%=--spare '%') \
	  --header $(CHECKS_DIR)/scan_shift/$(1)/chains.svh --boxes $(CHECKS_DIR)/scan_shift/$(1)/boxes.sv; chains=$$?; \
	  cd $(CHECKS_DIR)/scan_shift/$(1) && $(SIM_EXE) sim -f files.f --top scan_shift_tb --seed $(SIM_SEED) \
	  -nospecify --threads $(SIM_THREADS) >sim.log 2>&1; status=$$?; cat sim.log; \
	  test $$chains -eq 0 && test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' sim.log
endef

.PHONY: scan-shift-tile scan-shift-top reset-sim gate-activity stage-report-tile stage-report-top

scan-shift-tile: $(CHECKS_DIR)/netlists/pse_tile.v
	$(call scan_shift,pse_tile,$^,0,)

scan-shift-top: $(SCAN_TOP_NETLISTS)
	$(call scan_shift,pse_top,$^,$(SCAN_TOP_FIRST_CHAIN),$(SRAM_MODEL_FILES) +define+SCAN_SHIFT_TOP=pse_top)

# four-state reset simulation of the top's RTL, one run a seed (the seed sets the pclk phase)
reset-sim:
	rm -rf $(CHECKS_DIR)/reset_sim
	mkdir -p $(CHECKS_DIR)/reset_sim
	printf '%s\n' $(CELL_MODEL_FILES) $(SRAM_MODEL_FILES) $(TOP_RELEASE_RTL) \
	  $(PSE_ROOT)/scripts/reset_sim/reset_sim_tb.sv >$(CHECKS_DIR)/reset_sim/files.f
	cd $(CHECKS_DIR)/reset_sim && for seed in $(RESET_SIM_SEEDS); do \
	  $(SIM_EXE) sim -f files.f --top reset_sim_tb --seed $$seed -nospecify --threads $(SIM_THREADS) \
	    >seed_$$seed.log 2>&1; status=$$?; echo "seed $$seed:"; grep -v ': warning:' seed_$$seed.log; \
	  test $$status -eq 0 && grep -q '^RESET SIM PASS' seed_$$seed.log || exit 1; \
	done

# Clock gates on the workload, from the power analysis's RTL run and counters: each gate's open edges
# against its clock's edges, and the data toggles of every slot stage as built, held and cleared
gate-activity:
	rm -rf $(GATE_ACTIVITY_DIR)
	$(call power_rtl_run,$(GATE_ACTIVITY_DIR),$(GATE_ACTIVITY_RTL),$(GATE_ACTIVITY_CASES),$(GATE_ACTIVITY_PERIOD_NS))
	python3 $(PSE_ROOT)/scripts/power/gate_activity.py $(GATE_ACTIVITY_DIR)/rtl.log --stages $(GATE_ACTIVITY_STAGES) \
	  >$(GATE_ACTIVITY_DIR)/gates.txt; status=$$?; cat $(GATE_ACTIVITY_DIR)/gates.txt; exit $$status

# Pipeline stages and cloned registers on a routed layout. The release figures time sign-off's own
# layout and slow extraction, and the session's worst setup slack must then match sign-off's within
# 5 ps. A CI run has no sign-off folder, so with CI set it times the flow's layout and extraction
# instead (STAGE_FROM=flow), and nothing is compared.
STAGE_FROM ?= $(if $(CI),flow,signoff)
STAGE_TILE_LAYOUT_signoff = $(TILE_SIGNOFF_OUT)/layout/final.def
STAGE_TILE_SPEF_signoff = $(TILE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
STAGE_TILE_SIGNOFF_signoff = $(TILE_SIGNOFF_OUT)/report.json
STAGE_TOP_LAYOUT_signoff = $(TOP_SIGNOFF_OUT)/layout/final.def
STAGE_TOP_SPEF_signoff = $(TOP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
STAGE_TOP_SIGNOFF_signoff = $(TOP_SIGNOFF_OUT)/report.json
STAGE_TILE_LAYOUT_flow = $(CHECK_TILE_ODB)
STAGE_TILE_SPEF_flow = $(CHECK_TILE_SPEF)
STAGE_TOP_LAYOUT_flow = $(CHECK_TOP_ODB)
STAGE_TOP_SPEF_flow = $(CHECK_TOP_SPEF)
STAGE_TILE_LAYOUT ?= $(STAGE_TILE_LAYOUT_$(STAGE_FROM))
STAGE_TILE_SPEF ?= $(STAGE_TILE_SPEF_$(STAGE_FROM))
STAGE_TILE_SIGNOFF ?= $(STAGE_TILE_SIGNOFF_$(STAGE_FROM))
STAGE_TOP_LAYOUT ?= $(STAGE_TOP_LAYOUT_$(STAGE_FROM))
STAGE_TOP_SPEF ?= $(STAGE_TOP_SPEF_$(STAGE_FROM))
STAGE_TOP_SIGNOFF ?= $(STAGE_TOP_SIGNOFF_$(STAGE_FROM))
STAGE_TILE_CLONE_LOGS ?= $(TILE_RESULTS)/clones_sinks.tsv $(TILE_RESULTS)/clones_timing.tsv
STAGE_TOP_CLONE_LOGS ?= $(TOP_RESULTS)/clones_sinks.tsv $(TOP_RESULTS)/clones_timing.tsv

# $(1) level, $(2) layout, $(3) SPEF, $(4) SDC, $(5) libraries, $(6) LEFs, $(7) clone logs,
# $(8) sign-off report or empty, $(9) the DEF it signed
STAGE_REPORT_DIR = $(CHECKS_DIR)/stage_report$(GRADE_SUFFIX)
# Sign-off's DEF and extraction are timed in OpenROAD's own timer, as sign-off times them. The layout tool
# derates the register clock pin that an output delay counts from, and read the tile's ev_* paths 47 ps
# short of sign-off at 128 MHz.
STAGE_TIMER_signoff = openroad -no_splash
STAGE_TIMER_flow = $(LAYOUT_EXE)
define stage_report
	mkdir -p $(STAGE_REPORT_DIR)
	PSE_CLK_PERIOD=$(CHECK_PERIOD) STAGE_LAYOUT=$(2) STAGE_SPEF=$(3) STAGE_SDC=$(4) STAGE_LIBS="$(5)" STAGE_LEFS="$(6)" \
	  STAGE_TABLE=$(STAGE_REPORT_DIR)/$(1).table \
	  $(STAGE_TIMER_$(STAGE_FROM)) -threads $(SIM_THREADS) -exit $(PSE_ROOT)/scripts/stage_report.tcl \
	  >$(STAGE_REPORT_DIR)/$(1).log 2>&1 || { cat $(STAGE_REPORT_DIR)/$(1).log; exit 1; }
	python3 $(PSE_ROOT)/scripts/stage_report.py --table $(STAGE_REPORT_DIR)/$(1).table \
	  $(addprefix --clone-log ,$(7)) $(if $(8),--signoff-report $(8) --signed-def $(9)) $(addprefix --period ,$(STAGE_PERIODS)) \
	  --report $(STAGE_REPORT_DIR)/$(1).rpt
endef

stage-report-tile: $(if $(filter flow,$(STAGE_FROM)),$(CHECK_TILE_ODB) $(CHECK_TILE_SPEF))
	$(call stage_report,pse_tile,$(STAGE_TILE_LAYOUT),$(STAGE_TILE_SPEF),$(PSE_ROOT)/constraints/pse_tile.func.sdc,\
	  $(SLOW_LIBERTY),$(TECH_LEF) $(CELL_LEF),$(STAGE_TILE_CLONE_LOGS),$(STAGE_TILE_SIGNOFF),$(TILE_HANDOFF_DEF))

stage-report-top: $(if $(filter flow,$(STAGE_FROM)),$(CHECK_TOP_ODB) $(CHECK_TOP_SPEF))
	$(call stage_report,pse_top,$(STAGE_TOP_LAYOUT),$(STAGE_TOP_SPEF),$(TOP_FUNC_SDC),\
	  $(SLOW_LIBERTY) $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib $(TILE_VIEWS)/pse_tile_slow.lib,\
	  $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef,$(STAGE_TOP_CLONE_LOGS),$(STAGE_TOP_SIGNOFF),$(TOP_HANDOFF_DEF))

# Testbench runs at one lane per tile, in a folder that holds the RTL copy and the cases. Every run must
# exit 0 and print its pass line, because the bench reports a mismatch without a failing exit.
LANES1_DIR = $(CHECKS_DIR)/lanes1
LANES1_TB ?= $(PSE_ROOT)/tb/pse_tb.sv
LANES1_RUNS ?= workload deadtime loader config_phase reset_core reset_apb reset_refresh reset_both_random random triggers registers

define lanes1_bench
	printf '%s\n' $(CELL_MODEL_FILES) $(SRAM_MODEL_FILES) $(addprefix rtl/,$(notdir $(TOP_RELEASE_RTL))) $(LANES1_TB) \
	  >$(LANES1_DIR)/files.f
	cd $(LANES1_DIR) && failed=; for run in $(LANES1_RUNS); do \
	  $(SIM_EXE) sim -f files.f --top pse_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) +test=$$run \
	    >$$run.log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -q '^BENCH PASS' $$run.log; then \
	    grep -h -e 'sweeps compared' -e '^FIGURE' $$run.log; \
	  else \
	    grep -h -i -e '^bench' -e 'error' $$run.log | head -n 8; echo "$$run: failed, exit $$status"; failed="$$failed $$run"; \
	  fi; \
	done; test -z "$$failed" || { echo "runs failed at one lane per tile:$$failed"; exit 1; }
endef

# Workload runs for the power analysis, in the folder that holds the cases of the release analysed
# (POWER_CASES_ROOT), at the grade's clock period. The RTL run prints the phase marks and the probe's
# counts. Each netlist run writes the activity of one window, from the window's start to its end, at
# which the run stops. Registers and the SRAM models start at 0 in the netlist runs, because the scan
# chains of the layout carry the SRAMs' unwritten read data to scan_out and the bench stops on an
# unknown output.
POWER_SIM_JOBS ?= 4

# $(1) folder, $(2) RTL sources, $(3) folder of the cases, $(4) clk period in ns
define power_rtl_run
	mkdir -p $(1)
	cd $(3) && $(SIM_EXE) sim $(CELL_MODEL_FILES) $(SRAM_MODEL_FILES) $(2) $(PSE_ROOT)/tb/pse_tb.sv \
	  $(PSE_ROOT)/scripts/power/phase_probe.sv $(PSE_ROOT)/scripts/power/count_probe.sv --top pse_tb --top power_phase_probe \
	  --top power_count_probe --seed $(SIM_SEED) --threads $(SIM_THREADS) +test=workload +period_ns=$(4) >$(1)/rtl.log 2>&1; \
	  status=$$?; test $$status -eq 0 && grep -q '^BENCH PASS' $(1)/rtl.log \
	  || { grep -h -i -e '^bench' -e 'error' $(1)/rtl.log | head -n 8; echo "the workload fails on the RTL"; exit 1; }
endef

# $(1) window table, $(2) folder, $(3) top netlist, $(4) tile netlist. A run cut at its window's end
# exits 1 and records the cut in its status file, which is checked instead.
define power_netlist_runs
	mkdir -p $(2)
	rm -f $(2)/window_*
	printf '%s\n' $(CELL_MODEL_FILES) $(SRAM_MODEL_FILES) $(filter %/pse_pkg.sv,$(POWER_RTL)) $(3) $(4) \
	  $(PSE_ROOT)/tb/pse_tb.sv $(PSE_ROOT)/scripts/power/phase_probe.sv >$(2)/files.f
	cd $(POWER_CASES_ROOT) && tail -n +2 $(1) | { \
	  while IFS=$$'\t' read -r window phase from to limit; do \
	    while [ $$(jobs -rp | wc -l) -ge $(POWER_SIM_JOBS) ]; do wait -n; done; \
	    $(SIM_EXE) sim -f $(2)/files.f --top pse_tb --top power_phase_probe -nospecify -initreg 0 --x-initial 0 \
	      --seed $(SIM_SEED) --threads 1 +test=workload +period_ns=$(POWER_PERIOD_NS) --activity $(2)/window_$$window.saif \
	      --activity-scope pse_tb.dut --activity-from $$from $${limit:+-timeout $$limit} \
	      --status $(2)/window_$$window.status --status-ended >$(2)/window_$$window.log 2>&1 & \
	  done; wait; }
	@tail -n +2 $(1) | { status=0; while IFS=$$'\t' read -r window phase from to limit; do \
	  ended="$$(tail -n 1 $(2)/window_$$window.status 2>/dev/null)"; \
	  if grep -q -e 'BENCH FAIL' -e 'BENCH ERROR' $(2)/window_$$window.log; then \
	    echo "window $$window: the workload fails on the netlists"; status=1; \
	  elif [ -n "$$limit" ] && [ "$$ended" != "timeout $$limit" ]; then \
	    echo "window $$window: the run ended with '$$ended', not at $$limit"; status=1; \
	  elif [ -z "$$limit" ] && ! grep -q '^BENCH PASS' $(2)/window_$$window.log; then \
	    echo "window $$window: the last run did not pass"; status=1; \
	  fi; done; exit $$status; }
endef
