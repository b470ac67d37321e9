SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_DIR = $(BUILD_DIR)/ci

.PHONY: help test ci model-check cases check-cases check-bench-release bench bench-tile function function-tile \
  bench-deriv function-deriv check-slack-deriv early-deriv check-tile-1.4 check-derived-top \
  early-tile early-top check-slack-tile check-slack-top check-routed-tile check-routed-top check-routed-deriv \
  signoff signoff-checks signoff-grade-128 signoff-grade-140

help:
	@echo "make test          the checks that continuous integration runs"
	@echo "make model-check   the reference model's unit tests"
	@echo "make cases         regenerate tests/cases, tests/cases_128x64 and tests/tile_cases from the model"
	@echo "make check-cases   the committed case folders against a fresh generation"
	@echo "make check-bench-release  the testbench with the next release's data must fail at its ID check"
	@echo "make bench         testbench runs on the RTL under sign-off"
	@echo "make place-tile    synthesis, floorplan and placement of the head's tile, in build/$(HEAD_RELEASE)"
	@echo "make place-top     the same for the top, on the tile's views"
	@echo "make final-tile    the tile's clock tree, routing, repair on extracted wires, GDS and views"
	@echo "make final-top     the same for the top"
	@echo "make place-deriv   synthesis, floorplan and placement of the 128 x 64 derivative, in build/1.5"
	@echo "make final-deriv   its clock tree, routing, repair, GDS (check-floorplan-deriv, check-tile-1.4 too)"
	@echo "make bench-deriv, function-deriv, equiv-deriv, scan-shift-deriv, stage-report-deriv  its checks"
	@echo "make check-head-layouts      the head's layouts of both parts against releases/layouts.tsv"
	@echo "make check-newest-release    the newest declared release rebuilt, against its hashes (CI)"
	@echo "make check-released-layouts  every declared release rebuilt with its own scripts, against its hashes"
	@echo "make record-1.4    release 1.4's record, from the head's sources and 1.4's"
	@echo "make check-lef-pins  the head's LEFs keep the released pins and sizes"
	@echo "make release-sources  each release's rtl/ in build/releases, from releases/"
	@echo "make LAYOUT=released eco-top        the 1.1 ECO on the 1.0 routed top"
	@echo "make LAYOUT=released eco-metal-top  the 1.2 metal-only change on the 1.1 routed top"
	@echo "make handoff       both levels' views with their manifests, in build/handoff, after sign-off"
	@echo "                   and the stage reports (make stage-report-tile, -top) of the signed layouts"
	@echo "make check-handoff-sdc  the hand-off netlists, wires and constraints against sign-off's slack"
	@echo "make check-handoff-lib  each hand-off Liberty's boundary arcs against the timer, slow and fast"
	@echo "make bench-lanes1  the testbench runs at one lane per tile"
	@echo "make flat-timing   flat timing across both levels, after their sign-off runs"
	@echo "make correlation   the flow's routed timing against sign-off's on the worst paths"
	@echo "make clock-tree-report  clock tree figures of a layout (TREE_LEVEL, TREE_LAYOUT, TREE_SPEF)"
	@echo "make power-analysis  power and area of the signed layouts at 128 and 140 MHz against release 1.3's"
	@echo "                   tables (SIGNOFF_DIR, POWER_GRADES, POWER_LAYOUT_BUILD, POWER_RUN_NAME, POWER_TABLES)"
	@echo "make power-rtl     the RTL run of the power analysis and its counts alone (GRADE 128 or 140)"
	@echo "make gate-activity  clock gates and slot registers on the workload (GRADE 128 or 140)"
	@echo "make check-routed-tile, -top, -deriv  a level's routed slack at slow and fast against signoff/pending"
	@echo "make signoff       every level from its sources, the whole sign-off run of every configuration, scan"
	@echo "                   shift, reset simulation, flat timing and stage reports"

test: ci

# reference model and generated cases
model-check:
	python3 model/test_pse_model.py

cases:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --part 128x64
	python3 model/gen_tile_cases.py

# every committed case folder, release data included, must be what the model writes now
CASES_CHECK_DIR = $(CI_DIR)/cases
check-cases:
	rm -rf $(CASES_CHECK_DIR)
	mkdir -p $(CASES_CHECK_DIR)
	python3 model/gen_cases.py --root $(CASES_CHECK_DIR)/cases >$(CASES_CHECK_DIR)/cases.log
	python3 model/gen_cases.py --part 128x64 --root $(CASES_CHECK_DIR)/cases_128x64 >$(CASES_CHECK_DIR)/cases_128x64.log
	python3 model/gen_tile_cases.py --root $(CASES_CHECK_DIR)/tile_cases >$(CASES_CHECK_DIR)/tile_cases.log
	diff -r -q tests/cases $(CASES_CHECK_DIR)/cases
	diff -r -q tests/cases_128x64 $(CASES_CHECK_DIR)/cases_128x64
	diff -r -q tests/tile_cases $(CASES_CHECK_DIR)/tile_cases
	@echo "case folders match the model"

# The head's testbench with the next release's data, on the head's RTL in a copy of the sources, must
# fail at an ID check and nowhere else. The workload case must not change with the release. The
# design check also wants the files that the design names beside the sources. Release 1.5 is the
# 128 x 64 part's, so the standard part's next release is 1.6.
RELEASE_CHECK_DIR = $(CI_DIR)/bench-release
RELEASE_CHECK_AS = 1.6
RELEASE_CHECK_ID = $(shell python3 -c 'import sys; sys.path.insert(0, "model"); import pse_model; \
  print("%08x" % pse_model.release_facts(pse_model.parse_release("$(RELEASE_CHECK_AS)")).id_value)')
