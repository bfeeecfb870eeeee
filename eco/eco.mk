# Functional ECO on the routed top

# The base's RTL and scripts stay as they are. The ECO's RTL is a patched
# copy, synthesized as the base top is, and the stage edits the base's routed
# database into the ECO's layout.
ECO := $(BUILD)/eco
ECO_PATCH ?= eco/rtl.patch
ECO_BASE := $(call results,rx_pma)

# ---------------------------------------------------------------- RTL and synthesis

$(ECO)/rtl.done: $(call hashes,$(RTL) $(ECO_PATCH))
	@echo "== patched RTL of the ECO"
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO) < $(ECO_PATCH)
	touch $@

# Keep the group conditions as a module of their own, so that synthesis maps
# the sequencers' logic behind them as it did in the base and the netlist
# update keeps those cells. Keep each REVISION tie too, so that every bit
# keeps a tie cell of its own for a later metal step.
ECO_KEEP_MODULES := port_groups revision_tie

# Synthesis runs in the ECO's folder, so that the script reads the patched
# copy in place of rtl/.
$(ECO)/synth.v: $(ECO)/rtl.done $(call hashes,constraints/rx_pma.sdc $(SYNTH_TCL) tools/tools.mk eco/eco.mk) $(call setting,synth-rx_pma) $(SYNTH_DEPS_rx_pma)
	@echo "== synthesis of the ECO's rx_pma"
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	cd $(ECO) && LEVEL=rx_pma SYNTH_OUT=synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SYNTH_VT="$(VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SDC_FILE=$(PROJECT)/constraints/rx_pma.sdc \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_rx_pma)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES_rx_pma) $(ECO_KEEP_MODULES)" \
	SYNTH_MACRO_LIBS="$(abspath $(BOX_LIBS_rx_pma))" SYNTH_MACRO_LEFS="$(abspath $(BOX_LEFS_rx_pma))" \
	$(SYNTH_CMD) synth/run.json $(PROJECT)/$(SYNTH_TCL) 2>&1 | tee synth/synth.log
	python3 scripts/count_cells.py $(ECO)/synth/rx_pma.v $(PLATFORM_DIR) | tee $(ECO)/synth/counts.txt
	cp $(ECO)/synth/rx_pma.v $@

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO)/rtl.done
eco-synth: $(ECO)/synth.v

# ---------------------------------------------------------------- layout

# The stock flow's final steps, on the ECO's own flow variant
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/rx_pma/eco
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/rx_pma/eco
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/rx_pma/config.mk PROJECT_DIR=$(PROJECT) \
	WORK_HOME=$(abspath $(ECO_FLOW)) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
	PNR_PARTS="$(PNR_PARTS)" PNR_SETTINGS_TCL=$(PROJECT)/$(PNR_SETTINGS_TCL) VIEW_DIR=$(VIEW_DIR)
ECO_TCL := tools/eco.tcl

# Repair of the new logic, where it misses, aims at the base's routed margins
# in ps.
ECO_SETUP_MARGIN := 12
ECO_HOLD_MARGIN := 5

# The repair with coupling counted takes the route stage's settings.
include flow/coupling.mk

# The repeater that the stage puts behind a held driver, a partition's output
# pin or a held base gate, where a late path with coupling counted leaves it
# onto a long net: strong enough for the 50 fF of a lock flag's run to the
# read control, in the threshold of the port buffers before it.
export ECO_HELD_REPEATER := BUFx6f_ASAP7_75t_SL

# A new flip-flop may take a leaf up to this much farther, in um, than the
# nearest leaf of its clock, where that leaf's clock comes nearer the clock of
# the registers that it serves (tools/eco.tcl).
export ECO_LEAF_REACH := 30

# The margin in ps of the stage's steps against crosstalk after its repair
# with coupling counted, in its own timing. That timing reads the partitions
# through their views, and the crosstalk bound, flat, read the same ECO
# 11.2 ps worse (+5.5 ps own, -5.7 ps flat).
export ECO_COUPLED_MARGIN := 20

# Hold with the coupling left out is padded only where it misses, as in
# release 1.2. The base's route stage keeps 10 ps there (flow/coupling.mk),
# and its drivers are held in the ECO, where a margin of 10 ps sent the hold
# repair to buffer behind a held port buffer of the base (RSZ-3003).
ECO_COUPLED_HOLD_MARGIN := 0

