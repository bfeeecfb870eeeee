# Receive PMA implementation flow

# A stage runs again when the content of one of its inputs or settings
# changes, not its date.

include tools/tools.mk
include formal/model.mk
include formal/restructure.mk
include ci.mk
include scripts/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PROJECT := $(CURDIR)
BUILD := build
THREADS ?= 4
LEVELS := lane_pair reorder_crossbar rx_pma
PARTITIONS := lane_pair reorder_crossbar

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# thresholds: the first gives flip-flops, taps and fill
VT := LVT RVT SLVT

# Cells that neither synthesis nor repair may use, and the delay cells kept
# for hold repair
include flow/cells.mk

RTL := $(sort $(wildcard rtl/*.sv))

# Content hashes: the .sha file is rewritten, and so dated, only when the file
# it describes changes.
HASH := $(BUILD)/hash
hashes = $(addprefix $(HASH)/,$(addsuffix .sha,$(1)))

$(HASH)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Settings that a stage reads from this file are hashed like files.
setting = $(HASH)/settings/$(1).sha
$(HASH)/settings/%.sha: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' | sha256sum > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- synthesis

SYNTH_BLACKBOXES_rx_pma := lane_pair reorder_crossbar
SYNTH_KEEP_MODULES_rx_pma := bit_sync reset_sync
SYNTH_MACRO_LIBS_lane_pair := $(SRAM_LIB)
SYNTH_MACRO_LEFS_lane_pair := $(SRAM_LEF)
EXTRA_LEFS_lane_pair := $(SRAM_LEF)
EXTRA_LIBS_lane_pair := $(SRAM_LIB)

# The top sees its partitions through the views of their routed layouts.
# VIEW_DIR=abstract takes those of their placement, for an early start.
VIEW_DIR ?= views
ABSTRACTS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(VIEW_DIR)/$(level).lef)
BOX_LIBS_rx_pma := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(VIEW_DIR)/$(level)_slow.lib)
BOX_LEFS_rx_pma := $(ABSTRACTS)
EXTRA_LEFS_rx_pma := $(ABSTRACTS)
EXTRA_LIBS_rx_pma := $(BOX_LIBS_rx_pma)
SYNTH_DEPS_rx_pma := $(ABSTRACTS)
FLOORPLAN_DEPS_rx_pma := $(ABSTRACTS)

define synth_rules
SETTINGS_synth-$(1) := $(VT) | $(SYNTH_DONT_USE) | $(SYNTH_BLACKBOXES_$(1)) | $(SYNTH_KEEP_MODULES_$(1)) | $(SYNTH_MACRO_LIBS_$(1))

$(BUILD)/$(1)/synth.v: $(call hashes,$(RTL) constraints/$(1).sdc $(SYNTH_TCL) tools/tools.mk) $(call setting,synth-$(1)) $(SYNTH_DEPS_$(1))
	@echo "== synthesis of $(1)"
	@mkdir -p $(BUILD)/$(1)/synth
	LEVEL=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SYNTH_VT="$(VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SDC_FILE=constraints/$(1).sdc \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES_$(1))" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$(1)) $(BOX_LIBS_$(1))" SYNTH_MACRO_LEFS="$(SYNTH_MACRO_LEFS_$(1)) $(BOX_LEFS_$(1))" \
	$(SYNTH_CMD) $(BUILD)/$(1)/synth/run.json $(SYNTH_TCL) 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
	python3 scripts/count_cells.py $(BUILD)/$(1)/synth/$(1).v $(PLATFORM_DIR) | tee $(BUILD)/$(1)/synth/counts.txt
	cp $(BUILD)/$(1)/synth/$(1).v $$@

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ---------------------------------------------------------------- layout

# The stock flow, one call for a list of its steps
flow_dir = $(BUILD)/$(1)/flow
results = $(call flow_dir,$(1))/results/asap7/$(1)/base
reports = $(call flow_dir,$(1))/reports/asap7/$(1)/base
logs = $(call flow_dir,$(1))/logs/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk PROJECT_DIR=$(PROJECT) \
	WORK_HOME=$(PROJECT)/$(call flow_dir,$(1)) OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
	PNR_PARTS="$(PNR_PARTS)" PNR_SETTINGS_TCL=$(PROJECT)/$(PNR_SETTINGS_TCL) VIEW_DIR=$(VIEW_DIR) \
	REPAIR_TIMING_ARGS="$(PNR_REPAIR_TIMING_ARGS_$(1))" ROUTED_HOLD_ARGS="$(PNR_ROUTED_HOLD_ARGS_$(1))"

# Setup repair after placement, on ideal clocks. The top leaves it out: before
# its tree the top times its partitions' outputs from the ideal clock edge,
# so that each reads later by the partition's insertion delay (225 ps at SS)
# than once the tree stands, and the repair buffered paths that then meet
# with a hundred picoseconds and more to spare. Its repair after the clock
# tree times the built tree.
PLACE_SETUP_REPAIR_lane_pair := 1
PLACE_SETUP_REPAIR_reorder_crossbar := 1
PLACE_SETUP_REPAIR_rx_pma := 0

FLOORPLAN_FILES = flow/write_def.tcl flow/dont_use.tcl $(PNR_SETTINGS_TCL) flow/cells.mk flow/common.mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/partitions.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_top.tcl
PLACE_FILES = flow/scan_stitch.tcl flow/output_rows.tcl flow/spares.tcl flow/place_checks.tcl flow/write_def.tcl scripts/check_floorplan.py

# Outlines follow the synthesized area of both partitions, and one partition
# height holds the top to its aspect ratio. Each sizes.mk changes only when
# its outline does.
SIZES := $(foreach level,$(LEVELS),$(BUILD)/$(level)/sizes.mk)
$(BUILD)/sizes.done: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/synth.v) \
  $(call hashes,scripts/floorplan_sizes.py scripts/count_cells.py $(foreach level,$(LEVELS),flow/$(level)/config.mk))
	@mkdir -p $(foreach level,$(LEVELS),$(BUILD)/$(level))
	python3 scripts/floorplan_sizes.py --platform $(PLATFORM_DIR) --build $(BUILD) --top flow/rx_pma/config.mk \
	  $(foreach level,$(PARTITIONS),$(level)=flow/$(level)/config.mk:$(BUILD)/$(level)/synth.v) | tee $(BUILD)/sizes.txt
	touch $@
$(SIZES): $(BUILD)/sizes.done ;

define layout_rules
SETTINGS_layout-$(1) := $(DONT_USE) | $(HOLD_CELLS) | $(PNR_PARTS) | $(THREADS) | $(PNR_EXE) | $(PLACE_SETUP_REPAIR_$(1)) | $(PNR_REPAIR_TIMING_ARGS_$(1)) | $(PNR_ROUTED_HOLD_ARGS_$(1))


$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/sizes.mk $(call hashes,flow/$(1)/config.mk flow/pins/$(1).csv constraints/$(1).sdc $(FLOORPLAN_FILES) tools/tools.mk) $(call setting,layout-$(1)) $(FLOORPLAN_DEPS_$(1))
	@echo "== floorplan of $(1)"
	rm -rf $(call flow_dir,$(1))
	$(call orfs,$(1)) do-yosys do-1_synth
	$(call orfs,$(1)) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	DB=$(call results,$(1))/2_floorplan.odb DEF=$(BUILD)/$(1)/floorplan.def PLATFORM_DIR=$(PLATFORM_DIR) \
	VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_$(1))" $(PNR_CMD) flow/write_def.tcl > $(BUILD)/$(1)/floorplan_def.log 2>&1
	touch $$@

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/floorplan.done $(call hashes,$(PLACE_FILES))
	@echo "== placement of $(1)"
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(if $(filter 0,$(PLACE_SETUP_REPAIR_$(1))),cp $(call results,$(1))/3_5_place_dp.odb $(call results,$(1))/3_place.odb,\
	  $(call orfs,$(1)) do-3_6_place_repair_timing && \
	  cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb)
	touch $$@

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/place.done
	@echo "== placement checks of $(1)"
	LEVEL=$(1) RESULTS=$(call results,$(1)) OUT=$(BUILD)/$(1)/place PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC_FILE=constraints/$(1).sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(EXTRA_LIBS_$(1))" \
	$(PNR_CMD) flow/place_checks.tcl 2>&1 | tee $(BUILD)/$(1)/place_checks.log
	cp $(BUILD)/$(1)/place/$(1).def $$@
	python3 scripts/check_floorplan.py $(1) --placed $$@ --floorplan $(BUILD)/$(1)/floorplan.def \
	  --config flow/$(1)/config.mk --pins flow/pins/$(1).csv --platform $(PLATFORM_DIR) \
	  --spares-report $(call reports,$(1))/spares.txt \
	  $(addprefix --extra-lef ,$(EXTRA_LEFS_$(1))) | tee $(BUILD)/$(1)/check_floorplan.log

.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
place-$(1): $(BUILD)/$(1)/placed.def
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# abstracts of the placed partitions, one session a corner
define abstract_rules
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/place.done $(call hashes,flow/abstract.tcl)
	@echo "== abstract of $(1)"
	for corner in slow fast; do \
	  LEVEL=$(1) RESULTS=$(call results,$(1)) OUT=$(BUILD)/$(1)/abstract PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=constraints/$(1).sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(EXTRA_LIBS_$(1))" \
	  VIEW_CORNER=$$$$corner VIEW_SOURCE=place $(PNR_CMD) flow/abstract.tcl > $(BUILD)/$(1)/abstract_$$$$corner.log 2>&1 || exit 1; \
	done

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

# ---------------------------------------------------------------- clock tree, routing and GDS

# Each stage saves its database and reruns when the stage before it, or one of
# its own files or settings, changes. The clock tree waits for the placement
# checks.
CTS_FILES = flow/route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_root.tcl
CTS_FILES_rx_pma = flow/rx_pma/cts_post.tcl
GRT_FILES = flow/route.mk flow/grt_pre.tcl
ROUTE_FILES = flow/route.mk flow/coupling.mk $(PNR_POST_ROUTE_TCL) $(PNR_COUPLED_REPAIR_TCL)
FINAL_FILES = flow/route.mk flow/upper_layers_rc.tcl flow/final_report.tcl scripts/route_summary.py scripts/gds_pins.py

# corners of the final reports and the partitions' views
VIEW_CORNERS := slow fast typical

FINAL_DEPS_rx_pma := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.done)

# Liberty of a level's macros at a corner: the SRAM's one view, or the
# partitions' routed views
corner_libs = $(if $(filter rx_pma,$(1)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(VIEW_DIR)/$(level)_$(2).lib),$(EXTRA_LIBS_$(1)))

# the tree builder's options of a level: its own, or those of every level
cts_args = $(if $(PNR_CTS_ARGS_$(1)),$(PNR_CTS_ARGS_$(1)),$(PNR_CTS_ARGS))

define route_rules
SETTINGS_cts-$(1) := $(call cts_args,$(1))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/placed.def $(call hashes,$(CTS_FILES) $(CTS_FILES_$(1))) $(call setting,cts-$(1))
	@echo "== clock tree of $(1)"
	$(call orfs,$(1)) CTS_TOOL_ARGS="$(call cts_args,$(1))" do-4_1_cts do-4_cts
	touch $$@

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/cts.done $(call hashes,$(GRT_FILES))
	@echo "== global route of $(1)"
	$(call orfs,$(1)) do-5_1_grt
	touch $$@

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/grt.done $(call hashes,$(ROUTE_FILES))
	@echo "== detailed route of $(1)"
	$(call orfs,$(1)) POST_DETAIL_ROUTE_TCL=$(PROJECT)/$(PNR_POST_ROUTE_TCL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/route.done $(call hashes,$(FINAL_FILES)) $(FINAL_DEPS_$(1))
	@echo "== final report and GDS of $(1)"
	$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call orfs,$(1)) do-gds
	mkdir -p $(BUILD)/$(1)/final
	cp $(call results,$(1))/6_final.def $(BUILD)/$(1)/final/$(1).def
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds
	python3 scripts/gds_pins.py $(BUILD)/$(1)/final/$(1).gds
	cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/final/$(1).v
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) RESULTS=$(call results,$(1)) OUT=$(BUILD)/$(1)/final/report PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=constraints/$(1).sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_$(1))" MODE=$$$$mode REPORT_CORNER=$$$$corner \
	  EXTRA_LIBS_slow="$(call corner_libs,$(1),slow)" EXTRA_LIBS_fast="$(call corner_libs,$(1),fast)" \
	  EXTRA_LIBS_typical="$(call corner_libs,$(1),typical)" \
	  $(PNR_CMD) flow/final_report.tcl > $(BUILD)/$(1)/final/report_$$$${mode}_$$$$corner.log 2>&1 || exit 1; \
	done; done
	python3 scripts/route_summary.py $(1) $(BUILD)/$(1) | tee $(BUILD)/$(1)/final/summary.txt
	touch $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/cts.done
grt-$(1): $(BUILD)/$(1)/grt.done
route-$(1): $(BUILD)/$(1)/route.done
final-$(1): $(BUILD)/$(1)/final.done
endef
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Views of each routed level, one session a corner, so that each model keeps
# its own delays. The top takes those of the partitions; all go to hand-off.
define view_rules
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final.done $(call hashes,flow/abstract.tcl)
	@echo "== views of $(1)"
	$(foreach corner,$(VIEW_CORNERS),LEVEL=$(1) RESULTS=$(call results,$(1)) OUT=$(BUILD)/$(1)/views \
	  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(1).sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_$(1))" \
	  EXTRA_LIBS="$(call corner_libs,$(1),$(corner))" VIEW_CORNER=$(corner) VIEW_SOURCE=final \
	  $(PNR_CMD) flow/abstract.tcl > $(BUILD)/$(1)/views_$(corner).log 2>&1 &&) true

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# ---------------------------------------------------------------- ECO

include eco/eco.mk

# ---------------------------------------------------------------- bench

include tb/bench.mk

# ---------------------------------------------------------------- hand-off

# For each build of the top (base and ECO revision): GDS,
# abstract, Liberty of each corner, netlist, parasitics of each corner, the
# constraints of each mode written out plain, the team's pin-order file, and
# the pin-order files of the south edge for the SerDes wrapper and the RS-FEC
# neighbor. The kit has one set of RC rules for every corner, so the three
# parasitics files are one extraction. The views are then read back against
# each other.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := flow/write_sdc.tcl flow/pins/rx_pma.csv scripts/check_handoff.py
HANDOFF_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt

# build, its results, final and views folders
define handoff_rules
$(HANDOFF)/$(1).done: $(4)/rx_pma.lef $(call hashes,$(HANDOFF_FILES))
	@echo "== hand-off views of the $(1) build"
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(3)/rx_pma.gds $(3)/rx_pma.v $(4)/rx_pma.lef $(HANDOFF)/$(1)/
	cp $(foreach corner,$(VIEW_CORNERS),$(4)/rx_pma_$(corner).lib) $(HANDOFF)/$(1)/
	for corner in $(VIEW_CORNERS); do cp $(2)/6_final.spef $(HANDOFF)/$(1)/rx_pma_$$$$corner.spef; done
	cp flow/pins/rx_pma.csv $(HANDOFF)/$(1)/rx_pma_pins.csv
	python3 scripts/check_handoff.py pins $(4)/rx_pma.lef $(HANDOFF)/$(1)
	for mode in func shift; do \
	  LEVEL=rx_pma RESULTS=$(2) OUT=$(HANDOFF)/$(1)/rx_pma_$$$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=constraints/rx_pma.sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" MODE=$$$$mode \
	  EXTRA_LIBS="$(call corner_libs,rx_pma,slow)" \
	  $(PNR_CMD) -threads $(THREADS) flow/write_sdc.tcl > $(HANDOFF)/$(1)_$$$$mode.log 2>&1 || exit 1; \
	done
	python3 scripts/check_handoff.py check $(HANDOFF)/$(1) --layer-map $(HANDOFF_LAYERS) | tee $(HANDOFF)/$(1)_check.txt
	touch $$@
endef
$(eval $(call handoff_rules,base,$(call results,rx_pma),$(BUILD)/rx_pma/final,$(BUILD)/rx_pma/views))
$(eval $(call handoff_rules,eco,$(ECO_RESULTS),$(ECO)/final,$(ECO)/views))

.PHONY: handoff
handoff: $(HANDOFF)/base.done $(HANDOFF)/eco.done
	@echo "== hand-off views of every build in $(HANDOFF)"

# The read-back must fail on a hand-off whose views disagree.
HANDOFF_BAD := $(BUILD)/handoff_bad
.PHONY: test-handoff-check
test-handoff-check:
	@echo "== hand-off read-back on a bad hand-off, which it must fail"
	rm -rf $(HANDOFF_BAD)
	python3 tests/cases/handoff_bad/make_case.py $(HANDOFF_BAD)
	@if python3 scripts/check_handoff.py check $(HANDOFF_BAD) --layer-map $(HANDOFF_LAYERS) > $(HANDOFF_BAD).log 2>&1; then \
	  echo "hand-off check: passed a bad hand-off"; exit 1; \
	fi
	@for fault in "pin serdes_data\[1\]: the LEF's M5 shape" "the GDS labels pcs_data\[9\]" \
	  "serdes_data\[0\] input setup misses its budget" "pcs_valid\[0\] is in the Liberty view but has no delay" \
	  "rx_pma_pcs_pins.csv departs"; do \
	  grep -q "$$fault" $(HANDOFF_BAD).log || { echo "hand-off check: missed $$fault"; cat $(HANDOFF_BAD).log; exit 1; }; \
	done
	@echo "hand-off check: failed the bad hand-off on each of its five faults, as it must"

# ---------------------------------------------------------------- pictures

# Each level's routed layout without its power grid and fill, the top's clock
# tree, and the crossbar's congestion after global routing, for the documents
PICTURES := $(foreach level,$(LEVELS),doc/images/$(level).png) doc/images/crossbar_congestion.png doc/images/rx_pma_spares.png \
  doc/images/rx_pma_clock_tree.png
CROSSBAR_DIE = $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(BUILD)/reorder_crossbar/final/reorder_crossbar.def)

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.done)
	for level in $(LEVELS); do \
	  QT_QPA_PLATFORM=offscreen LEVEL=$$level PICTURE=doc/images/$$level.png openroad -exit scripts/layout_picture.tcl || exit 1; \
	done
	python3 scripts/congestion_map.py $(call reports,reorder_crossbar)/congestion.rpt \
	  --die $(CROSSBAR_DIE) -o doc/images/crossbar_congestion.png
	python3 scripts/spares_map.py $(BUILD)/rx_pma/final/rx_pma.def $(addprefix --lef ,$(ABSTRACTS)) \
	  -o doc/images/rx_pma_spares.png
	$(MAKE) --no-print-directory clock-tree-picture

# The top's clock tree of clk over its partitions, from the routed top and the
# partitions' views in CLOCK_PICTURE_BUILD (an earlier release's build folder
# to draw instead)
CLOCK_PICTURE_BUILD ?= $(BUILD)
CLOCK_PICTURE ?= doc/images/rx_pma_clock_tree.png

.PHONY: clock-tree-picture
clock-tree-picture:
	@echo "== clock tree picture of rx_pma from $(CLOCK_PICTURE_BUILD)"
	python3 scripts/clock_tree_picture.py --build $(CLOCK_PICTURE_BUILD) --platform $(PLATFORM_DIR) -o $(CLOCK_PICTURE)

# ---------------------------------------------------------------- sign-off

# Every level and the ECO again from nothing, partitions first, then the top,
# then the ECO on the top's routed database. Then the sign-off of each, one at
# a time as each takes up to 36 GB, and the project's own checks of both
# builds. An ECO that fails leaves the base's sign-off to run, and fails its
# own.
SIGNOFF_CONFIGS := lane_pair reorder_crossbar rx_pma rx_pma_eco

# Options of each sign-off run (--record renews runs/signoff.csv)
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-layouts
signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(ECO) $(BUILD)/sizes.done $(BUILD)/sizes.txt
	$(MAKE) --no-print-directory signoff-layouts
	status=0; \
	echo "== ECO on the routed top"; \
	$(MAKE) --no-print-directory eco || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== sign-off of $$config"; \
	  signoff run signoff/$$config.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	echo "== own checks"; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "== own checks of the ECO revision"; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

signoff-layouts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.done)

# ---------------------------------------------------------------- checks

# The placed netlist against the RTL, with scan shift held off
define equivalence_rules
$(BUILD)/$(1)/equivalence.done: $(BUILD)/$(1)/placed.def $(call hashes,$(EQUIV_SCRIPT))
	@echo "== equivalence of $(1)"
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" EXTRA_LIBS="$(EXTRA_LIBS_$(1))" \
	THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(EQUIV_SCRIPT) $(1) $(BUILD)/$(1)/place/$(1).v $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence
	touch $$@

.PHONY: equivalence-$(1)
equivalence-$(1): $(BUILD)/$(1)/equivalence.done
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# The floorplan check must fail on a layout that breaks its rules, and on
# spare cells that are missing, untied or astray.
.PHONY: test-floorplan-check
test-floorplan-check:
	@echo "== floorplan check on a bad layout, which it must fail"
	@if python3 scripts/check_floorplan.py bad --placed tests/cases/floorplan_bad/layout.def \
	  --floorplan tests/cases/floorplan_bad/layout.def --config tests/cases/floorplan_bad/config.mk \
	  --pins tests/cases/floorplan_bad/pins.csv --platform $(PLATFORM_DIR); then \
	  echo "floorplan check: passed a bad layout"; exit 1; \
	else \
	  echo "floorplan check: failed the bad layout, as it must"; \
	fi
	@echo "== floorplan check on bad spare cells, which it must fail on each fault"
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py spares_bad --placed tests/cases/spares_bad/layout.def \
	  --floorplan tests/cases/spares_bad/layout.def --config tests/cases/spares_bad/config.mk \
	  --pins tests/cases/spares_bad/pins.csv --platform $(PLATFORM_DIR) \
	  --spares-report tests/cases/spares_bad/spares.txt > $(BUILD)/spares_bad.log 2>&1; then \
	  echo "floorplan check: passed bad spare cells"; exit 1; \
	fi
	@for fault in "FAIL  2 spare groups" "FAIL  every spare group holds its NOR2x1" \
	  "FAIL  every input of a spare cell is on its own tie cell (1 not" \
	  "FAIL  every spare cell lies in the core, clear of the macros"; do \
	  grep -qF "$$fault" $(BUILD)/spares_bad.log || { echo "floorplan check: missed $$fault"; cat $(BUILD)/spares_bad.log; exit 1; }; \
	  echo "floorplan check: $$(grep -F "$$fault" $(BUILD)/spares_bad.log)"; \
	done
	@echo "floorplan check: failed the bad spare cells on each fault, as it must"

# CI: the slice through placement with its checks and proof, and the
# floorplan check's own test
.PHONY: ci-place
ci-place: test-floorplan-check place-lane_pair test-place-checks equivalence-lane_pair
	@echo "== ci-place passes"

# The placement checks must fail on a gap in the constraints, a constraint
# that matches nothing, an illegal macro and an unconnected supply.
PLACE_BAD := $(BUILD)/place_bad
place_check_env = LEVEL=lane_pair OUT=$(PLACE_BAD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" \
	EXTRA_LEFS="$(EXTRA_LEFS_lane_pair)" EXTRA_LIBS="$(EXTRA_LIBS_lane_pair)"

.PHONY: test-place-checks
test-place-checks: $(BUILD)/lane_pair/place.done
	@mkdir -p $(PLACE_BAD)
	@echo "== placement checks on four bad inputs, each of which they must fail"
	sed '/read_enable\[\*\]}\]$$/d' constraints/lane_pair.sdc > $(PLACE_BAD)/unconstrained.sdc
	sed 's/^set_load 10 \[all_outputs\]$$/&\nset_load 10 [get_ports no_such_port]/' constraints/lane_pair.sdc > $(PLACE_BAD)/unmatched.sdc
	for damage in macro supply; do \
	  $(call place_check_env,$$damage) RESULTS=$(call results,lane_pair) DAMAGE=$$damage \
	  $(PNR_CMD) tests/cases/place_bad/damage.tcl > $(PLACE_BAD)/damage_$$damage.log 2>&1 || exit 1; \
	done
	@failed=0; \
	for case in unconstrained unmatched macro supply; do \
	  if [ -f $(PLACE_BAD)/$$case.sdc ]; then sdc=$(PLACE_BAD)/$$case.sdc; results=$(call results,lane_pair); \
	  else sdc=constraints/lane_pair.sdc; results=$(PLACE_BAD)/$$case; fi; \
	  if $(call place_check_env,$$case) RESULTS=$$results SDC_FILE=$$sdc \
	    $(PNR_CMD) flow/place_checks.tcl > $(PLACE_BAD)/$$case.log 2>&1; then \
	    echo "placement checks: passed the $$case case"; failed=$$((failed + 1)); \
	  else \
	    echo "placement checks: failed the $$case case, as they must: $$(grep -m1 'checks: FAIL' $(PLACE_BAD)/$$case.log)"; \
	  fi; \
	done; \
	echo "$$((4 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
