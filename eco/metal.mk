# Metal-only change A1 on the routed base top

# The build no longer includes this file: A1 is release 1.3.1's metal step and
# runs at commit e82b842 (eco/README.rst, section Metal step A1).

# A1 takes the base's masks as made and changes its logic with spare cells
# and metal alone. Its RTL is the frozen RTL with a patch, as the ECO's is.
METAL := $(BUILD)/metal
METAL_PATCH ?= eco/metal.patch

# ---------------------------------------------------------------- RTL

$(METAL)/rtl.done: $(call hashes,$(RTL) $(METAL_PATCH))
	@echo "== patched RTL of metal step A1"
	rm -rf $(METAL)/rtl
	mkdir -p $(METAL)
	cp -r rtl $(METAL)/rtl
	patch -p1 --no-backup-if-mismatch -d $(METAL) < $(METAL_PATCH)
	touch $@

.PHONY: metal-rtl
metal-rtl: $(METAL)/rtl.done

# ---------------------------------------------------------------- synthesis

# A1's netlist for the proof, synthesized as the base top is. The layout
# itself comes from the base's spares, not from this netlist.
$(METAL)/synth.v: $(METAL)/rtl.done $(call hashes,constraints/rx_pma.sdc $(SYNTH_TCL) tools/tools.mk eco/metal.mk) $(call setting,synth-rx_pma) $(SYNTH_DEPS_rx_pma)
	@echo "== synthesis of A1's rx_pma"
	rm -rf $(METAL)/synth
	mkdir -p $(METAL)/synth
	cd $(METAL) && LEVEL=rx_pma SYNTH_OUT=synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SYNTH_VT="$(VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SDC_FILE=$(PROJECT)/constraints/rx_pma.sdc \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_rx_pma)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES_rx_pma)" \
	SYNTH_MACRO_LIBS="$(abspath $(BOX_LIBS_rx_pma))" SYNTH_MACRO_LEFS="$(abspath $(BOX_LEFS_rx_pma))" \
	$(SYNTH_CMD) synth/run.json $(PROJECT)/$(SYNTH_TCL) 2>&1 | tee synth/synth.log
	python3 scripts/count_cells.py $(METAL)/synth/rx_pma.v $(PLATFORM_DIR) | tee $(METAL)/synth/counts.txt
	cp $(METAL)/synth/rx_pma.v $@

.PHONY: metal-synth
metal-synth: $(METAL)/synth.v

# ---------------------------------------------------------------- layout

# The stock flow's final steps, on A1's own flow variant
METAL_BASE ?= $(call results,rx_pma)
METAL_BASE_DEF ?= $(BUILD)/rx_pma/final/rx_pma.def
METAL_FLOW := $(METAL)/flow
METAL_RESULTS := $(METAL_FLOW)/results/asap7/rx_pma/metal
METAL_REPORTS := $(METAL_FLOW)/reports/asap7/rx_pma/metal
metal_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/rx_pma/config.mk PROJECT_DIR=$(PROJECT) \
	WORK_HOME=$(abspath $(METAL_FLOW)) FLOW_VARIANT=metal OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
	PNR_PARTS="$(PNR_PARTS)" PNR_SETTINGS_TCL=$(PROJECT)/$(PNR_SETTINGS_TCL) VIEW_DIR=$(VIEW_DIR)
METAL_TCL := tools/metal.tcl

# The register whose read data takes REVISION's bit, the ports of the read
# case, and the routing layers of every net whose pins change
METAL_REGISTER := u_register_port.u_register_file.reg_rdata[0]
METAL_ADDRESS := reg_addr
METAL_WRITE := reg_write
METAL_LAYERS := M2-M3

