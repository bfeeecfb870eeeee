# Protocol models

MODEL_DIR := build/formal
MODEL_TIMEOUT := 300
MODEL_THREADS := 3
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Check NAME: generate the checker from build/formal/NAME.m, compile it and
# run it within the time limit.
define model_check
	@echo "model: $(1): generating the checker"
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@echo "model: $(1): compiling"
	@cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@echo "model: $(1): checking, at most $(MODEL_TIMEOUT) s"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -h "states, " $(MODEL_DIR)/$(1).log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	  grep -h -A 2 "error trace for\|violated" $(MODEL_DIR)/$(1).log | head -n 4; \
	  echo "model: $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1): pass"
endef

# Write build/formal/NAME.m as SOURCE with one constant changed, and fail if
# the constant is not found.
define model_variant
	@sed -e 's/^  $(3): .*;$$/  $(3): $(4);/' $(2) > $(MODEL_DIR)/$(1).m
	@grep -q '^  $(3): $(4);$$' $(MODEL_DIR)/$(1).m
endef

# Write build/formal/NAME.m as the read loop of the ECO revision from SOURCE:
# groups that follow the mode, at a depth of 4 rows to stay within the time
# limit.
define model_split_loop
	$(call model_variant,$(1)_by_mode,$(2),SPLIT_BY_MODE,true)
	$(call model_variant,$(1),$(MODEL_DIR)/$(1)_by_mode.m,DEPTH,4)
endef

# Check NAME, made from a bad input, which must fail with MESSAGE.
define model_check_fails
	@echo "model: $(1): checking a bad input, which must fail"
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q "$(2)" $(MODEL_DIR)/$(1).log; then \
	  echo "model: $(1): FAIL, the bad input was not caught, see $(MODEL_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1): fails as it must: $(2)"
endef

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null || { \
	  echo "model: installing rumur"; \
	  apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; \
	}
	@command -v rumur > /dev/null || { echo "model: rumur is missing"; exit 1; }
	@rumur --version

model: model-tool
	@mkdir -p $(MODEL_DIR)
	@cp formal/deskew_messages.m $(MODEL_DIR)/deskew_messages.m
	$(call model_check,deskew_messages)
	$(call model_variant,deskew_messages_split,formal/deskew_messages.m,SPLIT_BY_MODE,true)
	$(call model_check,deskew_messages_split)
	$(call model_variant,deskew_messages_one_lane,formal/deskew_messages.m,LANES,1)
	$(call model_variant,deskew_messages_crossing,$(MODEL_DIR)/deskew_messages_one_lane.m,CROSSING,true)
	$(call model_check,deskew_messages_crossing)
	@cp formal/read_loop.m $(MODEL_DIR)/read_loop.m
	$(call model_check,read_loop)
	$(call model_split_loop,read_loop_split,formal/read_loop.m)
	$(call model_check,read_loop_split)
	@echo "model: every model passes"
	@patch -s -o - formal/read_loop.m tests/cases/model_bad/common_read_enable.patch > $(MODEL_DIR)/common_read_enable.m
	$(call model_split_loop,read_loop_common_enable,$(MODEL_DIR)/common_read_enable.m)
	$(call model_check_fails,read_loop_common_enable,a FIFO of another group stops a group)
	@patch -s -o - formal/read_loop.m tests/cases/model_bad/mode_without_delay.patch > $(MODEL_DIR)/mode_without_delay.m
	$(call model_split_loop,read_loop_mode_without_delay,$(MODEL_DIR)/mode_without_delay.m)
	$(call model_check_fails,read_loop_mode_without_delay,sequencers of one group in step)
	@echo "model: every bad input fails"