check-bench-release:
	rm -rf $(RELEASE_CHECK_DIR)
	mkdir -p $(RELEASE_CHECK_DIR)/src
	cp -r rtl tb tests designs signoff model $(RELEASE_CHECK_DIR)/src/
	cp --parents $$(python3 -c 'import json; d = json.load(open("designs/pse_top.json")); \
	  print(d["spec"], d["flow"]["config"], *d["flow"]["sdc"])') $(RELEASE_CHECK_DIR)/src/
	python3 model/gen_cases.py --root $(RELEASE_CHECK_DIR)/src/tests/cases --release $(RELEASE_CHECK_AS) workload
	diff -r -q tests/cases/workload $(RELEASE_CHECK_DIR)/src/tests/cases/workload
	cd $(RELEASE_CHECK_DIR)/src && $(SIGNOFF) run signoff/pse_top.toml --only design,bench \
	  --out $(RELEASE_CHECK_DIR)/run -j $(SIGNOFF_JOBS) >$(RELEASE_CHECK_DIR)/signoff.log 2>&1; \
	  status=$$?; tail -n 3 $(RELEASE_CHECK_DIR)/signoff.log; \
	  test $$status -ne 0 || { echo "the bench passed with release $(RELEASE_CHECK_AS)'s data"; exit 1; }
	@grep -q '^PASS  *design' $(RELEASE_CHECK_DIR)/signoff.log || { echo "the design check did not pass"; exit 1; }
	@failed=$$(grep -l '^BENCH FAIL' $(RELEASE_CHECK_DIR)/run/bench/run.*.log | wc -l); \
	  by_id=$$(grep -l '^BENCH ERROR .*ID .*expected $(RELEASE_CHECK_ID) with pslverr 0' $(RELEASE_CHECK_DIR)/run/bench/run.*.log | wc -l); \
	  grep -h '^BENCH ERROR' $(RELEASE_CHECK_DIR)/run/bench/run.*.log | head -n 3; \
	  echo "$$failed runs failed, $$by_id of them at an ID check expecting $(RELEASE_CHECK_ID)"; \
	  test $$failed -gt 0 && test $$failed -eq $$by_id

# function: lock, design, bench, then mutants and coverage
bench:
	$(SIGNOFF) run signoff/pse_top.toml --only lock,design,bench --out $(CI_DIR)/top-bench -j $(SIGNOFF_JOBS)

function:
	$(SIGNOFF) run signoff/pse_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/top-function -j $(SIGNOFF_JOBS)

function-tile:
	$(SIGNOFF) run signoff/pse_tile.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/tile-function -j $(SIGNOFF_JOBS)

# the derivative's top is written from the standard top's source, and must be what that gives now
check-derived-top:
	python3 scripts/derive_top.py --check

bench-deriv:
	$(SIGNOFF) run signoff/pse_top_128x64.toml --only lock,design,bench --out $(CI_DIR)/deriv-bench -j $(SIGNOFF_JOBS)

function-deriv:
	$(SIGNOFF) run signoff/pse_top_128x64.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/deriv-function -j $(SIGNOFF_JOBS)

# one lane per tile: the RTL and the cases at LANES_PER_TILE = 1, then the testbench runs
.PHONY: bench-lanes1
bench-lanes1:
	rm -rf $(LANES1_DIR)
	mkdir -p $(LANES1_DIR)/rtl $(LANES1_DIR)/tests/cases
	cp $(TOP_RELEASE_RTL) $(LANES1_DIR)/rtl/
	sed -i 's/^\( *localparam int LANES_PER_TILE =\) 2;/\1 1;/' $(LANES1_DIR)/rtl/pse_pkg.sv
	grep -q '^ *localparam int LANES_PER_TILE = 1;' $(LANES1_DIR)/rtl/pse_pkg.sv
	python3 model/gen_cases.py --root $(LANES1_DIR)/tests/cases --package $(LANES1_DIR)/rtl/pse_pkg.sv
	$(lanes1_bench)

# constraints and taps on the placed databases
early-tile: $(TILE_WORK)/placed.def
	$(SIGNOFF) run signoff/pse_tile.toml --early $< --out $(CI_DIR)/tile-early -j $(SIGNOFF_JOBS)

early-top: $(TOP_WORK)/placed.def
	$(SIGNOFF) run signoff/pse_top.toml --early $< --out $(CI_DIR)/top-early -j $(SIGNOFF_JOBS)

# Negative slack, placed or routed, must stand in signoff/pending with its figure and endpoints. A row
# reads 'placed_setup_pse_top  -0.206 ns on {u_a*/D u_b/Q*} reason', and a routed row covers both corners.
check-slack-tile: $(TILE_WORK)/placed_timing.txt $(TILE_WORK)/placed_slack.txt
	python3 scripts/check_slack.py --stage placed --level pse_tile --report $< --slack $(word 2,$^) --pending signoff/pending

check-slack-top: $(TOP_WORK)/placed_timing.txt $(TOP_WORK)/placed_slack.txt
	python3 scripts/check_slack.py --stage placed --level pse_top --report $< --slack $(word 2,$^) --pending signoff/pending

check-slack-deriv: $(DERIV_WORK)/placed_timing.txt $(DERIV_WORK)/placed_slack.txt
	python3 scripts/check_slack.py --stage placed --level $(DERIV) --report $< --slack $(word 2,$^) --pending signoff/pending

check-routed-tile: $(TILE_WORK)/routed_slack.txt
	python3 scripts/check_slack.py --stage routed --level pse_tile --slack $< --pending signoff/pending

