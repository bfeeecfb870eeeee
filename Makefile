# Receive PMA implementation flow
#
#   make synth-LEVEL       synthesis at the slow corner
#   make floorplan-LEVEL   floorplan, pins, macros, taps, power grid and scan flops
#   make place-LEVEL       scan stitching, global and detailed placement, checks
#   make ci-place          the slice through placement, its checks and its proof
#
# LEVEL is lane_pair, reorder_crossbar or rx_pma. A stage runs again when the
# content of one of its inputs or settings changes, not its date.

include tools/tools.mk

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

# Cells that neither synthesis nor repair may use. The platform bars the
# smallest sizes to ease routing; DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DL*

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

define synth_rules
SETTINGS_synth-$(1) := $(VT) | $(DONT_USE) | $(SYNTH_BLACKBOXES_$(1)) | $(SYNTH_KEEP_MODULES_$(1)) | $(SYNTH_MACRO_LIBS_$(1))

$(BUILD)/$(1)/synth.v: $(call hashes,$(RTL) constraints/$(1).sdc $(SYNTH_TCL) tools/tools.mk) $(call setting,synth-$(1))
	@echo "== synthesis of $(1)"
	@mkdir -p $(BUILD)/$(1)/synth
	LEVEL=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SYNTH_VT="$(VT)" SYNTH_DONT_USE="$(DONT_USE)" SDC_FILE=constraints/$(1).sdc \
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
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

FLOORPLAN_FILES = flow/common.mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_FILES = flow/scan_stitch.tcl flow/place_checks.tcl

define layout_rules
SETTINGS_layout-$(1) := $(DONT_USE) | $(THREADS) | $(PNR_EXE)

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/synth.v $(call hashes,flow/$(1)/config.mk flow/pins/$(1).csv constraints/$(1).sdc $(FLOORPLAN_FILES) tools/tools.mk) $(call setting,layout-$(1)) $(FLOORPLAN_DEPS_$(1))
	@echo "== floorplan of $(1)"
	rm -rf $(call flow_dir,$(1))
	$(call orfs,$(1)) do-yosys do-1_synth
	$(call orfs,$(1)) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $$@

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/floorplan.done $(call hashes,$(PLACE_FILES))
	@echo "== placement of $(1)"
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $$@

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/place.done
	@echo "== placement checks of $(1)"
	LEVEL=$(1) RESULTS=$(call results,$(1)) OUT=$(BUILD)/$(1)/place PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC_FILE=constraints/$(1).sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(EXTRA_LIBS_$(1))" \
	$(PNR_CMD) flow/place_checks.tcl 2>&1 | tee $(BUILD)/$(1)/place_checks.log
	cp $(BUILD)/$(1)/place/$(1).def $$@

.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
place-$(1): $(BUILD)/$(1)/placed.def
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))
