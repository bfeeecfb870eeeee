# The project's own checks beyond the sign-off

# Each check reads the final layout of a level where it exists, and the placed
# one before that. Outputs go to build/checks.

include tools/sim.mk

CHECKS := build/checks
CHECK_LEVELS := lane_pair reorder_crossbar rx_pma
CHECK_PARTITIONS := lane_pair reorder_crossbar
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_ABSTRACTS := build/lane_pair/abstract/lane_pair.lef build/reorder_crossbar/abstract/reorder_crossbar.lef

OWN_CHECKS := check-scan-lane_pair check-scan-reorder_crossbar check-scan-rx_pma \
  check-four-state check-four-state-netlist check-flat-timing check-crosstalk check-cell-mix \
  check-pin-order-lane_pair check-pin-order-reorder_crossbar check-pin-order-rx_pma check-ir-sum \
  check-view-corners check-budgets

# Run every check, and report each that fails.
.PHONY: own-checks
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; \
	echo "own checks: all pass"

# ---------------------------------------------------------------- scan shift

# the final netlist of a level, else the routed flow's, else the placed one
final_netlist = $(firstword $(wildcard build/$(1)/final/$(1).v) \
  $(if $(wildcard build/$(1)/final.done),$(wildcard build/$(1)/flow/results/asap7/$(1)/base/6_final.v)))
scan_netlist = $(or $(call final_netlist,$(1)),build/$(1)/place/$(1).v)
scan_inputs = $(if $(call final_netlist,$(1)),$(call final_netlist,$(1)),build/$(1)/placed.def)

.PHONY: check-scan-lane_pair check-scan-reorder_crossbar check-scan-rx_pma
check-scan-lane_pair: $(call scan_inputs,lane_pair)
	@echo "== scan shift of lane_pair"
	SIM_RUN=$(SIM_RUN) python3 scripts/scan_shift.py lane_pair $(call scan_netlist,lane_pair) --out $(CHECKS)/scan_shift/lane_pair

check-scan-reorder_crossbar: $(call scan_inputs,reorder_crossbar)
	@echo "== scan shift of reorder_crossbar"
	SIM_RUN=$(SIM_RUN) python3 scripts/scan_shift.py reorder_crossbar $(call scan_netlist,reorder_crossbar) --out $(CHECKS)/scan_shift/reorder_crossbar

# The top's chains 0 to 75 run through the partitions' netlists.
check-scan-rx_pma: $(foreach level,$(CHECK_LEVELS),$(call scan_inputs,$(level)))
	@echo "== scan shift of rx_pma"
	SIM_RUN=$(SIM_RUN) python3 scripts/scan_shift.py rx_pma $(call scan_netlist,rx_pma) \
	  $(foreach level,$(CHECK_PARTITIONS),--partition $(call scan_netlist,$(level))) --out $(CHECKS)/scan_shift/rx_pma

# ---------------------------------------------------------------- four states

.PHONY: check-four-state check-four-state-netlist
check-four-state:
	@echo "== four-state simulation of the RTL"
	SIM_RUN=$(SIM_RUN) scripts/four_state.sh $(CHECKS)/four_state/rtl

check-four-state-netlist: $(foreach level,$(CHECK_LEVELS),build/$(level)/synth.v)
	@echo "== four-state simulation of the synthesized netlists"
	SIM_RUN=$(SIM_RUN) scripts/four_state.sh $(CHECKS)/four_state/netlist \
	  --netlist $(foreach level,$(CHECK_LEVELS),build/$(level)/synth.v)

# ---------------------------------------------------------------- flat timing

# Routed levels with extracted parasitics once every level is final, else the
# placed levels with estimated ones.
FLAT_STAGE := $(if $(strip $(foreach level,$(CHECK_LEVELS),$(if $(wildcard build/$(level)/final.done),,missing))),placed,final)
FLAT_DONE := $(if $(filter final,$(FLAT_STAGE)),final.done,place.done)
FLAT_DB := $(if $(filter final,$(FLAT_STAGE)),6_final.odb,3_place.odb)
FLAT := $(CHECKS)/flat_timing
FLAT_LEVELS := $(FLAT)/$(FLAT_STAGE)