check-routed-top: $(TOP_WORK)/routed_slack.txt
	python3 scripts/check_slack.py --stage routed --level pse_top --slack $< --pending signoff/pending

check-routed-deriv: $(DERIV_WORK)/routed_slack.txt
	python3 scripts/check_slack.py --stage routed --level $(DERIV) --slack $< --pending signoff/pending

early-deriv: $(DERIV_WORK)/placed.def
	$(SIGNOFF) run signoff/$(DERIV).toml --early $< --out $(CI_DIR)/deriv-early -j $(SIGNOFF_JOBS)

# The derivative reuses release 1.4's hardened tile: its sources (pse_pkg included) must be 1.4's byte
# for byte, held to the sha256 of their sha256sum lines in synthesis order, and its layout is 1.4's,
# held to the release table by check-head-layouts.
TILE_SOURCES_1.4_SHA256 = 0b939637b5cbda9db23f8dc4aae430ec8bad892e062d64d85b57be5e961cdbf6
check-tile-1.4:
	@sum=$$(sha256sum $(addprefix rtl/,$(TILE_RTL_FILES)) | sha256sum | cut -d' ' -f1); \
	  test "$$sum" = "$(TILE_SOURCES_1.4_SHA256)" || \
	  { echo "the tile's sources are not release 1.4's: their hash is $$sum"; exit 1; }; \
	  echo "the tile's sources are release 1.4's ($${sum:0:8}...)"

# Layouts of the releases, rebuilt and held to releases/layouts.tsv: 1.0 to 1.2 with the frozen scripts
# (LAYOUT=released), 1.3 on in a tree of their own (release-tree-layouts-R), the head's with its own flow.
# The head builds the standard part's next release and the 128 x 64 derivative. Continuous integration
# rebuilds both and the newest declared release, from its record; every release is rebuilt at each
# declaration.
.PHONY: released-layouts check-released-layouts check-head-layouts check-newest-release
RELEASED_LAYOUTS = 1.0 1.1 1.2
NEWEST_RELEASE := $(firstword $(OLDER_RELEASES))
released-layouts:
	$(MAKE) --no-print-directory LAYOUT=released final-tile final-top eco-top eco-metal-top

check-released-layouts: released-layouts $(foreach release,$(TREE_RELEASES),release-tree-layouts-$(release))
	python3 scripts/check_layouts.py --table releases/layouts.tsv --build $(BUILD_DIR) $(RELEASED_LAYOUTS) $(TREE_RELEASES)

check-head-layouts: final-tile final-top final-deriv
	python3 scripts/check_layouts.py --table releases/layouts.tsv --build $(BUILD_DIR) $(HEAD_RELEASE) $(DERIV_RELEASE)

check-newest-release: release-tree-layouts-$(NEWEST_RELEASE)
	python3 scripts/check_layouts.py --table releases/layouts.tsv --build $(BUILD_DIR) $(NEWEST_RELEASE)

# The record of release 1.4 turns the head's files under TREE_PATHS into those of the last commit that
# built release 1.4 at the head. It is written again at every commit that changes what it covers, and the
# record of 1.3 below it stays as 1.4's files left it. Its tools/ part names the tools and stands in
# tools/releases/.
.PHONY: record-1.4 check-record-1.4
RECORD_OUT ?= releases/1.4.patch
RECORD_TOOLS_OUT ?= tools/releases/1.4.patch
RECORD_1.4_COMMIT = d29a4c91dd6115ddf22e3414a5ba314ff672ff9a
RECORD_DIR = $(CI_DIR)/record
record-1.4:
	rm -rf $(RECORD_DIR)
	mkdir -p $(RECORD_DIR)/1.4
	git -C $(PSE_ROOT) archive $(RECORD_1.4_COMMIT) $(TREE_PATHS) | tar -x -C $(RECORD_DIR)/1.4
	test -z "$$(git -C $(PSE_ROOT) status --porcelain --untracked-files=all -- $(TREE_PATHS) | grep '^??')" \
	  || { echo "untracked files under $(TREE_PATHS)"; exit 1; }
	RECORD_PATHS="$(filter-out tools,$(TREE_PATHS))" scripts/release_record.sh 1.4=$(RECORD_DIR)/1.4 \
	  $(HEAD_RELEASE)=$(PSE_ROOT) >$(RECORD_OUT)
	@mkdir -p $(dir $(RECORD_TOOLS_OUT))
	RECORD_PATHS=tools RECORD_EXCLUDE=releases scripts/release_record.sh 1.4=$(RECORD_DIR)/1.4 \
	  $(HEAD_RELEASE)=$(PSE_ROOT) >$(RECORD_TOOLS_OUT)

# the committed record against one written afresh, so that no change at the head goes unrecorded
check-record-1.4:
	$(MAKE) --no-print-directory record-1.4 RECORD_OUT=$(CI_DIR)/1.4.patch RECORD_TOOLS_OUT=$(CI_DIR)/1.4.tools.patch
	@for pair in releases/1.4.patch:$(CI_DIR)/1.4.patch tools/releases/1.4.patch:$(CI_DIR)/1.4.tools.patch; do \
	  cmp $${pair%%:*} $${pair#*:} || { diff $${pair%%:*} $${pair#*:} | head -20; \
	    echo "$${pair%%:*} is not the record of the head's files: make record-1.4"; exit 1; }; \
	done

# the head's spare cells, as the flow placed them, for the integration notes
.PHONY: spare-table
spare-table: $(TOP_RELEASE_RESULTS)/6_final.odb
	cp $(TOP_WORK)/spares.tsv $(PSE_ROOT)/doc/pse_top_spare_cells_$(HEAD_RELEASE).tsv