# The specification's bound on cells added or moved in the top
ECO_MOST_CELLS := 300
SETTINGS_eco := $(ECO_SETUP_MARGIN) | $(ECO_HOLD_MARGIN) | $(ECO_MOST_CELLS) | $(ECO_LEAF_REACH) | $(THREADS) | $(DONT_USE) | $(HOLD_CELLS) | $(PNR_PARTS) | $(ECO_HELD_REPEATER) | $(ECO_COUPLED_MARGIN) | $(ECO_COUPLED_HOLD_MARGIN)
ECO_FILES := eco/flow/scan_netlist.py scripts/scan_shift.py $(ECO_TCL) $(PNR_COUPLED_REPAIR_TCL) flow/route.mk \
  flow/coupling.mk flow/upper_layers_rc.tcl flow/final_report.tcl scripts/gds_pins.py

# The ECO's netlist with scan flip-flops in the base's chains
$(ECO)/scan.v: $(ECO)/synth.v $(BUILD)/rx_pma/final.done $(call hashes,eco/flow/scan_netlist.py scripts/scan_shift.py)
	@echo "== scan chains of the base in the ECO's netlist"
	python3 eco/flow/scan_netlist.py $(BUILD)/rx_pma/final/rx_pma.v $(ECO)/synth.v $@.new --report $(ECO)/scan_chains.txt
	mv $@.new $@

# Edit the base's routed database, then write the final views and GDS as the
# base's final stage does.
# The base must leave the read loop its room for the ECO first
# (check-loop-room).
$(ECO)/layout.done: $(ECO)/scan.v $(LOOP_ROOM)/passed $(call hashes,$(ECO_FILES)) $(call setting,eco)
	@echo "== ECO on the routed rx_pma"
	rm -rf $(ECO_FLOW) $(ECO)/final
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" \
	EXTRA_LIBS_slow="$(call corner_libs,rx_pma,slow)" EXTRA_LIBS_fast="$(call corner_libs,rx_pma,fast)" \
	BASE_RESULTS=$(ECO_BASE) ECO_NETLIST=$(ECO)/scan.v RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	FLOW_SDC=constraints/rx_pma.sdc MODE=flow ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	COUPLED_HOLD_MARGIN=$(ECO_COUPLED_HOLD_MARGIN) \
	ECO_MOST_CELLS=$(ECO_MOST_CELLS) DONT_USE_CELLS="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" PNR_PARTS="$(PNR_PARTS)" \
	$(PNR_CMD) -threads $(THREADS) $(ECO_TCL) 2>&1 | tee $(ECO)/eco.log
	for stage in 5_route 6_1_fill; do cp $(ECO_BASE)/$$stage.sdc $(ECO_RESULTS)/$$stage.sdc; done
	$(eco_orfs) do-6_final.sdc do-6_report
	$(eco_orfs) do-gds
	mkdir -p $(ECO)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final/rx_pma.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final/rx_pma.gds
	python3 scripts/gds_pins.py $(ECO)/final/rx_pma.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final/rx_pma.v
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  LEVEL=rx_pma RESULTS=$(ECO_RESULTS) OUT=$(ECO)/final/report PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=constraints/rx_pma.sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" MODE=$$mode REPORT_CORNER=$$corner \
	  EXTRA_LIBS_slow="$(call corner_libs,rx_pma,slow)" EXTRA_LIBS_fast="$(call corner_libs,rx_pma,fast)" \
	  EXTRA_LIBS_typical="$(call corner_libs,rx_pma,typical)" \
	  $(PNR_CMD) -threads $(THREADS) flow/final_report.tcl > $(ECO)/final/report_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	grep -h "^eco:" $(ECO)/eco.log | tee $(ECO)/final/summary.txt
	touch $@