define flat_level_rules
$(FLAT_LEVELS)/$(1).spef: build/$(1)/$(FLAT_DONE) scripts/level_parasitics.tcl
	@echo "== $(FLAT_STAGE) netlist and parasitics of $(1)"
	@mkdir -p $$(@D)
	LEVEL=$(1) OUT=$$(@D) STAGE=$(FLAT_STAGE) PLATFORM_DIR=$$(CHECK_PLATFORM) VT="$$(VT)" \
	EXTRA_LEFS="$$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$$(EXTRA_LIBS_$(1))" \
	DB=build/$(1)/flow/results/asap7/$(1)/base/$(FLAT_DB) SDC_FILE=constraints/$(1).sdc \
	$$(PNR_CMD) -threads $$(THREADS) scripts/level_parasitics.tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call flat_level_rules,$(level))))

flat_list = $(foreach level,$(CHECK_LEVELS),$(level) $(1)/$(level).$(2))
flat_env = OUT=$(1) STAGE=$(FLAT_STAGE) PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" THREADS=$(THREADS) \
	NETLISTS="$(call flat_list,$(FLAT_LEVELS),v)" PARASITICS_SLOW="$(2)" PARASITICS_FAST="$(2)" \
	SRAM_LEF=$(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef SRAM_LIB=$(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: check-flat-timing
check-flat-timing: $(foreach level,$(CHECK_LEVELS),$(FLAT_LEVELS)/$(level).spef)
	@echo "== flat timing across the hierarchy, $(FLAT_STAGE) levels"
	$(call flat_env,$(FLAT)/run,$(call flat_list,$(FLAT_LEVELS),spef)) SDC_FILE=constraints/rx_pma.sdc \
	$(PNR_CMD) scripts/flat_timing.tcl > $(FLAT)/run.log 2>&1 || { grep "^flat timing:" $(FLAT)/run.log; exit 1; }
	@grep "^flat timing:" $(FLAT)/run.log

# The partitions' port budgets measured in flat timing (not a check): the
# external delay that the flat layout spends beyond each port group and the
# slack through it, from which the specification derives the budgets.
.PHONY: port-budgets
port-budgets: $(foreach level,$(CHECK_LEVELS),$(FLAT_LEVELS)/$(level).spef)
	@mkdir -p $(CHECKS)/port_budgets
	@echo "== port budgets in flat timing, $(FLAT_STAGE) levels"
	$(call flat_env,$(CHECKS)/port_budgets/base,$(call flat_list,$(FLAT_LEVELS),spef)) SDC_FILE=constraints/rx_pma.sdc \
	$(PNR_CMD) scripts/port_budgets.tcl > $(CHECKS)/port_budgets/base.log 2>&1 || { grep "^port budgets:" $(CHECKS)/port_budgets/base.log; exit 1; }
	@cat $(CHECKS)/port_budgets/base/summary.txt

# The final layouts must spend less than every port budget that the
# partitions' constraints set.
BUDGET_SDCS := --sdc lane_pair=constraints/lane_pair.sdc --sdc reorder_crossbar=constraints/reorder_crossbar.sdc

.PHONY: check-budgets test-check-budgets
check-budgets: port-budgets
	@echo "== port budgets against the flat layout"
	python3 scripts/check_budgets.py $(CHECKS)/port_budgets/base/summary.txt $(BUDGET_SDCS)

# It must fail on a summary with a group over its budget and one missing.
test-check-budgets:
	@echo "== port budgets against a bad summary, which the check must fail"
	@if python3 scripts/check_budgets.py tests/cases/budgets_bad/summary.txt $(BUDGET_SDCS) > $(CHECKS)/budgets_bad.log 2>&1; then \
	  echo "budgets: passed a bad summary"; exit 1; \
	fi
	@grep -q "lane_pair out status spends 705.0 ps, over its budget of 700 ps" $(CHECKS)/budgets_bad.log \
	  || { echo "budgets: missed the group over its budget"; cat $(CHECKS)/budgets_bad.log; exit 1; }
	@grep -q "reorder_crossbar out map_error: not in the summary" $(CHECKS)/budgets_bad.log \
	  || { echo "budgets: missed the missing group"; cat $(CHECKS)/budgets_bad.log; exit 1; }
	@echo "budgets: the bad summary fails"