# every ID bit on a tie cell of its own in the head's routed tops of both parts
.PHONY: check-id-ties
check-id-ties: $(TOP_RELEASE_RESULTS)/6_final.odb $(DERIV_RESULTS)/6_final.odb
	CHECK_ODB=$< CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef" CHECK_ID_BITS=16 \
	  $(LAYOUT_EXE) -exit $(PSE_ROOT)/scripts/check_id_ties.tcl
	CHECK_ODB=$(DERIV_RESULTS)/6_final.odb CHECK_ID_BITS=32 \
	  CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(DERIV_SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef" \
	  $(LAYOUT_EXE) -exit $(PSE_ROOT)/scripts/check_id_ties.tcl

# a CI run has no sign-off folders, so the stage reports time the flow's own layouts
ci: STAGE_FROM = flow
ci: model-check check-cases function function-tile check-bench-release bench-lanes1 reset-sim \
    place-tile check-floorplan-tile check-slack-tile early-tile final-tile check-routed-tile \
    place-top check-floorplan-top check-slack-top early-top final-top check-routed-top check-record-1.4 \
    check-derived-top function-deriv check-tile-1.4 place-deriv check-floorplan-deriv check-slack-deriv early-deriv \
    final-deriv check-routed-deriv \
    check-head-layouts check-newest-release check-lef-pins check-id-ties \
    equiv-tile equiv-top equiv-deriv scan-shift-tile scan-shift-top scan-shift-deriv \
    stage-report-tile stage-report-top stage-report-deriv
	@echo "CI PASS"

# Every level from its sources, then the whole sign-off of each configuration, one run at a time and the
# tile's first, because the tops read its report. The configurations name the layouts under build/ and
# each run writes build/signoff/NAME, where the tops' macro entries and the checks below read, so the
# build folder must be the project's own. Scan shift through every chain, the four-state reset simulation,
# flat timing at both grades and for the derivative, and the stage reports follow. Every step runs even
# after a failed one, and the target fails at the end.
SIGNOFF_CONFIGS = pse_tile pse_tile_140 pse_top pse_top_140 pse_top_128x64
SIGNOFF_FAILED = $(CHECKS_DIR)/signoff_runs.failed
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(shell realpath -m $(BUILD_DIR)) $(shell realpath -m $(SIGNOFF_DIR)),$(shell realpath -m $(PSE_ROOT)/build) $(shell realpath -m $(PSE_ROOT)/build/signoff))
$(error make signoff needs BUILD_DIR $(PSE_ROOT)/build and SIGNOFF_DIR $(PSE_ROOT)/build/signoff, or links to them)
endif
endif
signoff: final-tile final-top final-deriv
	@mkdir -p $(CHECKS_DIR)
	cd $(PSE_ROOT) && failed=; for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) || failed="$$failed $$config"; \
	done; echo "$$failed" >$(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k signoff-checks
	@failed=$$(cat $(SIGNOFF_FAILED)); test -z "$$failed" || { echo "sign-off failed for:$$failed"; exit 1; }

signoff-checks: scan-shift-tile scan-shift-top scan-shift-deriv reset-sim signoff-grade-128 signoff-grade-140 \
  flat-timing-deriv stage-report-deriv

# flat timing and stage reports of the tile and the standard top at one speed grade
signoff-grade-128 signoff-grade-140: signoff-grade-%:
	$(MAKE) --no-print-directory -k GRADE=$* flat-timing stage-report-tile stage-report-top

# The flow's routed timing of the released top against sign-off's own, on sign-off's 20 worst endpoints of
# setup at the slow corner and hold at the fast one; a slack more than 30 ps apart fails. Both sessions run
# in the layout tool, one on sign-off's parasitics so that each path can be compared point by point.
# CORR_EXTRACTOR=layout times the layout tool's own extraction, which the routed repair uses.
.PHONY: correlation
CORR_DIR = $(BUILD_DIR)/checks/correlation$(GRADE_SUFFIX)
CORR_EXTRACTOR = routed
CORR_DEF = $(TOP_HANDOFF_DEF)
CORR_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef
CORR_LIBS_slow = $(SLOW_LIBERTY) $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib $(TILE_VIEWS)/pse_tile_slow.lib
CORR_LIBS_fast = $(FAST_LIBERTY) $(SRAM_VIEWS)/$(SRAM_NAME)_fast_1p32V_m55C.lib $(TILE_VIEWS)/pse_tile_fast.lib
CORR_RULES_slow = $(MAX_RC_RULES)
CORR_RULES_fast = $(MIN_RC_RULES)
CORR_SIDE_slow = max
CORR_SIDE_fast = min
CORR_EXE_routed = $(ROUTED_EXTRACT_EXE)
CORR_EXE_layout = $(LAYOUT_EXE)
CORR_SETUP_routed =
CORR_SETUP_layout = $(EXTRACTION_SETUP)
# $(1) corner, $(2) SPEF, $(3) points file
define correlation_session
	PSE_CLK_PERIOD=$(CHECK_PERIOD) CORR_CORNER=$(1) CORR_LIBS="$(CORR_LIBS_$(1))" CORR_ODB=$(TOP_RELEASE_RESULTS)/6_final.odb CORR_SDC=$(TOP_FUNC_SDC) \
	  CORR_SPEF=$(2) CORR_ENDPOINTS=$(CORR_DIR)/$(1).signoff.tsv CORR_POINTS=$(3) \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(PSE_ROOT)/scripts/correlate_timing.tcl >$(3).log 2>&1 \
	  || { tail -5 $(3).log; exit 1; }
endef

correlation: $(MAX_RC_RULES) $(MIN_RC_RULES)
	@rm -rf $(CORR_DIR)
	@mkdir -p $(CORR_DIR)
	@status=0; for corner in slow fast; do \
	  $(MAKE) --no-print-directory correlation-$$corner || status=1; \
	done; exit $$status

correlation-%:
	$(if $(CORR_EXE_$(CORR_EXTRACTOR)),,$(error CORR_EXTRACTOR is routed or layout, not $(CORR_EXTRACTOR)))
	python3 $(PSE_ROOT)/scripts/signoff_worst.py --facts $(TOP_SIGNOFF_OUT)/timing/func/$(SIGNOFF_CORNER_$*)/sta.tsv \
	  --side $(CORR_SIDE_$*) --count 20 --report $(TOP_SIGNOFF_OUT)/report.json --signed $(CORR_DEF) \
	  >$(CORR_DIR)/$*.signoff.tsv
	EXTRACT_LEFS="$(CORR_LEFS)" EXTRACT_DEF=$(CORR_DEF) EXTRACT_RULES=$(CORR_RULES_$*) \
	  EXTRACT_SETUP=$(CORR_SETUP_$(CORR_EXTRACTOR)) EXTRACT_SPEF=$(CORR_DIR)/$*.flow.spef \
	  $(CORR_EXE_$(CORR_EXTRACTOR)) -threads $(NUM_CORES) -exit $(ROUTED_EXTRACT_TCL) >$(CORR_DIR)/$*.flow.spef.log 2>&1 \
	  || { tail -5 $(CORR_DIR)/$*.flow.spef.log; exit 1; }
	$(call correlation_session,$*,$(TOP_SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$*).spef,$(CORR_DIR)/$*.signoff_spef.tsv)
	$(call correlation_session,$*,$(CORR_DIR)/$*.flow.spef,$(CORR_DIR)/$*.flow.tsv)
	python3 $(PSE_ROOT)/scripts/correlate_table.py --signoff $(CORR_DIR)/$*.signoff.tsv \
	  --reference $(CORR_DIR)/$*.signoff_spef.tsv --other $(CORR_DIR)/$*.flow.tsv --limit 0.030 \
	  >$(CORR_DIR)/$*.table; status=$$?; cat $(CORR_DIR)/$*.table; exit $$status

# Clock tree figures of one layout, after its tree is built: cells by type and level, single-load cells,
# fanout, insertion delay and skew by corner, gated against free registers, and the clock group's power at
# the typical corner with clock activity alone. TREE_SPEF pairs corners with extracted files; without it
# the wires are placement estimates. The table goes to build/checks/clock_tree/TREE_NAME.tsv.
.PHONY: clock-tree-report
TREE_DIR = $(CHECKS_DIR)/clock_tree
TREE_LEVEL ?= tile
TREE_LAYOUT ?= $(TILE_RESULTS)/4_cts.odb
TREE_NAME ?= $(TREE_LEVEL)
TREE_THREADS ?= 3
# sign-off's own database is read by OpenROAD (TREE_EXE="openroad -no_splash")
TREE_EXE ?= $(LAYOUT_EXE)
TREE_SPEF ?=
TREE_SDC_tile = $(PSE_TILE_SDC)
TREE_SDC_top = $(PSE_TOP_SDC)
TREE_LEFS_tile = $(TECH_LEF) $(CELL_LEF)
TREE_LEFS_top = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef
TREE_SRAM_LIBS_slow = $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib
TREE_SRAM_LIBS_typ = $(TOP_SRAM_LIBS_typ)
TREE_SRAM_LIBS_fast = $(SRAM_VIEWS)/$(SRAM_NAME)_fast_1p32V_m55C.lib
tree_libs = $(CELL_LIBS_$(2)) $(if $(filter top,$(1)),$(TREE_SRAM_LIBS_$(2)) $(TILE_VIEWS)/pse_tile_$(2).lib)
# corner and file pairs of a sign-off run's extraction
tree_signoff_spef = slow $(1)/parasitics/$(SIGNOFF_CORNER_slow).spef typ $(1)/parasitics/$(SIGNOFF_CORNER_typ).spef \
  fast $(1)/parasitics/$(SIGNOFF_CORNER_fast).spef

clock-tree-report:
	@mkdir -p $(TREE_DIR)
	PSE_CLK_PERIOD=$(CHECK_PERIOD) TREE_LAYOUT=$(TREE_LAYOUT) TREE_SDC=$(TREE_SDC_$(TREE_LEVEL)) TREE_LEFS="$(TREE_LEFS_$(TREE_LEVEL))" \
	  TREE_LIBS_SLOW="$(call tree_libs,$(TREE_LEVEL),slow)" TREE_LIBS_TYP="$(call tree_libs,$(TREE_LEVEL),typ)" \
	  TREE_LIBS_FAST="$(call tree_libs,$(TREE_LEVEL),fast)" TREE_SPEF="$(TREE_SPEF)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  TREE_TABLE=$(TREE_DIR)/$(TREE_NAME).tsv \
	  $(TREE_EXE) -threads $(TREE_THREADS) -exit $(PSE_ROOT)/scripts/clock_tree_report.tcl \
	  >$(TREE_DIR)/$(TREE_NAME).log 2>&1 || { grep -h 'ERROR\|Error' $(TREE_DIR)/$(TREE_NAME).log; exit 1; }
	@grep '^tree' $(TREE_DIR)/$(TREE_NAME).log | grep -v ' level [0-9]'

# Power and area of the signed layouts at each speed grade: sign-off's power of each level split by kind,
# group and unit, the workload's phases measured on netlist runs of the simulator at the grade's clock,
# activity, area, repair cells and their slack, against release 1.3's tables. Each grade reads its own
# sign-off runs (TILE_SIGNOFF_OUT and TOP_SIGNOFF_OUT, in SIGNOFF_DIR by grade), POWER_LAYOUT_BUILD names
# the layout build that all of them signed (its synthesis, logs and tile views), and POWER_RTL the sources
# of the RTL runs that mark the phases. POWER_GRADES names the grades analysed again; the tables of both
# grades are then joined into POWER_TABLES.
.PHONY: power-analysis power-grade power-tables power-rtl power-sessions gate-sessions
POWER_SCRIPTS = $(PSE_ROOT)/scripts/power
# Sign-off's database is read by the open timer that wrote it: the layout tool refuses its schema, and
# from its DEF gave 7 to 35% less power per window than sign-off's totals for the same activity.
POWER_TIMER = openroad -no_splash
POWER_SESSION_JOBS ?= 3
POWER_RELEASE ?= $(HEAD_RELEASE)
POWER_BASELINE = $(PSE_ROOT)/doc/power_area_tables_1.3.rst
POWER_TABLES ?= $(PSE_ROOT)/doc/power_area_tables_$(HEAD_RELEASE).rst
POWER_RTL ?= $(TOP_RELEASE_RTL)
POWER_LAYOUT_BUILD ?= $(LAYOUT_BUILD)
POWER_TILE_WORK = $(POWER_LAYOUT_BUILD)/pse_tile
POWER_TOP_WORK = $(POWER_LAYOUT_BUILD)/pse_top
POWER_TILE_VIEWS = $(POWER_TILE_WORK)/views

# Speed grades, one a call (GRADE, as for the other checks of signed layouts). The phases are counted in
# cycles, so every simulator run of a grade runs at its clock, and the power of a grade is read from its
# own sign-off runs and their goals.
POWER_GRADES ?= 128 140
POWER_PERIOD_NS = $(CHECK_PERIOD)
POWER_SIGNOFF_tile = $(TILE_SIGNOFF_OUT)
POWER_SIGNOFF_top = $(TOP_SIGNOFF_OUT)
POWER_CONFIG_tile = $(PSE_ROOT)/signoff/pse_tile$(GRADE_SUFFIX).toml
POWER_CONFIG_top = $(PSE_ROOT)/signoff/pse_top$(GRADE_SUFFIX).toml
POWER_RUN_NAME ?= trial run
POWER_RUN_NAME_128 ?= $(POWER_RUN_NAME)
POWER_RUN_NAME_140 ?= $(POWER_RUN_NAME)

ANALYSIS_ROOT = $(BUILD_DIR)/analysis
ANALYSIS_DIR = $(ANALYSIS_ROOT)/$(POWER_RELEASE)-$(GRADE)
POWER_TOP_NETLIST = $(POWER_SIGNOFF_top)/layout/final.v
POWER_TILE_NETLIST = $(POWER_SIGNOFF_tile)/layout/final.v
POWER_MACRO_LIBS = $(ANALYSIS_DIR)/libs/$(SRAM_NAME)_typ_1p20V_25C.lib $(ANALYSIS_DIR)/libs/pse_tile_typ.lib
POWER_LIBS_top = $(TYPICAL_LIBERTY) $(POWER_MACRO_LIBS)
POWER_LIBS_tile = $(TYPICAL_LIBERTY)
SLACK_LIBS_pse_top = $(SLOW_LIBERTY) $(TOP_SRAM_LIBS_slow) $(POWER_TILE_VIEWS)/pse_tile_slow.lib
SLACK_LIBS_pse_tile = $(SLOW_LIBERTY)
SLACK_SIGNOFF_pse_top = $(POWER_SIGNOFF_top)
SLACK_SIGNOFF_pse_tile = $(POWER_SIGNOFF_tile)
POWER_TILE_LOGS = $(sort $(wildcard $(POWER_TILE_WORK)/logs/$(PLATFORM)/pse_tile/base/*.log))
POWER_TOP_LOGS = $(sort $(wildcard $(POWER_TOP_WORK)/logs/$(PLATFORM)/pse_top/base/*.log)) \
  $(wildcard $(POWER_TOP_WORK)/logs/$(PLATFORM)/pse_top/eco/6_0_eco.log) \
  $(wildcard $(POWER_TOP_WORK)/logs/$(PLATFORM)/pse_top/metal/6_0_metal.log)

# The bench reads its cases from tests/cases below its working folder, so a release's runs start in a
# folder with the workload and that release's data.
RELEASE_CASES_DIR = $(ANALYSIS_ROOT)/cases
release_cases = $(RELEASE_CASES_DIR)/$(1)
POWER_CASES_ROOT = $(call release_cases,$(POWER_RELEASE))
$(RELEASE_CASES_DIR)/%/tests/cases/release/release.hex: $(wildcard $(PSE_ROOT)/model/*.py)
	rm -rf $(RELEASE_CASES_DIR)/$*
	python3 $(PSE_ROOT)/model/gen_cases.py --root $(RELEASE_CASES_DIR)/$*/tests/cases --release $* workload
	diff -r -q $(PSE_ROOT)/tests/cases/workload $(RELEASE_CASES_DIR)/$*/tests/cases/workload

# Clock gates and slot registers on the workload of the head's RTL (make gate-activity). The probe names the
# head's merge stages, so it compiles with no older release.
GATE_ACTIVITY_PERIOD_NS = $(CHECK_PERIOD)
GATE_ACTIVITY_RTL = $(POWER_RTL)
GATE_ACTIVITY_CASES = $(call release_cases,$(HEAD_RELEASE))
GATE_ACTIVITY_DIR = $(CHECKS_DIR)/gate_activity/$(GRADE)
GATE_ACTIVITY_STAGES = lane,tile,e9,e10,e11,drive
gate-activity: $(GATE_ACTIVITY_CASES)/tests/cases/release/release.hex

$(ANALYSIS_DIR)/rtl/rtl.log: $(POWER_RTL) $(PSE_ROOT)/tb/pse_tb.sv $(POWER_CASES_ROOT)/tests/cases/release/release.hex \
    $(POWER_SCRIPTS)/phase_probe.sv $(POWER_SCRIPTS)/count_probe.sv
	$(call power_rtl_run,$(ANALYSIS_DIR)/rtl,$(POWER_RTL),$(POWER_CASES_ROOT),$(POWER_PERIOD_NS))

# the RTL run and its windows alone, which need no sign-off run
power-rtl: $(ANALYSIS_DIR)/windows.tsv
	python3 $(POWER_SCRIPTS)/gate_activity.py $(ANALYSIS_DIR)/rtl/rtl.log --stages $(GATE_ACTIVITY_STAGES) \
	  >$(ANALYSIS_DIR)/rtl/gates.txt
	grep -h -e 'sweeps compared' -e '^FIGURE' $(ANALYSIS_DIR)/rtl/rtl.log
	grep 'slot data toggles' $(ANALYSIS_DIR)/rtl/gates.txt
	echo "$$(($$(wc -l <$<) - 1)) windows in $<"

$(ANALYSIS_DIR)/windows.tsv: $(ANALYSIS_DIR)/rtl/rtl.log $(POWER_SCRIPTS)/phases.py
	python3 $(POWER_SCRIPTS)/phases.py windows --log $< --out $@

$(ANALYSIS_DIR)/netlist/runs.done: $(ANALYSIS_DIR)/windows.tsv $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)
	$(call power_netlist_runs,$<,$(ANALYSIS_DIR)/netlist,$(POWER_TOP_NETLIST),$(POWER_TILE_NETLIST))
	touch $@

$(ANALYSIS_DIR)/activity/phases.txt: $(ANALYSIS_DIR)/netlist/runs.done $(POWER_SCRIPTS)/phases.py $(POWER_SCRIPTS)/saif.py
	rm -rf $(ANALYSIS_DIR)/activity
	python3 $(POWER_SCRIPTS)/phases.py activity --windows $(ANALYSIS_DIR)/windows.tsv \
	  --saif-dir $(ANALYSIS_DIR)/netlist --out-dir $(ANALYSIS_DIR)/activity

# The timer drops the activity set on pins behind a macro's clocked outputs, so the macros' views are read
# with those arcs made combinational, as sign-off's power check reads them.
$(ANALYSIS_DIR)/libs/$(SRAM_NAME)_typ_1p20V_25C.lib: $(TOP_SRAM_LIBS_typ)
$(ANALYSIS_DIR)/libs/pse_tile_typ.lib: $(POWER_TILE_VIEWS)/pse_tile_typ.lib
$(POWER_MACRO_LIBS):
	@mkdir -p $(dir $@)
	sed -E 's/timing_type\s*:\s*"?(rising|falling)_edge"?/timing_type : combinational/' $< >$@
	grep -q 'timing_type : combinational' $@

# one timer session a phase and level, on sign-off's layout and typical parasitics, once both runs are done
POWER_REPORTS = $(POWER_SIGNOFF_top)/report.json $(POWER_SIGNOFF_tile)/report.json
$(ANALYSIS_DIR)/sessions/%.tsv: $(ANALYSIS_DIR)/activity/phases.txt $(POWER_SCRIPTS)/window_power.tcl \
    $(POWER_MACRO_LIBS) $(POWER_REPORTS)
	@mkdir -p $(dir $@)
	level=$(lastword $(subst ., ,$*)); case $$level in top) signoff=$(POWER_SIGNOFF_top); libs="$(POWER_LIBS_top)";; \
	  tile) signoff=$(POWER_SIGNOFF_tile); libs="$(POWER_LIBS_tile)";; esac; \
	  POWER_LIBS="$$libs" POWER_ODB=$$signoff/layout/final.odb POWER_SPEF=$$signoff/parasitics/typ_1p20V_25C.spef \
	  POWER_MODE_SDC=$$signoff/power/mode.sdc POWER_ACTIVITY=$(ANALYSIS_DIR)/activity/$*.tcl POWER_TABLE=$@.tmp \
	  $(POWER_TIMER) -threads 1 -exit $(POWER_SCRIPTS)/window_power.tcl >$(ANALYSIS_DIR)/sessions/$*.log 2>&1 \
	  || { tail -5 $(ANALYSIS_DIR)/sessions/$*.log; exit 1; }
	grep '^POWER pins' $(ANALYSIS_DIR)/sessions/$*.log
	mv $@.tmp $@

