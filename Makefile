SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_DIR = $(BUILD_DIR)/ci

.PHONY: help test ci model-check cases bench bench-tile function function-tile early-tile early-top \
  check-slack-tile check-slack-top signoff

help:
	@echo "make test          the checks that continuous integration runs"
	@echo "make model-check   the reference model's unit tests"
	@echo "make cases         regenerate tests/cases and tests/tile_cases from the model"
	@echo "make bench         testbench runs on the RTL under sign-off"
	@echo "make place-tile    synthesis, floorplan and placement of the tile"
	@echo "make place-top     the same for the top, on the tile's views"
	@echo "make final-top     the top's clock tree, routing, repair on extracted wires and GDS"
	@echo "make handoff       the top's views for the chip top, in build/handoff"
	@echo "make bench-lanes1  the testbench runs at one lane per tile"
	@echo "make flat-timing   flat timing across both levels, after their sign-off runs"
	@echo "make signoff       every level from a clean build, then the whole sign-off runs"

test: ci

# reference model and generated cases
model-check:
	python3 model/test_pse_model.py

cases:
	python3 model/gen_cases.py
	python3 model/gen_tile_cases.py

# function: lock, design, bench, then mutants and coverage
bench:
	$(SIGNOFF) run signoff/pse_top.toml --only lock,design,bench --out $(CI_DIR)/top-bench -j $(SIGNOFF_JOBS)

function:
	$(SIGNOFF) run signoff/pse_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/top-function -j $(SIGNOFF_JOBS)

function-tile:
	$(SIGNOFF) run signoff/pse_tile.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_DIR)/tile-function -j $(SIGNOFF_JOBS)

# one lane per tile: the RTL and the cases at LANES_PER_TILE = 1, then the testbench runs
.PHONY: bench-lanes1
bench-lanes1:
	rm -rf $(LANES1_DIR)
	mkdir -p $(LANES1_DIR)/rtl $(LANES1_DIR)/tests/cases
	cp $(PSE_TOP_RTL) $(LANES1_DIR)/rtl/
	sed -i 's/^\( *localparam int LANES_PER_TILE =\) 2;/\1 1;/' $(LANES1_DIR)/rtl/pse_pkg.sv
	grep -q '^ *localparam int LANES_PER_TILE = 1;' $(LANES1_DIR)/rtl/pse_pkg.sv
	python3 model/gen_cases.py --root $(LANES1_DIR)/tests/cases --package $(LANES1_DIR)/rtl/pse_pkg.sv
	$(lanes1_bench)

# constraints and taps on the placed databases
early-tile: $(TILE_WORK)/placed.def
	$(SIGNOFF) run signoff/pse_tile.toml --early $< --out $(CI_DIR)/tile-early -j $(SIGNOFF_JOBS)

early-top: $(TOP_WORK)/placed.def
	$(SIGNOFF) run signoff/pse_top.toml --early $< --out $(CI_DIR)/top-early -j $(SIGNOFF_JOBS)

# negative placed slack must stand in signoff/pending
check-slack-tile: $(TILE_WORK)/placed_timing.txt
	python3 scripts/check_slack.py --level pse_tile --report $< --pending signoff/pending

check-slack-top: $(TOP_WORK)/placed_timing.txt
	python3 scripts/check_slack.py --level pse_top --report $< --pending signoff/pending

ci: model-check function function-tile bench-lanes1 reset-sim \
    place-tile check-floorplan-tile check-slack-tile early-tile final-tile \
    place-top check-floorplan-top check-slack-top early-top final-top \
    equiv-tile equiv-top scan-shift-tile scan-shift-top stage-report-tile stage-report-top
	@echo "CI PASS"

# every level from its sources, the whole sign-off of each, then flat timing across them
signoff: final-tile final-top
	$(SIGNOFF) run signoff/pse_tile.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/pse_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) flat-timing