# ---------------------------------------------------------------- crosstalk

# Flat timing again, with the extracted coupling capacitance counted twice
# for setup at the slow corner and not at all for hold at the fast corner.
# The router's noise cures are off, so nothing else bounds crosstalk.
XTALK := $(CHECKS)/crosstalk
XTALK_SETUP_FACTOR := 2
XTALK_HOLD_FACTOR := 0

xtalk_env = OUT=$(1) PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" THREADS=$(THREADS) NETLISTS="$(2)" PARASITICS="$(3)" \
	COUPLING_SETUP=$(XTALK_SETUP_FACTOR) COUPLING_HOLD=$(XTALK_HOLD_FACTOR) \
	SRAM_LEF=$(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef SRAM_LIB=$(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# Run both modes of one revision: output folder, netlists, parasitics. The
# constraints read the mode when they are read, so each mode is a session.
xtalk_run = mkdir -p $(1); status=0; \
	for mode in func shift; do \
	  $(call xtalk_env,$(1),$(2),$(3)) MODE=$$mode SDC_FILE=constraints/rx_pma.sdc \
	  $(PNR_CMD) scripts/crosstalk.tcl > $(1)/$$mode.log 2>&1 || status=1; \
	  grep "^crosstalk:" $(1)/$$mode.log || tail -5 $(1)/$$mode.log; \
	done; \
	exit $$status

# Room for the ECO revision in the base's read loop: the func session of the
# crosstalk bound on the base must leave the loop at least this much, in ps,
# since the ECO's group conditions cost it 148.6 ps there on release 1.5's
# layouts (70.3 ps on release 1.4's). The ECO's stage waits for it.
LOOP_ECO_ROOM := 149
LOOP_ROOM := $(CHECKS)/loop_room
$(LOOP_ROOM)/passed: $(foreach level,$(CHECK_LEVELS),$(FLAT)/final/$(level).spef) scripts/crosstalk.tcl scripts/loop_room.py
	@echo "== room for the ECO in the base's read loop"
	@mkdir -p $(LOOP_ROOM)
	@rm -f $@
	-$(call xtalk_env,$(LOOP_ROOM),$(call flat_list,$(FLAT)/final,v),$(call flat_list,$(FLAT)/final,spef)) MODE=func \
	  SDC_FILE=constraints/rx_pma.sdc $(PNR_CMD) scripts/crosstalk.tcl > $(LOOP_ROOM)/func.log 2>&1
	python3 scripts/loop_room.py $(LOOP_ROOM)/summary_func.txt $(LOOP_ECO_ROOM)
	touch $@

.PHONY: check-loop-room test-loop-room
check-loop-room: $(LOOP_ROOM)/passed

test-loop-room:
	@echo "== loop room on bad summaries, which it must fail"
	@for case in short_loop no_loop old_room room_of_1_3 room_of_1_4; do \
	  if python3 scripts/loop_room.py tests/cases/loop_room_bad/$$case.txt $(LOOP_ECO_ROOM); then \
	    echo "loop room: passed its bad input $$case"; exit 1; \
	  fi; \
	done
	@echo "loop room: failed every bad summary, as it must"

.PHONY: check-crosstalk
check-crosstalk: $(foreach level,$(CHECK_LEVELS),$(FLAT_LEVELS)/$(level).spef)
	@echo "== crosstalk bound on flat timing, $(FLAT_STAGE) levels"
	@$(call xtalk_run,$(XTALK)/base,$(call flat_list,$(FLAT_LEVELS),v),$(call flat_list,$(FLAT_LEVELS),spef))

# Another revision of the routed top beside the base's partitions: its name,
# the file that its layout stage writes last, and its flow results.
xtalk_list = $(foreach level,$(CHECK_PARTITIONS),$(level) $(FLAT)/final/$(level).$(2)) rx_pma $(1)/rx_pma.$(2)