power-sessions: $(ANALYSIS_DIR)/activity/phases.txt
	$(MAKE) --no-print-directory -j $(POWER_SESSION_JOBS) \
	  $$(sed 's|.*|$(ANALYSIS_DIR)/sessions/&.top.tsv $(ANALYSIS_DIR)/sessions/&.tile.tsv|' $<)

# Sign-off's own power of each level again, on its own activity, with the clocks below one lever's gates
# at the rate of the gates' inputs: stage gates, gates of rarely written registers, or both new kinds. What these
# sessions add to sign-off's figure is the saving of those gates.
GATE_LEVERS = stage rare new
$(ANALYSIS_DIR)/gates/%.tsv: $(POWER_SCRIPTS)/gate_open.tcl $(POWER_SCRIPTS)/units.py $(POWER_MACRO_LIBS) \
    $(POWER_REPORTS)
	@mkdir -p $(dir $@)
	level=$(lastword $(subst ., ,$*)); lever=$(firstword $(subst ., ,$*)); \
	  case $$level in top) signoff=$(POWER_SIGNOFF_top); libs="$(POWER_LIBS_top)";; \
	  tile) signoff=$(POWER_SIGNOFF_tile); libs="$(POWER_LIBS_tile)";; esac; \
	  python3 $(POWER_SCRIPTS)/units.py gates --instances $$signoff/power/instances.tsv --levers $$lever \
	    --out $(ANALYSIS_DIR)/gates/$*.list && \
	  POWER_LIBS="$$libs" POWER_ODB=$$signoff/layout/final.odb POWER_SPEF=$$signoff/parasitics/typ_1p20V_25C.spef \
	  POWER_PORTS_SDC=$$signoff/power/ports.sdc POWER_ACTIVITY=$$signoff/activity/activity.tcl \
	  POWER_GATES=$(ANALYSIS_DIR)/gates/$*.list POWER_TABLE=$@.tmp \
	  $(POWER_TIMER) -threads 1 -exit $(POWER_SCRIPTS)/gate_open.tcl >$(ANALYSIS_DIR)/gates/$*.log 2>&1 \
	  || { tail -5 $(ANALYSIS_DIR)/gates/$*.log; exit 1; }
	grep '^GATES' $(ANALYSIS_DIR)/gates/$*.log
	mv $@.tmp $@