# views of the ECO's routed top, one session a corner
$(ECO)/views/rx_pma.lef: $(ECO)/layout.done $(call hashes,flow/abstract.tcl)
	@echo "== views of the ECO's rx_pma"
	$(foreach corner,$(VIEW_CORNERS),LEVEL=rx_pma RESULTS=$(ECO_RESULTS) OUT=$(ECO)/views \
	  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/rx_pma.sdc VT="$(VT)" EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" \
	  EXTRA_LIBS="$(call corner_libs,rx_pma,$(corner))" VIEW_CORNER=$(corner) VIEW_SOURCE=final \
	  $(PNR_CMD) -threads $(THREADS) flow/abstract.tcl > $(ECO)/views_$(corner).log 2>&1 &&) true

.PHONY: eco eco-views
eco: $(ECO)/layout.done
eco-views: $(ECO)/views/rx_pma.lef

# ---------------------------------------------------------------- own checks

# The project's own checks, on the ECO's files in place of the base top's.
# Outputs go to build/checks under names that end in _eco.
ECO_CHECKS := check-scan-rx_pma_eco check-four-state-eco check-four-state-netlist-eco check-flat-timing-eco \
  check-crosstalk-eco check-cell-mix-eco check-pin-order-rx_pma_eco check-ir-sum-eco \
  check-view-corners-eco check-budgets-eco

.PHONY: eco-checks $(ECO_CHECKS)
eco-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks: FAIL$$failed"; exit 1; fi; \
	echo "ECO checks: all pass"

# The top's chains 0 to 75 run through the base's partitions.
check-scan-rx_pma_eco: $(ECO)/layout.done $(foreach level,$(CHECK_PARTITIONS),$(call scan_inputs,$(level)))
	@echo "== scan shift of the ECO's rx_pma"
	SIM_RUN=$(SIM_RUN) python3 scripts/scan_shift.py rx_pma $(ECO)/final/rx_pma.v \
	  $(foreach level,$(CHECK_PARTITIONS),--partition $(call scan_netlist,$(level))) --out $(CHECKS)/scan_shift/rx_pma_eco

check-four-state-eco: $(ECO)/rtl.done
	@echo "== four-state simulation of the ECO's RTL"
	SIM_RUN=$(SIM_RUN) scripts/four_state.sh $(CHECKS)/four_state/rtl_eco --patch $(ECO_PATCH)

check-four-state-netlist-eco: $(ECO)/synth.v $(foreach level,$(CHECK_PARTITIONS),build/$(level)/synth.v)
	@echo "== four-state simulation of the ECO's synthesized netlist"
	SIM_RUN=$(SIM_RUN) scripts/four_state.sh $(CHECKS)/four_state/netlist_eco \
	  --netlist $(ECO)/synth.v $(foreach level,$(CHECK_PARTITIONS),build/$(level)/synth.v)

# Flat timing reads the ECO's routed top beside the base's partitions.
ECO_FLAT := $(CHECKS)/flat_timing/eco
$(ECO_FLAT)/rx_pma.spef: $(ECO)/layout.done scripts/level_parasitics.tcl
	@echo "== final netlist and parasitics of the ECO's rx_pma"
	@mkdir -p $(@D)
	LEVEL=rx_pma OUT=$(@D) STAGE=final PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" \
	EXTRA_LEFS="$(EXTRA_LEFS_rx_pma)" EXTRA_LIBS="$(EXTRA_LIBS_rx_pma)" \
	DB=$(ECO_RESULTS)/6_final.odb SDC_FILE=constraints/rx_pma.sdc \
	$(PNR_CMD) -threads $(THREADS) scripts/level_parasitics.tcl > $(@D)/rx_pma.log 2>&1 || { tail -20 $(@D)/rx_pma.log; exit 1; }

eco_flat_list = $(foreach level,$(CHECK_PARTITIONS),$(level) $(FLAT)/final/$(level).$(1)) rx_pma $(ECO_FLAT)/rx_pma.$(1)

# The partitions' port budgets measured in flat timing on the ECO revision
.PHONY: port-budgets-eco
port-budgets-eco: $(foreach level,$(CHECK_PARTITIONS),$(FLAT)/final/$(level).spef) $(ECO_FLAT)/rx_pma.spef
	@echo "== port budgets in flat timing, ECO revision"
	@mkdir -p $(CHECKS)/port_budgets
	OUT=$(CHECKS)/port_budgets/eco STAGE=final PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" THREADS=$(THREADS) NETLISTS="$(call eco_flat_list,v)" \
	PARASITICS_SLOW="$(call eco_flat_list,spef)" PARASITICS_FAST="$(call eco_flat_list,spef)" \
	SRAM_LEF=$(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef SRAM_LIB=$(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	SDC_FILE=constraints/rx_pma.sdc $(PNR_CMD) scripts/port_budgets.tcl > $(CHECKS)/port_budgets/eco.log 2>&1 || { grep "^port budgets:" $(CHECKS)/port_budgets/eco.log; exit 1; }
	@cat $(CHECKS)/port_budgets/eco/summary.txt

check-flat-timing-eco: $(foreach level,$(CHECK_PARTITIONS),$(FLAT)/final/$(level).spef) $(ECO_FLAT)/rx_pma.spef
	@echo "== flat timing across the hierarchy, ECO revision"
	OUT=$(ECO_FLAT)/run STAGE=final PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" THREADS=$(THREADS) NETLISTS="$(call eco_flat_list,v)" \
	PARASITICS_SLOW="$(call eco_flat_list,spef)" PARASITICS_FAST="$(call eco_flat_list,spef)" \
	SRAM_LEF=$(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef SRAM_LIB=$(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	SDC_FILE=constraints/rx_pma.sdc $(PNR_CMD) -threads $(THREADS) scripts/flat_timing.tcl > $(ECO_FLAT)/run.log 2>&1 \
	  || { grep "^flat timing:" $(ECO_FLAT)/run.log; exit 1; }
	@grep "^flat timing:" $(ECO_FLAT)/run.log

# crosstalk bound on the ECO's routed top
$(eval $(call crosstalk_revision,eco,$(ECO)/layout.done,$(ECO_RESULTS)))

# The cell mix reads a build folder of the base's partitions and the ECO's top.
ECO_MIX := $(CHECKS)/cell_mix_eco
check-cell-mix-eco: $(ECO)/layout.done $(foreach level,$(CHECK_PARTITIONS),build/$(level)/placed.def) $(CHECK_ABSTRACTS)
	@echo "== SLVT share and utilization, ECO revision"
	rm -rf $(ECO_MIX)
	mkdir -p $(ECO_MIX)/rx_pma/final
	$(foreach level,$(CHECK_PARTITIONS),ln -s $(abspath build/$(level)) $(ECO_MIX)/$(level) &&) true
	ln -s $(abspath build/rx_pma/floorplan.def) $(ECO_MIX)/rx_pma/floorplan.def
	ln -s $(abspath $(ECO)/final/rx_pma.def) $(ECO_MIX)/rx_pma/final/rx_pma.def
	python3 scripts/cell_mix.py --build $(ECO_MIX) --platform $(CHECK_PLATFORM) $(addprefix --lef ,$(CHECK_ABSTRACTS))

check-pin-order-rx_pma_eco: $(ECO)/layout.done $(CHECK_ABSTRACTS)
	@echo "== pin order of the ECO's rx_pma"
	python3 scripts/pin_order.py rx_pma --def $(ECO)/final/rx_pma.def $(addprefix --lef ,$(CHECK_ABSTRACTS))

# The ECO's sign-off run gives the top's drop; the partitions keep the base's.
ECO_IR := $(CHECKS)/ir_sum_eco
check-ir-sum-eco:
	@echo "== static IR drop of the levels added up, ECO revision"
	rm -rf $(ECO_IR)
	mkdir -p $(ECO_IR)
	$(foreach level,$(CHECK_PARTITIONS),ln -s $(abspath build/signoff/$(level)) $(ECO_IR)/$(level) &&) true
	ln -s $(abspath build/signoff/rx_pma_eco) $(ECO_IR)/rx_pma
	python3 scripts/ir_sum.py --reports $(ECO_IR)

# The exception writer must refuse a removed spare cell.
.PHONY: test-frozen-except
test-frozen-except:
	@echo "== frozen exceptions from a removal list that names a spare, which must fail"
	@mkdir -p $(BUILD)/frozen_except_bad
	cp tests/cases/frozen_except_bad/settings.toml $(BUILD)/frozen_except_bad/settings.toml
	@if python3 eco/flow/frozen_except.py $(BUILD)/frozen_except_bad/settings.toml \
	  tests/cases/frozen_except_bad/removed_cells.txt > $(BUILD)/frozen_except_bad/run.log 2>&1; then \
	  echo "frozen except: wrote a removed spare as an exception"; exit 1; \
	fi
	@grep -q "removed 1 spare cells" $(BUILD)/frozen_except_bad/run.log || { cat $(BUILD)/frozen_except_bad/run.log; exit 1; }
	@echo "frozen except: refused the removed spare, as it must: $$(cat $(BUILD)/frozen_except_bad/run.log)"

# Write the ECO's removed and moved base cells into its [frozen] exceptions.
# Commit the settings after an ECO on a changed base.
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO)/layout.done
	python3 eco/flow/frozen_except.py signoff/rx_pma_eco.toml $(ECO_REPORTS)/removed_cells.txt \
	  --moved $(ECO_REPORTS)/moved_cells.txt

# The ECO revision's flat layout must spend less than every port budget too.
.PHONY: check-budgets-eco
check-budgets-eco: port-budgets-eco
	@echo "== port budgets against the ECO revision's flat layout"
	python3 scripts/check_budgets.py $(CHECKS)/port_budgets/eco/summary.txt $(BUDGET_SDCS)