define crosstalk_revision
$(XTALK)/$(1)/rx_pma.spef: $(2) scripts/level_parasitics.tcl
	@echo "== final netlist and parasitics of the $(1) revision's rx_pma"
	@mkdir -p $$(@D)
	LEVEL=rx_pma OUT=$$(@D) STAGE=final PLATFORM_DIR=$$(CHECK_PLATFORM) VT="$$(VT)" \
	EXTRA_LEFS="$$(EXTRA_LEFS_rx_pma)" EXTRA_LIBS="$$(EXTRA_LIBS_rx_pma)" \
	DB=$(3)/6_final.odb SDC_FILE=constraints/rx_pma.sdc \
	$$(PNR_CMD) -threads $$(THREADS) scripts/level_parasitics.tcl > $$(@D)/rx_pma.log 2>&1 || { tail -20 $$(@D)/rx_pma.log; exit 1; }

.PHONY: check-crosstalk-$(1)
check-crosstalk-$(1): $(foreach level,$(CHECK_PARTITIONS),$(FLAT)/final/$(level).spef) $(XTALK)/$(1)/rx_pma.spef
	@echo "== crosstalk bound on flat timing, $(1) revision"
	@$$(call xtalk_run,$(XTALK)/$(1)/run,$$(call xtalk_list,$(XTALK)/$(1),v),$$(call xtalk_list,$(XTALK)/$(1),spef))
endef


# ---------------------------------------------------------------- floorplan targets

.PHONY: check-cell-mix check-pin-order-lane_pair check-pin-order-reorder_crossbar check-pin-order-rx_pma
check-cell-mix: $(foreach level,$(CHECK_LEVELS),build/$(level)/placed.def) $(CHECK_ABSTRACTS)
	@echo "== SLVT share and utilization"
	python3 scripts/cell_mix.py --platform $(CHECK_PLATFORM) $(addprefix --lef ,$(CHECK_ABSTRACTS))

check-pin-order-lane_pair: build/lane_pair/placed.def
	@echo "== pin order of lane_pair"
	python3 scripts/pin_order.py lane_pair

check-pin-order-reorder_crossbar: build/reorder_crossbar/placed.def
	@echo "== pin order of reorder_crossbar"
	python3 scripts/pin_order.py reorder_crossbar

check-pin-order-rx_pma: build/rx_pma/placed.def $(CHECK_ABSTRACTS)
	@echo "== pin order of rx_pma"
	python3 scripts/pin_order.py rx_pma $(addprefix --lef ,$(CHECK_ABSTRACTS))

# ---------------------------------------------------------------- IR drop

# The sign-off writes each level's drop once a whole run has been made.
.PHONY: check-ir-sum
check-ir-sum:
	@echo "== static IR drop of the levels added up"
	python3 scripts/ir_sum.py --reports build/signoff

# ---------------------------------------------------------------- power trace

# The top's clock and register power by class, on the layout, parasitics and
# activity of the sign-off's power check in POWER_BUILD. POWER_BEFORE names an
# earlier build folder to compare with.
POWER_BUILD ?= build
POWER_BEFORE ?=
POWER_LABEL ?= $(POWER_BUILD)
POWER_BEFORE_LABEL ?= $(POWER_BEFORE)
POWER_TRACE := $(CHECKS)/power_trace
TIMER := openroad -exit -no_splash -no_init

power_trace_run = @echo "== clock and register power of rx_pma in $(1)"; \
	mkdir -p $(2); \
	SIGNOFF=$(1)/signoff/rx_pma OUT=$(2) PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" THREADS=$(THREADS) \
	CLOCK_PORTS="clk reg_clk" $(TIMER) scripts/power_trace.tcl 2>&1 | tee $(2)/run.log | grep "^power trace:"; \
	grep -q "^power trace: .*, wrote" $(2)/run.log

.PHONY: power-trace
power-trace:
	$(call power_trace_run,$(POWER_BUILD),$(POWER_TRACE)/after)
	$(if $(POWER_BEFORE),$(call power_trace_run,$(POWER_BEFORE),$(POWER_TRACE)/before))
	python3 scripts/power_trace.py $(POWER_TRACE)/after/power_trace.tsv $(POWER_BUILD)/signoff/rx_pma/report.json \
	  --label "$(POWER_LABEL)" $(if $(POWER_BEFORE),--before $(POWER_TRACE)/before/power_trace.tsv $(POWER_BEFORE)/signoff/rx_pma/report.json --before-label "$(POWER_BEFORE_LABEL)") \
	  > $(POWER_TRACE)/summary.txt || { cat $(POWER_TRACE)/summary.txt; exit 1; }
	@cat $(POWER_TRACE)/summary.txt