gate-sessions: $(POWER_MACRO_LIBS)
	$(MAKE) --no-print-directory -j $(POWER_SESSION_JOBS) \
	  $(foreach lever,$(GATE_LEVERS),$(foreach level,tile top,$(ANALYSIS_DIR)/gates/$(lever).$(level).tsv))

# worst setup slack through each cell, sign-off's slow corner and parasitics
define power_slack
$(ANALYSIS_DIR)/slack/$(1).tsv: $(POWER_SCRIPTS)/slack.tcl $(SLACK_SIGNOFF_$(1))/report.json
	@mkdir -p $$(dir $$@)
	SLACK_LIBS="$(SLACK_LIBS_$(1))" SLACK_ODB=$(SLACK_SIGNOFF_$(1))/layout/final.odb \
	  SLACK_SPEF=$(SLACK_SIGNOFF_$(1))/parasitics/slow_1p08V_125C.spef \
	  SLACK_SDC=$(SLACK_SIGNOFF_$(1))/timing/func/slow_1p08V_125C/effective.sdc SLACK_TABLE=$$@.tmp \
	  $(POWER_TIMER) -threads $(NUM_CORES) -exit $$< >$(ANALYSIS_DIR)/slack/$(1).log 2>&1 \
	  || { tail -5 $(ANALYSIS_DIR)/slack/$(1).log; exit 1; }
	grep '^SLACK' $(ANALYSIS_DIR)/slack/$(1).log
	mv $$@.tmp $$@
