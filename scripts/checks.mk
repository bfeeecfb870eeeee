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
  check-four-state check-four-state-netlist check-flat-timing check-cell-mix \
  check-pin-order-lane_pair check-pin-order-reorder_crossbar check-pin-order-rx_pma check-ir-sum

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

# ---------------------------------------------------------------- failing cases

# Each check must fail on its bad input in tests/cases.
BAD := $(CHECKS)/bad

.PHONY: test-own-checks
test-own-checks: build/lane_pair/placed.def $(foreach level,$(CHECK_LEVELS),$(FLAT_LEVELS)/$(level).spef)
	@mkdir -p $(BAD)
	@echo "== the project's own checks on bad inputs, each of which they must fail"
	python3 tests/cases/scan_bad/cut_chain.py build/lane_pair/place/lane_pair.v $(BAD)/scan_cut.v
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
	expect_fail cell_mix "FAIL over 28%" python3 scripts/cell_mix.py --build tests/cases/slvt_bad --platform $(CHECK_PLATFORM) \
	  --lef tests/cases/slvt_bad/partitions.lef; \
	expect_fail pin_order "FAIL .*order" python3 scripts/pin_order.py bad --def tests/cases/pin_order_bad/layout.def \
	  --pins tests/cases/pin_order_bad/pins.csv; \
	expect_fail ir_sum "FAIL over 3.0%" python3 scripts/ir_sum.py --reports tests/cases/ir_bad; \
	echo "$$((8 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