# The clock power of every level by class: leaf buffers, trunk, feeds and
# chains, clock gates, the clock nets' wire and the registers' clock pins,
# each level on the sign-off's power check of POWER_BUILD, and of
# POWER_BEFORE where it is given, with the totals of the whole block.
POWER_LEVELS := $(POWER_TRACE)/levels
POWER_CLOCK_PORTS_lane_pair := clk
POWER_CLOCK_PORTS_reorder_crossbar := clk
POWER_CLOCK_PORTS_rx_pma := clk reg_clk

# The timer computes power on one thread, and the crossbar takes over two
# minutes a pass, so each level and build runs as a job of its own on one
# thread, THREADS of them at a time.
power_level_tsv = $(foreach level,$(CHECK_LEVELS),$(POWER_LEVELS)/$(1)/$(level)/power_trace.tsv)
power_level_run = $(patsubst %/,%,$(dir $*))
power_level_build = $(if $(filter before,$(power_level_run)),$(POWER_BEFORE),$(POWER_BUILD))

$(POWER_LEVELS)/%/power_trace.tsv: FORCE
	@echo "== clock and register power of $(notdir $*) in $(power_level_build), $(power_level_run)"
	@mkdir -p $(@D)
	@rm -f $@
	@SIGNOFF=$(power_level_build)/signoff/$(notdir $*) OUT=$(@D) PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" \
	  THREADS=1 CLOCK_PORTS="$(POWER_CLOCK_PORTS_$(notdir $*))" $(TIMER) scripts/power_trace.tcl 2>&1 \
	  | tee $(@D)/run.log | grep "^power trace:" | sed -u "s/^power trace:/power trace: $(power_level_run)/"; \
	grep -q "^power trace: .*, wrote" $(@D)/run.log

.PHONY: power-trace-levels
power-trace-levels:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(THREADS) \
	  $(call power_level_tsv,after) $(if $(POWER_BEFORE),$(call power_level_tsv,before))
	python3 scripts/power_levels.py --levels "$(CHECK_LEVELS)" \
	  --after "$(POWER_LABEL)" $(POWER_LEVELS)/after $(POWER_BUILD)/signoff \
	  $(if $(POWER_BEFORE),--before "$(POWER_BEFORE_LABEL)" $(POWER_LEVELS)/before $(POWER_BEFORE)/signoff) \
	  > $(POWER_LEVELS)/summary.txt || { cat $(POWER_LEVELS)/summary.txt; exit 1; }
	@cat $(POWER_LEVELS)/summary.txt

# Hold of the top's SerDes input paths at FF, each split into its data delay
# and its capture register's clock offset against the mean clock arrival, in
# the build folder HOLD_BUILD (an earlier release's build to compare with),
# written under the name HOLD_LABEL.
HOLD_BUILD ?= build
HOLD_LABEL ?= current
SERDES_HOLD := $(CHECKS)/serdes_hold

.PHONY: serdes-hold test-serdes-hold
serdes-hold:
	@echo "== hold of the SerDes input paths of rx_pma in $(HOLD_BUILD)"
	@mkdir -p $(SERDES_HOLD)/$(HOLD_LABEL)
	HOLD_BUILD=$(HOLD_BUILD) OUT=$(SERDES_HOLD)/$(HOLD_LABEL) PLATFORM_DIR=$(CHECK_PLATFORM) \
	VT="$(VT)" THREADS=$(THREADS) SDC_FILE=constraints/rx_pma.sdc \
	$(PNR_CMD) scripts/serdes_hold.tcl > $(SERDES_HOLD)/$(HOLD_LABEL)/run.log 2>&1 \
	  || { grep "^serdes hold:" $(SERDES_HOLD)/$(HOLD_LABEL)/run.log; tail -3 $(SERDES_HOLD)/$(HOLD_LABEL)/run.log; exit 1; }
	@grep "^serdes hold:" $(SERDES_HOLD)/$(HOLD_LABEL)/run.log