# Assignments of spares that the stage tries at most before it takes the best
METAL_ATTEMPTS := 12
SETTINGS_metal := $(METAL_REGISTER) | $(METAL_ADDRESS) | $(METAL_WRITE) | $(METAL_LAYERS) | $(METAL_ATTEMPTS) | $(THREADS) | $(PNR_PARTS)
METAL_FILES := $(METAL_TCL) scripts/layer_changes.py flow/route.mk flow/upper_layers_rc.tcl flow/final_report.tcl scripts/gds_pins.py

# Edit the base's routed database, then write the final views and GDS as the
# base's final stage does.
$(METAL)/layout.done: $(BUILD)/rx_pma/final.done $(call hashes,$(METAL_FILES)) $(call setting,metal)
	@echo "== metal step A1 on the routed rx_pma"
	rm -rf $(METAL_FLOW) $(METAL)/final
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" \
	EXTRA_LIBS_slow="$(call corner_libs,rx_pma,slow)" EXTRA_LIBS_fast="$(call corner_libs,rx_pma,fast)" \
	BASE_RESULTS=$(METAL_BASE) RESULTS=$(METAL_RESULTS) REPORTS=$(METAL_REPORTS) \
	FLOW_SDC=constraints/rx_pma.sdc MODE=flow METAL_REGISTER="$(METAL_REGISTER)" METAL_ADDRESS=$(METAL_ADDRESS) \
	METAL_WRITE=$(METAL_WRITE) METAL_LAYERS=$(METAL_LAYERS) METAL_ATTEMPTS=$(METAL_ATTEMPTS) PNR_PARTS="$(PNR_PARTS)" \
	$(PNR_CMD) -threads $(THREADS) $(METAL_TCL) 2>&1 | tee $(METAL)/metal.log
	for stage in 5_route 6_1_fill; do cp $(METAL_BASE)/$$stage.sdc $(METAL_RESULTS)/$$stage.sdc; done
	$(metal_orfs) do-6_final.sdc do-6_report
	$(metal_orfs) do-gds
	mkdir -p $(METAL)/final
	cp $(METAL_RESULTS)/6_final.def $(METAL)/final/rx_pma.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL)/final/rx_pma.gds
	python3 scripts/gds_pins.py $(METAL)/final/rx_pma.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL)/final/rx_pma.v
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  LEVEL=rx_pma RESULTS=$(METAL_RESULTS) OUT=$(METAL)/final/report PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=constraints/rx_pma.sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" MODE=$$mode REPORT_CORNER=$$corner \
	  EXTRA_LIBS_slow="$(call corner_libs,rx_pma,slow)" EXTRA_LIBS_fast="$(call corner_libs,rx_pma,fast)" \
	  EXTRA_LIBS_typical="$(call corner_libs,rx_pma,typical)" \
	  $(PNR_CMD) -threads $(THREADS) flow/final_report.tcl > $(METAL)/final/report_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	python3 scripts/layer_changes.py $(METAL_BASE_DEF) $(METAL)/final/rx_pma.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  | tee $(METAL)/final/layers.txt
	{ grep -h "^metal:" $(METAL)/metal.log; \
	  for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	    awk -v run="$$mode $$corner" '$$1 == "setup_wns_ps" { setup = $$2 } $$1 == "hold_wns_ps" { hold = $$2 } \
	      END { printf "final report, %s: setup %s ps, hold %s ps\n", run, setup, hold }' $(METAL)/final/report/$${mode}_$$corner.txt; \
	  done; done; \
	  cat $(METAL)/final/layers.txt; } > $(METAL)/final/summary.txt
	touch $@

