# Protocol models

MODEL_DIR := build/formal
MODEL_TIMEOUT := 300
MODEL_THREADS := 4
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
	@echo "model: every model passes"
