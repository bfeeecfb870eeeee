# Continuous integration

CI_OUT = $(BUILD)/ci
CI_CHECKS := lock,design,bench,coverage,mutants
CI_CORES := 8

# function checks of every level and of the ECO revision, on its patched RTL
.PHONY: ci-function
ci-function: eco-rtl
	@mkdir -p $(CI_OUT)
	for config in $(LEVELS) rx_pma_eco; do \
	  echo "== sign-off checks $(CI_CHECKS) of $$config"; \
	  signoff run signoff/$$config.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/$$config || exit 1; \
	done

# constraints and taps of every level before routing
.PHONY: ci-early
ci-early: place-lane_pair synth-reorder_crossbar synth-rx_pma
	@mkdir -p $(CI_OUT)
	@echo "== early sign-off of lane_pair on its placed layout"
	signoff run signoff/lane_pair.toml --early $(BUILD)/lane_pair/placed.def -j $(CI_CORES) --out $(CI_OUT)/early_lane_pair
	@for level in reorder_crossbar rx_pma; do \
	  echo "== early sign-off of $$level on its synthesized netlist"; \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/synth.v -j $(CI_CORES) --out $(CI_OUT)/early_$$level || exit 1; \
	done

.PHONY: ci
ci: ci-function ci-place ci-early test-bench-grades test-bench-register-port test-equiv-restructure test-loop-room test-handoff-check test-frozen-except test-power-trace test-spare-power test-serdes-hold test-view-corners test-check-budgets
	@echo "== ci passes"
