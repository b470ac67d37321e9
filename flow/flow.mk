PSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(PSE_ROOT)/build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM = ihp-sg13g2
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
NUM_CORES = 4
export FLOW_HOME NUM_CORES

# Layouts. LAYOUT=head, the default, builds the head, the standard part's next release, in build/$(HEAD_RELEASE) with the scripts
# under flow/head. LAYOUT=released rebuilds the released layouts of 1.0 to 1.2 in build/ with the scripts that
# made them, which are never edited: the 1.0 tile (flow/pse_tile) from release 1.0's sources, the 1.0 top
# (flow/pse_top), its 1.1 ECO and its 1.2 metal-only change (flow/eco), with flow/common shared by them.
# Releases from 1.3 on are rebuilt from a tree of their own (release-tree-layouts-R, below).
HEAD_RELEASE = 1.6
export HEAD_RELEASE
LAYOUT ?= head
ifeq ($(LAYOUT),released)
LAYOUT_BUILD = $(BUILD_DIR)
LAYOUT_FLOW = $(PSE_ROOT)/flow
else ifeq ($(LAYOUT),head)
LAYOUT_BUILD = $(BUILD_DIR)/$(HEAD_RELEASE)
LAYOUT_FLOW = $(PSE_ROOT)/flow/head
else
$(error LAYOUT is head or released, not $(LAYOUT))
endif

# The constraints take the clk period of a speed grade from PSE_CLK_PERIOD and stand at 128 MHz without
# it, as the released layouts were built. The head closes at the 140 MHz grade, and its stages count the
# period among their settings.
ifeq ($(LAYOUT),head)
override export PSE_CLK_PERIOD = 7.1428
HEAD_PERIOD_STAMP = clk period $(PSE_CLK_PERIOD)
else
unexport PSE_CLK_PERIOD
HEAD_PERIOD_STAMP =
endif

# The checks of the signed layouts (stage report, flat timing, correlation, clock tree report, hand-off)
# run at one speed grade a call, GRADE=140 or GRADE=128, on that grade's sign-off runs and into folders
# of their own, and so does the power analysis of each grade. Sessions that read the constraints take
# the grade's period explicitly, so the layouts keep theirs. The
# stage report judges every stage against the other grade's period too, from the one extraction.
GRADE ?= $(if $(filter head,$(LAYOUT)),140,128)
GRADE_PERIOD_128 = 7.8125
GRADE_PERIOD_140 = 7.1428
CHECK_PERIOD = $(GRADE_PERIOD_$(GRADE))
$(if $(CHECK_PERIOD),,$(error GRADE is 128 or 140, not $(GRADE)))
STAGE_PERIODS = $(if $(filter head,$(LAYOUT)),$(filter-out $(CHECK_PERIOD),$(GRADE_PERIOD_128) $(GRADE_PERIOD_140)))
GRADE_SUFFIX_128 =
GRADE_SUFFIX_140 = _140
GRADE_SUFFIX = $(GRADE_SUFFIX_$(GRADE))
SYNTH_DIR ?= $(LAYOUT_BUILD)/synth

# views read by synthesis
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBERTY = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export SLOW_LIBERTY SRAM_SLOW_LIBERTY TECH_LEF CELL_LEF SRAM_LEF

# sources by level, the head's
TILE_RTL_FILES = pse_pkg.sv pse_clock_gate.sv pse_reset_relay.sv pse_xorshift64.sv \
  pse_exp_sampler.sv pse_dead_time_filter.sv pse_lane.sv \
  pse_compare_exchange.sv pse_merge_level.sv pse_tile_sort.sv pse_tile.sv
TOP_RTL_FILES = $(TILE_RTL_FILES) pse_part_64x64.sv pse_tie.sv pse_sync.sv pse_sram_512x64.sv pse_merge.sv \
  pse_apb_regs.sv pse_cdc_command.sv pse_cdc_status.sv pse_config.sv \
  pse_trigger.sv pse_sweep.sv pse_loader.sv pse_feeder.sv pse_top.sv
PSE_TILE_RTL = $(addprefix $(PSE_ROOT)/rtl/,$(TILE_RTL_FILES))
PSE_TOP_RTL = $(addprefix $(PSE_ROOT)/rtl/,$(TOP_RTL_FILES))

# sources of releases 1.0 to 1.2, each level's in the order that their layouts were synthesized from
RELEASED_TILE_RTL_FILES = pse_pkg.sv pse_clock_gate.sv pse_reset_relay.sv pse_xorshift64.sv \
  pse_exp_sampler.sv pse_dead_time_filter.sv pse_lane.sv \
  pse_compare_exchange.sv pse_merge_level.sv pse_tile_sort.sv pse_tile.sv
RELEASED_TOP_RTL_FILES = $(RELEASED_TILE_RTL_FILES) pse_sync.sv pse_sram_512x64.sv pse_merge.sv \
  pse_apb_regs.sv pse_cdc_command.sv pse_cdc_status.sv pse_config.sv \
  pse_trigger.sv pse_sweep.sv pse_loader.sv pse_feeder.sv pse_top.sv

PSE_TILE_SDC = $(PSE_ROOT)/constraints/pse_tile.sdc
PSE_TOP_SDC = $(PSE_ROOT)/constraints/pse_top.sdc