# It must fail on a build folder that holds no routed top.
test-serdes-hold:
	@echo "== SerDes hold on a build without a routed top, which it must fail"
	@mkdir -p $(SERDES_HOLD)/bad
	@if HOLD_BUILD=tests/cases/serdes_hold_bad OUT=$(SERDES_HOLD)/bad PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" \
	  THREADS=$(THREADS) SDC_FILE=constraints/rx_pma.sdc $(PNR_CMD) scripts/serdes_hold.tcl > $(SERDES_HOLD)/bad/run.log 2>&1 \
	  || ! grep -q "FAIL missing input" $(SERDES_HOLD)/bad/run.log; then \
	  echo "serdes hold: missed its bad input"; cat $(SERDES_HOLD)/bad/run.log; exit 1; \
	fi
	@echo "serdes hold: failed the bad input, as it must: $$(grep FAIL $(SERDES_HOLD)/bad/run.log)"

# ---------------------------------------------------------------- corner order of the views

# Each timing view of a level comes from a session of its own corner; one
# written with several corners loaded takes the slow clock-to-output into the
# fast view and hides hold misses at the level above. Every delay arc must be
# shorter at each faster corner: the partitions' routed views, which the top
# reads, and the views of each build of the top, which go to hand-off.
.PHONY: check-view-corners check-view-corners-eco test-view-corners
check-view-corners: $(foreach level,$(CHECK_LEVELS),build/$(level)/views/$(level).lef)
	@echo "== corner order of the views of every level"
	@for level in $(CHECK_LEVELS); do python3 scripts/view_corners.py build/$$level/views $$level || exit 1; done

check-view-corners-eco: build/eco/views/rx_pma.lef
	@echo "== corner order of the views of the ECO's rx_pma"
	python3 scripts/view_corners.py build/eco/views rx_pma

# It must fail on views whose fast corner carries a slow clock-to-output and
# whose typical corner lacks an arc.
test-view-corners:
	@echo "== corner order on bad views, which it must fail"
	@mkdir -p $(CHECKS)
	@if python3 scripts/view_corners.py tests/cases/view_corners_bad part > $(CHECKS)/view_corners_bad.log 2>&1; then \
	  echo "view corners: passed bad views"; cat $(CHECKS)/view_corners_bad.log; exit 1; \
	fi
	@for fault in "edge_out\[0\] (rising_edge from clk): fast 322.0 ps against typical 240.0 ps" \
	  "edge_out\[2\] from clk is in only one of slow and typical"; do \
	  grep -q "$$fault" $(CHECKS)/view_corners_bad.log || { echo "view corners: missed $$fault"; cat $(CHECKS)/view_corners_bad.log; exit 1; }; \
	done
	@echo "view corners: failed the bad views on both faults, as it must"

# Power of the spare cells of every level and build, from the per-instance
# table of each whole sign-off run in build/signoff.
SPARE_POWER_RUNS := lane_pair reorder_crossbar rx_pma rx_pma_eco

.PHONY: spare-power test-spare-power
spare-power:
	@echo "== power of the spare cells of every level"
	python3 scripts/spare_power.py $(foreach run,$(SPARE_POWER_RUNS),$(run)=build/signoff/$(run))

# The summary must fail on a level without spare cells.
test-spare-power:
	@echo "== spare power on a level without spares, which it must fail"
	@if python3 scripts/spare_power.py bad=tests/cases/spare_power_bad > $(BUILD)/spare_power_bad.log 2>&1 \
	  || ! grep -q "FAIL no spare cell" $(BUILD)/spare_power_bad.log; then \
	  echo "spare power: missed its bad input"; cat $(BUILD)/spare_power_bad.log; exit 1; \
	fi
	@echo "spare power: failed the bad input, as it must: $$(grep FAIL $(BUILD)/spare_power_bad.log)"

# The trace must fail where its inputs are missing and where its groups do not
# add up to the sign-off's figures: at the top, and by level where a slice's
# classes fall short of its clock group, the crossbar's table is missing, and
# a layout holds an SRAM without its view.
POWER_BAD := tests/cases/power_trace_bad

