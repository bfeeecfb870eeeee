# Equivalence of the RTL restructured for the faster grade with release 1.2
#
# Each module that was restructured cycle-exact for the 0.888 ns period is
# proven equal to its release 1.2 form in tests/cases/restructure: same
# registers, same next states, same outputs (formal/restructure.ys). The bad
# case plants a fault in a copy of the restructured module, which the proof
# must fail.

RESTRUCTURE_DIR := build/formal/restructure
RESTRUCTURED := lane_lock

# Copy REFERENCE and RESTRUCTURED under the proof's module names, prove them
# equal, and keep the log in LOG.
restructure_proof = mkdir -p $(RESTRUCTURE_DIR) && \
	sed -E "s/^module $(3)\b/module reference_top/" $(1) > $(RESTRUCTURE_DIR)/reference.sv && \
	sed -E "s/^module $(3)\b/module restructured_top/" $(2) > $(RESTRUCTURE_DIR)/restructured.sv && \
	grep -q '^module reference_top' $(RESTRUCTURE_DIR)/reference.sv && \
	grep -q '^module restructured_top' $(RESTRUCTURE_DIR)/restructured.sv && \
	timeout 600 yosys -q -l $(4) formal/restructure.ys > /dev/null 2>&1

.PHONY: equiv-restructure test-equiv-restructure
equiv-restructure:
	@for module in $(RESTRUCTURED); do \
	  if $(call restructure_proof,tests/cases/restructure/$${module}_1_2.sv,rtl/$${module}.sv,$${module},$(RESTRUCTURE_DIR)/$${module}.log) \
	    && grep -q "Equivalence successfully proven" $(RESTRUCTURE_DIR)/$${module}.log; then \
	    echo "restructure: $${module} equals its release 1.2 form: $$(grep -m1 'Of those cells' $(RESTRUCTURE_DIR)/$${module}.log | sed 's/^ *//')"; \
	  else \
	    echo "restructure: FAIL $${module} is not proven equal to its release 1.2 form, see $(RESTRUCTURE_DIR)/$${module}.log"; exit 1; \
	  fi; \
	done

# The bad case: a found marker counted as wrapped at every position.
test-equiv-restructure: equiv-restructure
	@mkdir -p $(RESTRUCTURE_DIR)/bad
	@cp rtl/lane_lock.sv $(RESTRUCTURE_DIR)/bad/lane_lock.sv
	@patch -s $(RESTRUCTURE_DIR)/bad/lane_lock.sv < tests/cases/restructure/every_wrap.patch
	@if $(call restructure_proof,tests/cases/restructure/lane_lock_1_2.sv,$(RESTRUCTURE_DIR)/bad/lane_lock.sv,lane_lock,$(RESTRUCTURE_DIR)/bad.log) \
	  || ! grep -q "unproven" $(RESTRUCTURE_DIR)/bad.log; then \
	  if grep -q "Equivalence successfully proven" $(RESTRUCTURE_DIR)/bad.log; then \
	    echo "restructure: the proof passed the planted fault"; exit 1; \
	  fi; \
	fi; \
	if grep -q "Equivalence successfully proven" $(RESTRUCTURE_DIR)/bad.log || ! grep -q -E "[1-9][0-9]* unproven|are unproven" $(RESTRUCTURE_DIR)/bad.log; then \
	  echo "restructure: the proof did not fail on the planted fault"; exit 1; \
	fi
	@echo "restructure: failed the planted fault, as it must: $$(grep -m1 'Found a total of' $(RESTRUCTURE_DIR)/bad.log | sed 's/^ *//')"