# Releases. rtl/ holds the head's release. The record releases/R.patch turns the next newer release's
# sources into release R's, so release R's RTL is the head's with the rtl/ part of every newer record
# applied, newest first. Records are never edited. The testbench and the model at the head serve every
# release from the model's release data, so the records' tb/ and model/ parts are history only.
RELEASE_DIR = $(BUILD_DIR)/releases
OLDER_RELEASES := $(shell printf '%s\n' $(basename $(notdir $(wildcard $(PSE_ROOT)/releases/*.patch))) | sort -rV)
$(if $(filter $(HEAD_RELEASE),$(OLDER_RELEASES)),$(error releases/ has a record of $(HEAD_RELEASE), the head's release))
RELEASES = $(HEAD_RELEASE) $(OLDER_RELEASES)
release_src = $(RELEASE_DIR)/$(1)
release_tile_rtl = $(addprefix $(call release_src,$(1))/rtl/,$(RELEASED_TILE_RTL_FILES))
release_top_rtl = $(addprefix $(call release_src,$(1))/rtl/,$(RELEASED_TOP_RTL_FILES))
releases_down_to = $(if $(2),$(firstword $(2)) \
  $(if $(filter $(1),$(firstword $(2))),,$(call releases_down_to,$(1),$(wordlist 2,$(words $(2)),$(2)))))
release_records = $(if $(filter-out $(HEAD_RELEASE),$(1)),\
  $(patsubst %,$(PSE_ROOT)/releases/%.patch,$(call releases_down_to,$(1),$(OLDER_RELEASES))))
# A record's tools/ part names the tools, so it stands in tools/releases/ under the record's name.
tree_records = $(foreach record,$(call release_records,$(1)),$(record) \
  $(wildcard $(PSE_ROOT)/tools/releases/$(notdir $(record))))

# The released layouts: the 1.0 tile and the 1.0 top, the ECO's start, each from release 1.0's sources.
# The head's layouts are synthesized from the head's.
ifeq ($(LAYOUT),released)
TOP_BASE_RELEASE = 1.0
TILE_RELEASE = 1.0
TOP_BASE_RTL = $(call release_top_rtl,$(TOP_BASE_RELEASE))
TILE_SYNTH_RTL = $(call release_tile_rtl,$(TILE_RELEASE))
else
TOP_BASE_RELEASE = $(HEAD_RELEASE)
TILE_RELEASE = $(HEAD_RELEASE)
TOP_BASE_RTL = $(PSE_TOP_RTL)
TILE_SYNTH_RTL = $(PSE_TILE_RTL)
endif

# a picture of a layout's DEF, drawn offscreen: $(1) the LEFs it needs
define draw_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$$(realpath -m $@) PICTURE_LEFS="$(1)" \
	  $(PICTURE_EXE) -exit $(PSE_ROOT)/flow/common/picture.tcl
	test -s $@
endef
TOP_PICTURE_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef

# extraction rules scaled to sign-off's corners (below), which the routed stages read
MAX_RC_RULES = $(BUILD_DIR)/rules/rcx_max.rules
MIN_RC_RULES = $(BUILD_DIR)/rules/rcx_min.rules

# tile layout
TILE_WORK = $(LAYOUT_BUILD)/pse_tile
TILE_RESULTS = $(TILE_WORK)/results/$(PLATFORM)/pse_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/$(PLATFORM)/pse_tile/base
TILE_CONFIG = $(LAYOUT_FLOW)/pse_tile/config.mk
# The stages of a level read the common scripts that its settings and own scripts name, and those that
# these source in turn. View, netlist, report and picture writers feed no stage.
stage_scripts = $(sort $(wildcard $(addprefix $(LAYOUT_FLOW)/common/,$(shell cd $(LAYOUT_FLOW)/common && \
  found=$$(grep -oh 'common/[A-Za-z0-9_]*\.tcl' $(1) | sed 's|^common/||' | sort -u); \
  while more=$$({ printf '%s\n' $$found; grep -oh '[A-Za-z0-9_]*\.tcl' $$found 2>/dev/null; } | sort -u); \
    [ "$$more" != "$$(printf '%s\n' $$found)" ]; do found=$$more; done; echo $$found))))
TILE_STAGE_FILES = $(TILE_CONFIG) $(wildcard $(LAYOUT_FLOW)/pse_tile/*.tcl)
TILE_FLOW_INPUTS = $(TILE_STAGE_FILES) $(call stage_scripts,$(TILE_STAGE_FILES)) $(PSE_ROOT)/tools/extraction.tcl \
  $(PSE_TILE_SDC)
TILE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)


# Stages depend on content stamps rather than file dates. A stamp is rewritten only when the hash of
# its inputs, or the settings text given as $(3), changes, so a new checkout of unchanged sources
# redoes no stage.
STAMP_DIR = $(LAYOUT_BUILD)/stamps
stamp = $(STAMP_DIR)/$(1).sha
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@cd $(PSE_ROOT) && { sha256sum $(patsubst $(PSE_ROOT)/%,%,$(2)); $(if $(3),printf '%s\n' $(3);) } >$$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

# release sources, one folder a release in the chain
RELEASE_HEAD_FILES := $(addprefix $(PSE_ROOT)/,$(shell cd $(PSE_ROOT) && find rtl -type f | LC_ALL=C sort))
$(foreach release,$(RELEASES),\
  $(eval $(call content_stamp,release-$(release),$(RELEASE_HEAD_FILES) $(call release_records,$(release)))))

.PHONY: release-sources check-tile-release
release-sources: $(foreach release,$(RELEASES),$(call release_src,$(release))/applied.txt)

$(RELEASE_DIR)/%/applied.txt: $(call stamp,release-%)
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(PSE_ROOT) && cp --parents $(RELEASE_HEAD_FILES:$(PSE_ROOT)/%=%) $(@D)/
	: >$@.tmp
	for record in $(call release_records,$*); do \
	  python3 $(PSE_ROOT)/scripts/record_part.py --folder rtl $$record >$@.part || exit 1; \
	  if [ -s $@.part ]; then \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -d $(@D) <$@.part \
	      || { echo "$$record does not apply on the way to release $*"; exit 1; }; \
	  fi; \
	  echo "$$(sha256sum <$$record | cut -d' ' -f1) $${record#$(PSE_ROOT)/}" >>$@.tmp; \
	done
	rm -f $@.part
	mv $@.tmp $@

# Releases from 1.3 on keep their scripts, constraints and settings in their records too, and are rebuilt
# in a tree of their own: the head's files under TREE_PATHS with every record down to the release applied
# whole, the head's flow folder under the name that the release gave it, and build/ linked to the head's
# build folder. The tree's own make then builds the release's layouts where the release built them.
TREE_RELEASES = 1.4 1.3
TREE_PATHS = rtl tb model flow constraints designs tools scripts Makefile
TREE_FLOW_1.3 = flow/1.3
release_tree = $(RELEASE_DIR)/$(1)/tree
TREE_HEAD_FILES := $(addprefix $(PSE_ROOT)/,$(shell cd $(PSE_ROOT) && find $(TREE_PATHS) -type f \
  -not -path '*/__pycache__/*' -not -path 'tools/releases/*' | LC_ALL=C sort))
$(foreach release,$(TREE_RELEASES),\
  $(eval $(call content_stamp,release-tree-$(release),$(TREE_HEAD_FILES) $(PSE_ROOT)/releases/layouts.tsv \
    $(call tree_records,$(release)))))

.PHONY: release-trees
release-trees: $(foreach release,$(TREE_RELEASES),$(call release_tree,$(release))/applied.txt)

$(RELEASE_DIR)/%/tree/applied.txt: $(call stamp,release-tree-%)
	rm -rf $(@D)
	mkdir -p $(@D)/releases
	cd $(PSE_ROOT) && cp --parents $(TREE_HEAD_FILES:$(PSE_ROOT)/%=%) $(@D)/
	cp $(PSE_ROOT)/releases/layouts.tsv \
	  $(filter-out $(call release_records,$*),$(wildcard $(PSE_ROOT)/releases/*.patch)) $(@D)/releases/
	: >$@.tmp
	for record in $(call tree_records,$*); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -d $(@D) <$$record \
	    || { echo "$$record does not apply on the way to release $*"; exit 1; }; \
	  echo "$$(sha256sum <$$record | cut -d' ' -f1) $${record#$(PSE_ROOT)/}" >>$@.tmp; \
	done
	$(if $(TREE_FLOW_$*),mv $(@D)/flow/head $(@D)/$(TREE_FLOW_$*))
	ln -sfn $(BUILD_DIR) $(@D)/build
	mv $@.tmp $@

# the tree's make, free of the head's settings
tree_make = cd $(call release_tree,$(1)) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u PSE_CLK_PERIOD \
  $(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR)

.PHONY: release-tree-layouts-%
release-tree-layouts-%: $(RELEASE_DIR)/%/tree/applied.txt
	$(call tree_make,$*) final-tile final-top

# A source that the head and an older release share is copied from the head, so an edit at the head
# that no record undoes would reach that release's copy too. The released tile's sources are therefore
# held to their hash, the sha256 of their sha256sum lines in synthesis order.
TILE_SOURCES_SHA256 = e52519a39b0c5547c16955d80489b9db8be4d7883d3bf14f9b14e0d7cdab080e
check-tile-release: $(call release_src,1.0)/applied.txt
	@sum=$$(cd $(call release_src,1.0) && sha256sum $(addprefix rtl/,$(RELEASED_TILE_RTL_FILES)) | sha256sum | cut -d' ' -f1); \
	  test "$$sum" = "$(TILE_SOURCES_SHA256)" || \
	  { echo "the tile's sources are not release 1.0's: their hash is $$sum"; exit 1; }

$(eval $(call content_stamp,synth-tile,$(TILE_SYNTH_RTL) $(PSE_TILE_SDC) $(PSE_ROOT)/tools/synth.tcl,$(HEAD_PERIOD_STAMP)))
$(eval $(call content_stamp,synth-top,$(TOP_BASE_RTL) $(PSE_TOP_SDC) $(PSE_ROOT)/tools/synth.tcl,$(HEAD_PERIOD_STAMP)))
$(eval $(call content_stamp,tile-flow,$(TILE_FLOW_INPUTS),$(HEAD_PERIOD_STAMP)))
ifeq ($(LAYOUT),released)
$(call stamp,synth-tile): check-tile-release
$(call stamp,synth-top): $(call release_src,$(TOP_BASE_RELEASE))/applied.txt
endif

# The top as released. Release 1.2 is the metal-only change's layout (flow/eco/metal.mk) on release
# 1.1's, which is the ECO's (flow/eco/eco.mk) on the 1.0 layout under base/. The head's top is the
# last stage of its own flow. The checks below read the top with its release's sources.
ifeq ($(LAYOUT),released)
TOP_RELEASE_RESULTS = $(BUILD_DIR)/pse_top/results/$(PLATFORM)/pse_top/metal
TOP_RELEASE_WORK = $(BUILD_DIR)/metal/pse_top
TOP_RELEASE_RTL = $(call release_top_rtl,1.2)
else
TOP_RELEASE_RESULTS = $(LAYOUT_BUILD)/pse_top/results/$(PLATFORM)/pse_top/base
TOP_RELEASE_WORK = $(LAYOUT_BUILD)/pse_top
TOP_RELEASE_RTL = $(PSE_TOP_RTL)
endif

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
	$(call draw_picture,$(TECH_LEF) $(CELL_LEF))

check-floorplan-tile: $(TILE_WORK)/placed.def
	python3 $(PSE_ROOT)/scripts/check_floorplan.py --config $(TILE_CONFIG) \
	  --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --limits $(PSE_ROOT)/signoff/pse_tile.limits.toml \
	  --synth-area $(SYNTH_DIR)/pse_tile.area

# tile clock tree, routing, fill and GDS
.PHONY: route-tile final-tile

# The GDS writer stamps the library and every cell with the time of writing. The copy that sign-off and
# the hand-off read carries one fixed time, so a rebuild from unchanged inputs gives the same bytes.
GDS_TIME = $(PSE_ROOT)/flow/common/gds_time.py

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/3_place.odb | $(MAX_RC_RULES) $(MIN_RC_RULES)
	$(TILE_FLOW) do-cts do-route

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.spef &: $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.def
	$(TILE_FLOW) do-gds

$(TILE_WORK)/final.def: $(TILE_RESULTS)/6_final.def
	cp $< $@

$(TILE_WORK)/final.gds: $(TILE_RESULTS)/6_final.gds $(GDS_TIME)
	python3 $(GDS_TIME) $< $@

route-tile: $(TILE_RESULTS)/5_route.odb

final-tile: $(TILE_WORK)/final.def $(TILE_WORK)/final.gds tile-views

# top layout: tile views, floorplan and placement
TOP_WORK ?= $(LAYOUT_BUILD)/pse_top
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/pse_top/base
TOP_CONFIG = $(LAYOUT_FLOW)/pse_top/config.mk
TOP_STAGE_FILES = $(TOP_CONFIG) $(wildcard $(LAYOUT_FLOW)/pse_top/*.tcl)
TOP_FLOW_INPUTS = $(TOP_STAGE_FILES) $(call stage_scripts,$(TOP_STAGE_FILES)) $(TOP_LAYOUT_HOOKS) \
  $(PSE_ROOT)/tools/extraction.tcl \
  $(PSE_TOP_SDC) $(PSE_ROOT)/constraints/pse_top.shift_hold.sdc
# the top's layout settings count by value, with the build's own paths left out
TOP_STAGE_SETTINGS = $(subst $(PSE_ROOT)/,,$(subst $(BUILD_DIR)/,build/,$(TOP_LAYOUT_SETTINGS)))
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
# $(5) SPEF, $(6) SDC, $(7) folder, $(8) 1 to write the abstract LEF as well, $(9) LEFs of the macros
# inside. The abstract's antenna areas are checked against the cells' own, and added where missing.
CELL_LIBS_slow = $(SLOW_LIBERTY)
CELL_LIBS_fast = $(FAST_LIBERTY)
CELL_LIBS_typ = $(TYPICAL_LIBERTY)
define write_views
	$(if $(10),PSE_CLK_PERIOD=$(10) )ABSTRACT_CELL=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_LIBS="$(3)" ABSTRACT_ODB=$(4) ABSTRACT_SPEF=$(5) \
	  ABSTRACT_SDC=$(6) ABSTRACT_VIEWS=$(7) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ABSTRACT_LEF=$(if $(filter 1,$(8)),$(7)/$(1)_unchecked.lef) ABSTRACT_DEF=$(7)/$(1)_abstract.def \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(PSE_ROOT)/flow/common/abstract.tcl
	$(if $(filter 1,$(8)),python3 $(PSE_ROOT)/flow/common/lef_antenna.py --cell $(1) --def $(7)/$(1)_abstract.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(9)) --abstract $(7)/$(1)_unchecked.lef --out $(7)/$(1).lef \
	  --table $(7)/$(1)_antenna.tsv && rm $(7)/$(1)_unchecked.lef $(7)/$(1)_abstract.def)
endef

$(TILE_VIEW_DIR)/pse_tile.lef $(TILE_VIEW_DIR)/pse_tile_slow.lib &: $(TILE_ABSTRACT_ODB) \
    $(PSE_ROOT)/flow/common/abstract.tcl $(PSE_ROOT)/flow/common/lef_antenna.py $(PSE_TILE_SDC)
	$(call write_views,pse_tile,slow,$(CELL_LIBS_slow),$<,$(TILE_RESULTS)/6_final.spef,$(PSE_TILE_SDC),$(TILE_VIEW_DIR),1)

$(TILE_VIEW_DIR)/pse_tile_fast.lib $(TILE_VIEW_DIR)/pse_tile_typ.lib: $(TILE_VIEW_DIR)/pse_tile_%.lib: \
    $(TILE_ABSTRACT_ODB) $(PSE_ROOT)/flow/common/abstract.tcl $(PSE_TILE_SDC)
	$(call write_views,pse_tile,$*,$(CELL_LIBS_$*),$<,$(TILE_RESULTS)/6_final.spef,$(PSE_TILE_SDC),$(TILE_VIEW_DIR),0)

# run-time copies of the SRAM's Liberty, with the read data's capacitance limit in pF
$(SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< >$@
	grep -q 'max_capacitance  : 0.064' $@

$(eval $(call content_stamp,top-flow,$(TOP_FLOW_INPUTS),$$(TOP_STAGE_SETTINGS)$(if $(HEAD_PERIOD_STAMP), $(HEAD_PERIOD_STAMP))))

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
	$(call draw_picture,$(TOP_PICTURE_LEFS))

# top floorplan and scan check
.PHONY: check-floorplan-top

check-floorplan-top: $(TOP_WORK)/placed.def $(call release_src,$(TOP_BASE_RELEASE))/applied.txt
	python3 $(PSE_ROOT)/scripts/check_floorplan.py --config $(TOP_CONFIG) --def $< \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --lef $(TILE_VIEWS)/pse_tile.lef \
	  --limits $(PSE_ROOT)/signoff/pse_top.limits.toml --synth-area $(SYNTH_DIR)/pse_top.area \
	  --rtl $(call release_src,$(TOP_BASE_RELEASE))/rtl

# top clock tree, routing, fill and GDS
.PHONY: cts-top grt-top route-top final-top

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb | $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib \
    $(SRAM_VIEWS)/$(SRAM_NAME)_fast_1p32V_m55C.lib
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-grt

# Sign-off times the slow corner with the extraction rules' capacitance scaled by 1.12 and the fast one
# scaled by 0.88, so the repair after detailed routing extracts with run-time copies scaled the same way.
RC_FACTOR_max = 1.12
RC_FACTOR_min = 0.88
$(BUILD_DIR)/rules/rcx_%.rules: $(PLATFORM_DIR)/IHP_rcx_patterns.rules $(PSE_ROOT)/flow/common/scale_rules.py
	@mkdir -p $(dir $@)
	python3 $(PSE_ROOT)/flow/common/scale_rules.py $< $@ --factor $(RC_FACTOR_$*)

# Timing of a routed layout takes its wires from OpenROAD's extractor with the rules above, as sign-off
# does. The layout tool's own engine also counts each via's landing pad beyond the end of its wire, so it
# read the top's merge paths 61 to 108 ps slower than sign-off (runs/31). Its routed repair still does.
ROUTED_EXTRACT_EXE = openroad -no_splash
ROUTED_EXTRACT_TCL = $(LAYOUT_FLOW)/common/extract_routed.tcl
# the head's routed repair extracts with it (flow/head/common/routed_repair.tcl)
ifeq ($(LAYOUT),head)
export ROUTED_EXTRACT_EXE ROUTED_EXTRACT_TCL
export ROUTED_MAX_RULES = $(MAX_RC_RULES)
export ROUTED_MIN_RULES = $(MIN_RC_RULES)
endif

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(MAX_RC_RULES) $(MIN_RC_RULES)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef &: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TILE_WORK)/final.gds
	$(TOP_FLOW) do-gds

$(TOP_WORK)/final.def: $(TOP_RESULTS)/6_final.def
	cp $< $@

$(TOP_WORK)/final.gds: $(TOP_RESULTS)/6_final.gds $(GDS_TIME)
	python3 $(GDS_TIME) $< $@

cts-top: $(TOP_RESULTS)/4_cts.odb

grt-top: $(TOP_RESULTS)/5_1_grt.odb

route-top: $(TOP_RESULTS)/5_route.odb

final-top: $(TOP_WORK)/final.def $(TOP_WORK)/final.gds

# Each level's worst slack and every endpoint below zero, placed and routed, for the checks against
# signoff/pending (make check-slack-tile, check-routed-tile and the like). The placed session times as
# the placed report does. The routed layout is extracted again as the routed repair extracts it, each
# corner with its own scaled rules, because the final stage's extraction is the layout tool's own with
# one set of rules for both corners.
SLACK_SCRIPT = $(PSE_ROOT)/scripts/slack_endpoints.tcl
SLACK_RC_SCRIPTS = $(PLATFORM_DIR)/setRC.tcl $(PSE_ROOT)/flow/common/cut_resistance.tcl
SLACK_RULES_slow = $(MAX_RC_RULES)
SLACK_RULES_fast = $(MIN_RC_RULES)

# $(1) work folder, $(2) results folder, $(3) SDC, $(4) slow libraries, $(5) fast libraries, $(6) LEFs,
# $(7) clk period where it is not the head's
define slack_rules
$(1)/placed_slack.txt: $(2)/3_place.odb $(SLACK_SCRIPT) $(3)
	$(if $(7),PSE_CLK_PERIOD=$(7) )SLACK_STAGE=placed SLACK_ODB=$$< SLACK_SDC=$(3) SLACK_LIBS_slow="$(strip $(4))" \
	  SLACK_RC_SCRIPTS="$(SLACK_RC_SCRIPTS)" SLACK_OUT=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(SLACK_SCRIPT) >$$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(1)/routed_slack/%.spef: $(1)/final.def $(MAX_RC_RULES) $(MIN_RC_RULES)
	@mkdir -p $$(dir $$@)
	EXTRACT_LEFS="$(strip $(6))" EXTRACT_DEF=$$< EXTRACT_RULES=$$(SLACK_RULES_$$*) EXTRACT_SETUP= EXTRACT_SPEF=$$@ \
	  $(ROUTED_EXTRACT_EXE) -threads $(NUM_CORES) -exit $(ROUTED_EXTRACT_TCL) >$$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(1)/routed_slack.txt: $(2)/6_final.odb $(1)/routed_slack/slow.spef $(1)/routed_slack/fast.spef $(SLACK_SCRIPT) $(3)
	$(if $(7),PSE_CLK_PERIOD=$(7) )SLACK_STAGE=routed SLACK_ODB=$$< SLACK_SDC=$(3) SLACK_LIBS_slow="$(strip $(4))" \
	  SLACK_LIBS_fast="$(strip $(5))" SLACK_SPEFS="slow $(1)/routed_slack/slow.spef fast $(1)/routed_slack/fast.spef" \
	  SLACK_OUT=$$@ $(LAYOUT_EXE) -threads $(NUM_CORES) -exit $(SLACK_SCRIPT) >$$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	@grep '^wns' $$@
endef

$(eval $(call slack_rules,$(TILE_WORK),$(TILE_RESULTS),$(PSE_TILE_SDC),$(CELL_LIBS_slow),$(CELL_LIBS_fast),\
  $(TECH_LEF) $(CELL_LEF)))
$(eval $(call slack_rules,$(TOP_WORK),$(TOP_RESULTS),$(TOP_FUNC_SDC),\
  $(SLOW_LIBERTY) $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib $(TILE_VIEWS)/pse_tile_slow.lib,\
  $(FAST_LIBERTY) $(SRAM_VIEWS)/$(SRAM_NAME)_fast_1p32V_m55C.lib $(TILE_VIEWS)/pse_tile_fast.lib,$(TOP_PICTURE_LEFS)))

# Flat timing across both levels, on the sign-off runs' netlists and extracted wires, with the constraints
# that the top's sign-off run timed each corner with. The top's SDC would pick its port reference among
# the tiles' registers too once they are flat, and so move every port budget (0.24 ns on drv_* at 140 MHz).
.PHONY: flat-timing
FLAT_DIR = $(BUILD_DIR)/checks/flat_timing$(GRADE_SUFFIX)
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
TILE_SIGNOFF_OUT ?= $(SIGNOFF_DIR)/pse_tile$(GRADE_SUFFIX)
TOP_SIGNOFF_OUT ?= $(SIGNOFF_DIR)/pse_top$(GRADE_SUFFIX)
FLAT_SLOW_LIBS = $(SLOW_LIBERTY) $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FLAT_FAST_LIBS = $(FAST_LIBERTY) $(PLATFORM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
FLAT_TOP_DESIGN = pse_top

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLAT_SLOW_LIBS)"; spef=slow_1p08V_125C; \
	  else libs="$(FLAT_FAST_LIBS)"; spef=fast_1p32V_m40C; fi; \
	  FLAT_CORNER=$$corner FLAT_TOP_DESIGN=$(FLAT_TOP_DESIGN) FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_SIGNOFF_OUT)/timing/func/$$spef/effective.sdc \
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
	$(call draw_picture,$(TECH_LEF) $(CELL_LEF))

$(TOP_WORK)/routed.png: $(TOP_WORK)/final.def $(PSE_ROOT)/flow/common/picture.tcl
	$(call draw_picture,$(TOP_PICTURE_LEFS))

pictures: $(TILE_WORK)/routed.png $(TOP_WORK)/routed.png

# The top's abstract of each release, written as the hand-off's is, from the routed layout and its own
# slow extraction, so that a release's pins can be compared with the last one's without its sign-off.
TOP_PIN_VIEW_DIR = $(TOP_RELEASE_WORK)/views
$(TOP_PIN_VIEW_DIR)/pse_top.lef: $(TOP_RELEASE_RESULTS)/6_final.odb $(PSE_ROOT)/flow/common/abstract.tcl \
    $(PSE_ROOT)/flow/common/lef_antenna.py $(PSE_TOP_SDC) $(TILE_VIEWS)/pse_tile.lef
	@mkdir -p $(dir $@)
	$(call write_views,pse_top,slow,$(call handoff_libs,pse_top,slow),$<,$(TOP_RELEASE_RESULTS)/6_final.spef,$(PSE_TOP_SDC),$(TOP_PIN_VIEW_DIR),1,$(TOP_VIEW_MACRO_LEFS))

.PHONY: top-pin-view check-lef-pins
top-pin-view: $(TOP_PIN_VIEW_DIR)/pse_top.lef

# The chip top takes the head's top LEF in place of a released one: every pin keeps its name, direction,
# layer and shapes, and the block its size. LEF_PIN_RELEASES names the releases compared, each view
# rebuilt with that release's own scripts: 1.3 in continuous integration, 1.2 and 1.3 at a declaration.
# The tile is inside the top, whose layout is rebuilt around its pins, so its pins are placed afresh for
# each release.
LEF_PIN_RELEASES ?= 1.3
released_top_lef_1.2 = $(BUILD_DIR)/metal/pse_top/views/pse_top.lef
released_top_lef_1.3 = $(BUILD_DIR)/1.3/pse_top/views/pse_top.lef
check-lef-pins: $(TOP_PIN_VIEW_DIR)/pse_top.lef
	$(if $(filter 1.2,$(LEF_PIN_RELEASES)),$(MAKE) --no-print-directory LAYOUT=released $(released_top_lef_1.2))
	$(if $(filter 1.3,$(LEF_PIN_RELEASES)),$(MAKE) --no-print-directory $(call release_tree,1.3)/applied.txt \
	  && $(call tree_make,1.3) top-pin-view)
	status=0; for release in $(LEF_PIN_RELEASES); do \
	  case $$release in 1.2) lef=$(released_top_lef_1.2);; 1.3) lef=$(released_top_lef_1.3);; \
	    *) echo "no top view of release $$release"; exit 1;; esac; \
	  echo "pins against release $$release"; \
	  python3 $(PSE_ROOT)/scripts/compare_lef_pins.py --cell pse_top --released $$lef \
	    --new $(TOP_PIN_VIEW_DIR)/pse_top.lef || status=1; \
	done; exit $$status

# the top as released, which for 1.2 is the metal-only change's layout
ifneq ($(TOP_RELEASE_WORK),$(TOP_WORK))
$(TOP_RELEASE_WORK)/routed.png: $(TOP_RELEASE_WORK)/final.def $(PSE_ROOT)/flow/common/picture.tcl
	$(call draw_picture,$(TOP_PICTURE_LEFS))
endif

doc-images: $(TILE_WORK)/routed.png $(TOP_RELEASE_WORK)/routed.png $(BUILD_DIR)/1.5/pse_top_128x64/routed.png
	cp $(TILE_WORK)/routed.png $(PSE_ROOT)/doc/images/pse_tile_routed.png
	cp $(TOP_RELEASE_WORK)/routed.png $(PSE_ROOT)/doc/images/pse_top_routed.png
	cp $(BUILD_DIR)/1.5/pse_top_128x64/routed.png $(PSE_ROOT)/doc/images/pse_top_128x64_routed.png

# Hand-off views of both levels, one folder a level, each with its manifest. Extracted wires and the
# constraints' port references are sign-off's corners, so the hand-off needs that level's sign-off run
# on the same layout, and fails otherwise. Each level's layout and sign-off run are named here, so that
# a level can be handed off from another routed database.
.PHONY: handoff handoff-tile handoff-top handoff-views check-handoff-sdc check-handoff-lib
HANDOFF_DIR = $(BUILD_DIR)/handoff$(GRADE_SUFFIX)
HANDOFF_LOGS = $(CHECKS_DIR)/handoff_logs$(GRADE_SUFFIX)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
TILE_HANDOFF_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_HANDOFF_DEF ?= $(TILE_WORK)/final.def
TILE_HANDOFF_GDS ?= $(TILE_WORK)/final.gds
TOP_HANDOFF_ODB ?= $(TOP_RELEASE_RESULTS)/6_final.odb
TOP_HANDOFF_DEF ?= $(TOP_RELEASE_WORK)/final.def
TOP_HANDOFF_GDS ?= $(TOP_RELEASE_WORK)/final.gds
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
TOP_SRAM_LIBS_slow = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
TOP_SRAM_LIBS_fast = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
TOP_SRAM_LIBS_typ = $(PLATFORM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
# Libraries of a level at a corner, $(1) level and $(2) corner. The constraints are written with the tile
# by the views that the top was signed off with, the top's Liberty with the tile by its hand-off Liberty.
# each top level's SRAM views and LEF: the standard top's here, the derivative's with its settings
$(foreach corner,slow typ fast,$(eval LEVEL_SRAM_LIBS_pse_top_$(corner) = $$(TOP_SRAM_LIBS_$(corner))))
LEVEL_SRAM_LEF_pse_top = $(SRAM_LEF)
handoff_libs = $(CELL_LIBS_$(2)) $(if $(filter pse_top%,$(1)),$(LEVEL_SRAM_LIBS_$(1)_$(2)) $(TILE_VIEWS)/pse_tile_$(2).lib)
handoff_view_libs = $(CELL_LIBS_$(2)) $(if $(filter pse_top%,$(1)),$(LEVEL_SRAM_LIBS_$(1)_$(2)) \
  $(HANDOFF_VIEW_DIR)/pse_tile/pse_tile_$(2).lib)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .physical.v .stage.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))

# The hand-off Liberty of each level and corner is written from that corner's sign-off extraction, one
# session a corner, into a folder of its own. The tile's views in TILE_VIEW_DIR, which the top's layout
# reads, stay as they are. The top's abstract comes from its slow session.
HANDOFF_VIEW_DIR ?= $(BUILD_DIR)/handoff_views$(GRADE_SUFFIX)

# $(1) level, $(2) corner, $(3) routed database, $(4) sign-off run, $(5) SDC, $(6) 1 to write the abstract,
# $(7) LEFs of the macros inside
define handoff_view
$(HANDOFF_VIEW_DIR)/$(1)/$(1)_$(2).lib $(if $(filter 1,$(6)),$(HANDOFF_VIEW_DIR)/$(1)/$(1).lef) &: $(3) \
    $(4)/report.json $(4)/parasitics/$(SIGNOFF_CORNER_$(2)).spef $(5) $(PSE_ROOT)/flow/common/abstract.tcl \
    $(if $(filter 1,$(6)),$(PSE_ROOT)/flow/common/lef_antenna.py $(7)) \
    $(if $(filter pse_top%,$(1)),$(HANDOFF_VIEW_DIR)/pse_tile/pse_tile_$(2).lib)
	@mkdir -p $(HANDOFF_VIEW_DIR)/$(1)
	$$(call write_views,$(1),$(2),$$(call handoff_view_libs,$(1),$(2)),$(3),$(4)/parasitics/$(SIGNOFF_CORNER_$(2)).spef,$(5),$(HANDOFF_VIEW_DIR)/$(1),$(6),$(7),$(CHECK_PERIOD))
endef

TOP_VIEW_MACRO_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/pse_tile.lef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,pse_tile,$(corner),$(TILE_HANDOFF_ODB),$(TILE_SIGNOFF_OUT),$(PSE_TILE_SDC),0)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,pse_top,$(corner),$(TOP_HANDOFF_ODB),$(TOP_SIGNOFF_OUT),$(PSE_TOP_SDC),$(if $(filter slow,$(corner)),1,0),$(TOP_VIEW_MACRO_LEFS))))

handoff-views: $(foreach level,pse_tile pse_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_VIEW_DIR)/$(level)/$(level)_$(corner).lib)) $(HANDOFF_VIEW_DIR)/pse_top/pse_top.lef

# $(1) level, $(2) routed database, $(3) GDS, $(4) DEF, $(5) sign-off run
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(3)
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).physical.v &: $(2) $(PSE_ROOT)/flow/common/handoff_netlist.tcl
	@mkdir -p $$(dir $$@)
	HANDOFF_ODB=$(2) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).physical.v \
	  $$(LAYOUT_EXE) -threads $$(NUM_CORES) -exit $(PSE_ROOT)/flow/common/handoff_netlist.tcl

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(5)/report.json
	@mkdir -p $$(dir $$@)
	cp $(5)/parasitics/$$(SIGNOFF_CORNER_$$*).spef $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_VIEW_DIR)/$(1)/$(1)_%.lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1).$(mode).%.sdc: $(2) $(5)/report.json $(PSE_ROOT)/constraints/$(1).$(mode).sdc \
    $(PSE_ROOT)/flow/common/handoff_sdc.tcl
	@mkdir -p $$(dir $$@) $(HANDOFF_LOGS)
	PSE_CLK_PERIOD=$(CHECK_PERIOD) HANDOFF_LIBS="$$(call handoff_libs,$(1),$$*)" HANDOFF_ODB=$(2) \
	  HANDOFF_SPEF=$(5)/parasitics/$$(SIGNOFF_CORNER_$$*).spef HANDOFF_MODE_SDC=$(PSE_ROOT)/constraints/$(1).$(mode).sdc \
	  HANDOFF_SDC=$$@ $$(LAYOUT_EXE) -threads $$(NUM_CORES) -exit $(PSE_ROOT)/flow/common/handoff_sdc.tcl \
	  >$(HANDOFF_LOGS)/$$(notdir $$@).log 2>&1 || { cat $(HANDOFF_LOGS)/$$(notdir $$@).log; rm -f $$@; exit 1; }
)

# The stage report has its own make target and is copied as it stands. The manifest step then checks
# that it timed this layout and sign-off's slow extraction of it.
$(HANDOFF_DIR)/$(1)/$(1).stage.rpt: FORCE
	@mkdir -p $$(dir $$@)
	@test -s $(STAGE_REPORT_DIR)/$(1).rpt || \
	  { echo "no stage report of $(1) in $(STAGE_REPORT_DIR): make stage-report-$(1:pse_%=%) GRADE=$(GRADE) first"; exit 1; }
	cp $(STAGE_REPORT_DIR)/$(1).rpt $$@

$(HANDOFF_DIR)/$(1)/MANIFEST.tsv: $(call handoff_files,$(1)) $(4) $(PSE_ROOT)/flow/common/handoff_manifest.py
	python3 $(PSE_ROOT)/flow/common/handoff_manifest.py --level $(1) --dir $(HANDOFF_DIR)/$(1) \
	  --signoff-report $(5)/report.json --signed $(3) --signed $(4)
endef

# The tile's abstract is the one the top was built and signed off with.
$(HANDOFF_DIR)/pse_tile/pse_tile.lef: $(TILE_VIEW_DIR)/pse_tile.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/pse_top/pse_top.lef: $(HANDOFF_VIEW_DIR)/pse_top/pse_top.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(eval $(call handoff_level,pse_tile,$(TILE_HANDOFF_ODB),$(TILE_HANDOFF_GDS),$(TILE_HANDOFF_DEF),$(TILE_SIGNOFF_OUT)))
$(eval $(call handoff_level,pse_top,$(TOP_HANDOFF_ODB),$(TOP_HANDOFF_GDS),$(TOP_HANDOFF_DEF),$(TOP_SIGNOFF_OUT)))

handoff-tile: $(HANDOFF_DIR)/pse_tile/MANIFEST.tsv

handoff-top: $(HANDOFF_DIR)/pse_top/MANIFEST.tsv

handoff: handoff-tile handoff-top

# Each level's hand-off netlist, wires and constraints, timed afresh for every mode and corner, must give
# sign-off's worst setup and hold within 5 ps. The check runs in OpenROAD's own timer, as sign-off does,
# because the layout tool derates the register clock pin that an output delay counts from and credits
# its common path, and so reads the tile's output paths up to 46 ps apart from sign-off (runs/22).
CHECK_HANDOFF_DIR = $(CHECKS_DIR)/handoff_sdc$(GRADE_SUFFIX)
HANDOFF_TIMER = openroad -no_splash
handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(if $(filter pse_top%,$(1)),$(LEVEL_SRAM_LEF_$(1)) $(TILE_VIEWS)/pse_tile.lef)
define check_handoff_sdc
	@mkdir -p $(CHECK_HANDOFF_DIR)
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) name=$(SIGNOFF_CORNER_slow); libs="$(call handoff_libs,$(1),slow)";; \
	    typ) name=$(SIGNOFF_CORNER_typ); libs="$(call handoff_libs,$(1),typ)";; \
	    fast) name=$(SIGNOFF_CORNER_fast); libs="$(call handoff_libs,$(1),fast)";; esac; \
	  log=$(CHECK_HANDOFF_DIR)/$(1).$$mode.$$corner.log; \
	  CHECK_CELL=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$name CHECK_LIBS="$$libs" CHECK_LEFS="$(call handoff_lefs,$(1))" \
	    CHECK_REPORT=$(2)/report.json \
	    CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).physical.v CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef \
	    CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1).$$mode.$$corner.sdc \
	    $(HANDOFF_TIMER) -threads $(NUM_CORES) -exit $(PSE_ROOT)/scripts/check_handoff_sdc.tcl >$$log 2>&1 || status=1; \
	  grep -h '^handoff sdc\|ERROR' $$log; \
	  test $$(grep -c '^handoff sdc' $$log) -eq 2 || { echo "$$log: no figures"; status=1; }; \
	done; done; exit $$status
endef

check-handoff-sdc: $(HANDOFF_DIR)/pse_tile/MANIFEST.tsv $(HANDOFF_DIR)/pse_top/MANIFEST.tsv
	$(call check_handoff_sdc,pse_tile,$(TILE_SIGNOFF_OUT))
	$(call check_handoff_sdc,pse_top,$(TOP_SIGNOFF_OUT))

# Each hand-off Liberty against the same timer, on the level's hand-off netlist and sign-off's extraction
# of the corner, in a session for each mode. Every arc is compared with the worst figure over the modes
# that the view stands for. The tile's view is written with neither mode's case analysis, so both modes
# count, and the top's holds scan_en and test_mode at 0, so only func counts. An optimistic arc hides a
# miss at the next level and is held to 3 ps, a pessimistic one costs margin and is held to 20 ps.
CHECK_HANDOFF_LIB_DIR = $(CHECKS_DIR)/handoff_lib$(GRADE_SUFFIX)
HANDOFF_LIB_CORNERS = slow fast
HANDOFF_LIB_OPTIMISM_PS = 3
HANDOFF_LIB_PESSIMISM_PS = 20
HANDOFF_LIB_MODES_pse_tile = func shift
HANDOFF_LIB_MODES_pse_top = func
HANDOFF_LIB_CONSTANT = scan_en test_mode
HANDOFF_LIB_DELAY_slow = max
HANDOFF_LIB_DELAY_fast = min
handoff_lib_lefs = $(TECH_LEF) $(CELL_LEF) $(if $(filter pse_top%,$(1)),$(LEVEL_SRAM_LEF_$(1)) $(HANDOFF_DIR)/pse_tile/pse_tile.lef)
handoff_lib_libs = $(CELL_LIBS_$(2)) $(if $(filter pse_top%,$(1)),$(LEVEL_SRAM_LIBS_$(1)_$(2)) \
  $(HANDOFF_DIR)/pse_tile/pse_tile_$(2).lib)
# $(1) level, $(2) corner
define check_handoff_lib
	@mkdir -p $(CHECK_HANDOFF_LIB_DIR)
	@figures=; for mode in $(HANDOFF_LIB_MODES_$(1)); do \
	  out=$(CHECK_HANDOFF_LIB_DIR)/$(1).$$mode.$(2); rm -f $$out.tsv; \
	  LIBCHECK_CELL=$(1) LIBCHECK_MODE=$$mode LIBCHECK_CORNER=$(SIGNOFF_CORNER_$(2)) \
	    LIBCHECK_DELAY=$(HANDOFF_LIB_DELAY_$(2)) LIBCHECK_LIBS="$(call handoff_lib_libs,$(1),$(2))" \
	    LIBCHECK_LEFS="$(call handoff_lib_lefs,$(1))" LIBCHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).physical.v \
	    LIBCHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef LIBCHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1).$$mode.$(2).sdc \
	    LIBCHECK_FIGURES=$$out.tsv \
	    $(HANDOFF_TIMER) -threads $(NUM_CORES) -exit $(PSE_ROOT)/scripts/check_handoff_lib.tcl >$$out.log 2>&1 \
	    || { grep -h 'ERROR\|Error' $$out.log; echo "$$out.log: the timer stopped"; }; \
	  figures="$$figures --figures $$out.tsv"; \
	done; \
	python3 $(PSE_ROOT)/scripts/check_handoff_lib.py --liberty $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $$figures \
	  $(addprefix --constant ,$(HANDOFF_LIB_CONSTANT)) --optimism-ps $(HANDOFF_LIB_OPTIMISM_PS) \
	  --pessimism-ps $(HANDOFF_LIB_PESSIMISM_PS) \
	  --report $(CHECK_HANDOFF_LIB_DIR)/$(1).$(2).rpt
endef

check-handoff-lib: $(HANDOFF_DIR)/pse_tile/MANIFEST.tsv $(HANDOFF_DIR)/pse_top/MANIFEST.tsv
	@status=0; for level in pse_tile pse_top; do for corner in $(HANDOFF_LIB_CORNERS); do \
	  $(MAKE) --no-print-directory check-handoff-lib-$$level-$$corner || status=1; \
	done; done; exit $$status

check-handoff-lib-%:
	$(call check_handoff_lib,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))
ifeq ($(LAYOUT),released)
include $(PSE_ROOT)/flow/eco/eco.mk
include $(PSE_ROOT)/flow/eco/metal.mk
endif
include $(PSE_ROOT)/flow/pse_top_128x64.mk