# The layer comparison must see a moved wire and via, pass a wire drawn in
# other pieces, and fail on a DEF that ends early.
LAYER_CASES := tests/cases/layer_changes
.PHONY: test-layer-changes
test-layer-changes:
	@echo "== layer comparison on its cases"
	@mkdir -p $(CHECKS)
	@python3 scripts/layer_changes.py $(LAYER_CASES)/base.def $(LAYER_CASES)/changed.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(CHECKS)/layer_changes.log 2>&1 \
	  || { cat $(CHECKS)/layer_changes.log; exit 1; }
	@grep -qx "layers changed: M1 V1 M2" $(CHECKS)/layer_changes.log \
	  || { echo "layer comparison: missed the moved wire and via"; cat $(CHECKS)/layer_changes.log; exit 1; }
	@echo "layer comparison: $$(grep "^layers changed" $(CHECKS)/layer_changes.log), as it must"
	@if python3 scripts/layer_changes.py $(LAYER_CASES)/base.def $(LAYER_CASES)/truncated.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(CHECKS)/layer_changes_bad.log 2>&1; then \
	  echo "layer comparison: passed a DEF that ends early"; exit 1; \
	fi
	@echo "layer comparison: $$(tail -1 $(CHECKS)/layer_changes_bad.log), as it must"

