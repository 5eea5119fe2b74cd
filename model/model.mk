# ============================================================================
# model.mk   Murphi model checks of the slice protocol
# ============================================================================

MODEL_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := $(abspath $(MODEL_DIR)/../build/model)
MODEL_NAMES   := slot_protocol lookup_pipeline
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 1500

.PHONY: model model-deps

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)
	@cat $^

model-deps:
	apt-get update
	apt-get install -y rumur

# Generate, compile and run one verifier
# A model over the time limit counts as failed, because it must be cut down.
# The limit leaves room for the lookup model on two threads.
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur not found, run make model-deps"; exit 1; }
	@rm -f $@
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A2 "error trace for\|violated\|Status:" $(MODEL_BUILD)/$*.log | head -20; \
	  echo "model $*: FAILED (exit $$status, $$seconds s, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -1); \
	echo "model $*: passed, $$states states, $$seconds s" > $@