.PHONY: test-power-trace
test-power-trace:
	@mkdir -p $(POWER_TRACE)/bad
	@echo "== the power trace on bad inputs, each of which it must fail"
	@failed=0; \
	if SIGNOFF=$(POWER_BAD) OUT=$(POWER_TRACE)/bad PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" THREADS=$(THREADS) \
	  CLOCK_PORTS="clk reg_clk" $(TIMER) scripts/power_trace.tcl > $(POWER_TRACE)/bad/missing.log 2>&1 \
	  || ! grep -q "FAIL missing input" $(POWER_TRACE)/bad/missing.log; then \
	  echo "power_trace_missing: missed its bad input"; failed=$$((failed + 1)); \
	else \
	  echo "power_trace_missing: failed the bad input, as it must: $$(grep -m1 FAIL $(POWER_TRACE)/bad/missing.log)"; \
	fi; \
	if python3 scripts/power_trace.py $(POWER_BAD)/power_trace.tsv $(POWER_BAD)/report.json > $(POWER_TRACE)/bad/groups.log 2>&1 \
	  || ! grep -q "FAIL .* group" $(POWER_TRACE)/bad/groups.log; then \
	  echo "power_trace_groups: missed its bad input"; failed=$$((failed + 1)); \
	else \
	  echo "power_trace_groups: failed the bad input, as it must: $$(grep -m1 FAIL $(POWER_TRACE)/bad/groups.log)"; \
	fi; \
	if python3 scripts/power_levels.py --levels "$(CHECK_LEVELS)" --after bad $(POWER_BAD)/levels $(POWER_BAD)/levels \
	  > $(POWER_TRACE)/bad/levels.log 2>&1 \
	  || ! grep -q "FAIL after lane_pair: clock group: the classes add up to" $(POWER_TRACE)/bad/levels.log \
	  || ! grep -q "FAIL after reorder_crossbar: no table" $(POWER_TRACE)/bad/levels.log \
	  || ! grep -q "after rx_pma clock group .* agree" $(POWER_TRACE)/bad/levels.log; then \
	  echo "power_trace_levels: missed its bad input"; cat $(POWER_TRACE)/bad/levels.log; failed=$$((failed + 1)); \
	else \
	  echo "power_trace_levels: failed the bad input, as it must:"; grep FAIL $(POWER_TRACE)/bad/levels.log; \
	fi; \
	rm -rf $(POWER_TRACE)/bad/sram_without_view; \
	if ! OUT=$(POWER_TRACE)/bad/sram_without_view PLATFORM_DIR=$(CHECK_PLATFORM) \
	  $(TIMER) $(POWER_BAD)/sram_layout.tcl > $(POWER_TRACE)/bad/sram_layout.log 2>&1; then \
	  echo "power_trace_views: could not write its bad input"; tail -5 $(POWER_TRACE)/bad/sram_layout.log; failed=$$((failed + 1)); \
	elif SIGNOFF=$(POWER_TRACE)/bad/sram_without_view OUT=$(POWER_TRACE)/bad/views PLATFORM_DIR=$(CHECK_PLATFORM) VT="$(VT)" \
	  THREADS=1 CLOCK_PORTS=clk $(TIMER) scripts/power_trace.tcl > $(POWER_TRACE)/bad/views.log 2>&1 \
	  || ! grep -q "FAIL missing input: a view of fakeregfile_128x64" $(POWER_TRACE)/bad/views.log; then \
	  echo "power_trace_views: missed its bad input"; failed=$$((failed + 1)); \
	else \
	  echo "power_trace_views: failed the bad input, as it must: $$(grep -m1 FAIL $(POWER_TRACE)/bad/views.log)"; \
	fi; \
	echo "$$((4 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------- failing cases

# Each check must fail on its bad input in tests/cases.
BAD := $(CHECKS)/bad

.PHONY: test-own-checks
test-own-checks: build/lane_pair/placed.def $(foreach level,$(CHECK_LEVELS),$(FLAT_LEVELS)/$(level).spef)
	@mkdir -p $(BAD)
	@echo "== the project's own checks on bad inputs, each of which they must fail"
	python3 tests/cases/scan_bad/cut_chain.py build/lane_pair/place/lane_pair.v $(BAD)/scan_cut.v
	@mkdir -p $(BAD)/grounded
	python3 tests/cases/crosstalk_bad/ground_couplings.py $(FLAT_LEVELS)/rx_pma.spef $(BAD)/grounded/rx_pma.spef
	@failed=0; \
	expect_fail() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if "$$@" > $(BAD)/$$name.log 2>&1 || ! grep -q -E "$$pattern" $(BAD)/$$name.log; then \
	    echo "$$name: missed its bad input"; failed=$$((failed + 1)); \
	  else \
	    echo "$$name: failed the bad input, as it must: $$(grep -m1 -E "$$pattern" $(BAD)/$$name.log)"; \
	  fi; \
	}; \
	expect_fail scan_shift "FAIL lane_pair" env SIM_RUN=$(SIM_RUN) python3 scripts/scan_shift.py lane_pair $(BAD)/scan_cut.v --out $(BAD)/scan_shift; \
	expect_fail four_state "FAIL [0-9]+ unknown" env SIM_RUN=$(SIM_RUN) scripts/four_state.sh $(BAD)/four_state \
	  --patch tests/cases/four_state_bad/flags_without_reset.patch; \
	expect_fail flat_timing_missing "FAIL missing input" env $(call flat_env,$(BAD)/flat_missing,$(subst lane_pair.spef,no_such.spef,$(call flat_list,$(FLAT_LEVELS),spef))) \
	  SDC_FILE=constraints/rx_pma.sdc $(PNR_CMD) scripts/flat_timing.tcl; \
	expect_fail flat_timing_late "FAIL the read loop fails" env $(call flat_env,$(BAD)/flat_late,$(call flat_list,$(FLAT_LEVELS),spef)) \
	  SDC_FILE=tests/cases/flat_timing_bad/late_ready.sdc $(PNR_CMD) scripts/flat_timing.tcl; \
	expect_fail flat_timing_ideal "FAIL (setup|hold) fails" env $(call flat_env,$(BAD)/flat_ideal,$(call flat_list,$(FLAT_LEVELS),spef)) \
	  SDC_FILE=tests/cases/flat_timing_bad/ideal_ports.sdc $(PNR_CMD) scripts/flat_timing.tcl; \
	expect_fail crosstalk_grounded "FAIL no coupling capacitance" env MODE=func \
	  $(call xtalk_env,$(BAD)/crosstalk_grounded,$(call flat_list,$(FLAT_LEVELS),v),$(subst $(FLAT_LEVELS)/rx_pma.spef,$(BAD)/grounded/rx_pma.spef,$(call flat_list,$(FLAT_LEVELS),spef))) \
	  SDC_FILE=constraints/rx_pma.sdc $(PNR_CMD) scripts/crosstalk.tcl; \
	expect_fail crosstalk_late "FAIL the read loop fails" env MODE=func \
	  $(call xtalk_env,$(BAD)/crosstalk_late,$(call flat_list,$(FLAT_LEVELS),v),$(call flat_list,$(FLAT_LEVELS),spef)) \
	  SDC_FILE=tests/cases/flat_timing_bad/late_ready.sdc $(PNR_CMD) scripts/crosstalk.tcl; \
	expect_fail cell_mix "FAIL over 28%" python3 scripts/cell_mix.py --build tests/cases/slvt_bad --platform $(CHECK_PLATFORM) \
	  --lef tests/cases/slvt_bad/partitions.lef; \
	expect_fail pin_order "FAIL .*order" python3 scripts/pin_order.py bad --def tests/cases/pin_order_bad/layout.def \
	  --pins tests/cases/pin_order_bad/pins.csv; \
	expect_fail ir_sum "FAIL over 3.0%" python3 scripts/ir_sum.py --reports tests/cases/ir_bad; \
	echo "$$((10 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The top's placed cells by class, from its stage databases
.PHONY: cell-classes-rx_pma
cell-classes-rx_pma: build/rx_pma/final.done
	@mkdir -p $(CHECKS)
	python3 scripts/cell_classes.py rx_pma $(call results,rx_pma) --platform $(PLATFORM_DIR) --pnr $(PNR_EXE) \
	  $(addprefix --extra-lef ,$(EXTRA_LEFS_rx_pma)) --keep $(CHECKS)/cell_classes | tee $(CHECKS)/cell_classes.txt