# views of A1's routed top, one session a corner
$(METAL)/views/rx_pma.lef: $(METAL)/layout.done $(call hashes,flow/abstract.tcl)
	@echo "== views of A1's rx_pma"
	$(foreach corner,$(VIEW_CORNERS),LEVEL=rx_pma RESULTS=$(METAL_RESULTS) OUT=$(METAL)/views \
	  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/rx_pma.sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" \
	  EXTRA_LIBS="$(call corner_libs,rx_pma,$(corner))" VIEW_CORNER=$(corner) VIEW_SOURCE=final \
	  $(PNR_CMD) -threads $(THREADS) flow/abstract.tcl > $(METAL)/views_$(corner).log 2>&1 &&) true

.PHONY: metal metal-views
metal: $(METAL)/layout.done $(METAL)/synth.v
metal-views: $(METAL)/views/rx_pma.lef

# ---------------------------------------------------------------- own checks

# The project's own checks, on A1's files in place of the base top's.
# Outputs go to build/checks under names that end in _a1.
METAL_CHECKS := check-scan-rx_pma_a1 check-four-state-a1 check-four-state-netlist-a1 check-flat-timing-a1 \
  check-crosstalk-metal check-cell-mix-a1 check-pin-order-rx_pma_a1 check-ir-sum-a1 \
  check-view-corners-a1

.PHONY: metal-checks $(METAL_CHECKS)
metal-checks:
	@failed=""; \
	for check in $(METAL_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "A1 checks: FAIL$$failed"; exit 1; fi; \
	echo "A1 checks: all pass"

# The top's chains 0 to 75 run through the base's partitions.
check-scan-rx_pma_a1: $(METAL)/layout.done $(foreach level,$(CHECK_PARTITIONS),$(call scan_inputs,$(level)))
	@echo "== scan shift of A1's rx_pma"
	SIM_RUN=$(SIM_RUN) python3 scripts/scan_shift.py rx_pma $(METAL)/final/rx_pma.v \
	  $(foreach level,$(CHECK_PARTITIONS),--partition $(call scan_netlist,$(level))) --out $(CHECKS)/scan_shift/rx_pma_a1

check-four-state-a1: $(METAL)/rtl.done
	@echo "== four-state simulation of A1's RTL"
	SIM_RUN=$(SIM_RUN) scripts/four_state.sh $(CHECKS)/four_state/rtl_a1 --patch $(METAL_PATCH)

check-four-state-netlist-a1: $(METAL)/synth.v $(foreach level,$(CHECK_PARTITIONS),build/$(level)/synth.v)
	@echo "== four-state simulation of A1's synthesized netlist"
	SIM_RUN=$(SIM_RUN) scripts/four_state.sh $(CHECKS)/four_state/netlist_a1 \
	  --netlist $(METAL)/synth.v $(foreach level,$(CHECK_PARTITIONS),build/$(level)/synth.v)

# Flat timing reads A1's routed top beside the base's partitions.
METAL_FLAT := $(CHECKS)/flat_timing/a1
$(METAL_FLAT)/rx_pma.spef: $(METAL)/layout.done scripts/level_parasitics.tcl
	@echo "== final netlist and parasitics of A1's rx_pma"
	@mkdir -p $(@D)
	LEVEL=rx_pma OUT=$(@D) STAGE=final PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" \
	EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" EXTRA_LIBS="$(EXTRA_LIBS_rx_pma)" \
	DB=$(METAL_RESULTS)/6_final.odb SDC_FILE=constraints/rx_pma.sdc \
	$(PNR_CMD) -threads $(THREADS) scripts/level_parasitics.tcl > $(@D)/rx_pma.log 2>&1 || { tail -20 $(@D)/rx_pma.log; exit 1; }

metal_flat_list = $(foreach level,$(CHECK_PARTITIONS),$(level) $(FLAT)/final/$(level).$(1)) rx_pma $(METAL_FLAT)/rx_pma.$(1)

check-flat-timing-a1: $(foreach level,$(CHECK_PARTITIONS),$(FLAT)/final/$(level).spef) $(METAL_FLAT)/rx_pma.spef
	@echo "== flat timing across the hierarchy, A1"
	OUT=$(METAL_FLAT)/run STAGE=final PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" THREADS=$(THREADS) NETLISTS="$(call metal_flat_list,v)" \
	PARASITICS_SLOW="$(call metal_flat_list,spef)" PARASITICS_FAST="$(call metal_flat_list,spef)" \
	SRAM_LEF=$(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef SRAM_LIB=$(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	SDC_FILE=constraints/rx_pma.sdc $(PNR_CMD) -threads $(THREADS) scripts/flat_timing.tcl > $(METAL_FLAT)/run.log 2>&1 \
	  || { grep "^flat timing:" $(METAL_FLAT)/run.log; exit 1; }
	@grep "^flat timing:" $(METAL_FLAT)/run.log

# The cell mix reads a build folder of the base's partitions and A1's top.
METAL_MIX := $(CHECKS)/cell_mix_a1
check-cell-mix-a1: $(METAL)/layout.done $(foreach level,$(CHECK_PARTITIONS),build/$(level)/placed.def) $(CHECK_ABSTRACTS)
	@echo "== SLVT share and utilization, A1"
	rm -rf $(METAL_MIX)
	mkdir -p $(METAL_MIX)/rx_pma/final
	$(foreach level,$(CHECK_PARTITIONS),ln -s $(abspath build/$(level)) $(METAL_MIX)/$(level) &&) true
	ln -s $(abspath build/rx_pma/floorplan.def) $(METAL_MIX)/rx_pma/floorplan.def
	ln -s $(abspath $(METAL)/final/rx_pma.def) $(METAL_MIX)/rx_pma/final/rx_pma.def
	python3 scripts/cell_mix.py --build $(METAL_MIX) --platform $(CHECK_PLATFORM) $(addprefix --lef ,$(CHECK_ABSTRACTS))

check-pin-order-rx_pma_a1: $(METAL)/layout.done $(CHECK_ABSTRACTS)
	@echo "== pin order of A1's rx_pma"
	python3 scripts/pin_order.py rx_pma --def $(METAL)/final/rx_pma.def $(addprefix --lef ,$(CHECK_ABSTRACTS))

# A1's sign-off run gives the top's drop; the partitions keep the base's.
METAL_IR := $(CHECKS)/ir_sum_a1
check-ir-sum-a1:
	@echo "== static IR drop of the levels added up, A1"
	rm -rf $(METAL_IR)
	mkdir -p $(METAL_IR)
	$(foreach level,$(CHECK_PARTITIONS),ln -s $(abspath build/signoff/$(level)) $(METAL_IR)/$(level) &&) true
	ln -s $(abspath build/signoff/rx_pma_a1) $(METAL_IR)/rx_pma
	python3 scripts/ir_sum.py --reports $(METAL_IR)