endef
$(foreach level,pse_tile pse_top,$(eval $(call power_slack,$(level))))

# one grade's tables, in its analysis folder
power-grade: power-sessions gate-sessions $(ANALYSIS_DIR)/slack/pse_tile.tsv $(ANALYSIS_DIR)/slack/pse_top.tsv
	python3 $(POWER_SCRIPTS)/report.py --tile-signoff $(POWER_SIGNOFF_tile) --top-signoff $(POWER_SIGNOFF_top) \
	  --tile-config $(POWER_CONFIG_tile) --top-config $(POWER_CONFIG_top) \
	  --tile-def $(POWER_TILE_WORK)/final.def --top-def $(POWER_TOP_WORK)/final.def \
	  --grade $(GRADE) --period-ns $(POWER_PERIOD_NS) \
	  --analysis $(ANALYSIS_DIR) $(addprefix --liberty ,$(POWER_LIBS_top)) \
	  $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEF) $(POWER_TILE_VIEWS)/pse_tile.lef) \
	  --tile-synth $(POWER_TILE_WORK)/results/$(PLATFORM)/pse_tile/base/1_2_yosys.v \
	  --top-synth $(POWER_TOP_WORK)/results/$(PLATFORM)/pse_top/base/1_2_yosys.v \
	  $(addprefix --tile-log ,$(POWER_TILE_LOGS)) $(addprefix --top-log ,$(POWER_TOP_LOGS)) \
	  --baseline $(POWER_BASELINE) --release $(POWER_RELEASE) \
	  --run "$(POWER_RUN_NAME_$(GRADE))" --out $(ANALYSIS_DIR)/power_area_tables.rst

# both grades' tables in one file, whichever grades this run analysed again
power-tables:
	python3 $(POWER_SCRIPTS)/report.py join --command "make power-analysis" --out $(POWER_TABLES) \
	  $(foreach grade,128 140,--grade $(grade) $(ANALYSIS_ROOT)/$(POWER_RELEASE)-$(grade)/power_area_tables.rst)

power-analysis:
	for grade in $(POWER_GRADES); do \
	  $(MAKE) --no-print-directory power-grade GRADE=$$grade || exit 1; \
	done
	$(MAKE) --no-print-directory power-tables
