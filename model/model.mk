# ============================================================================
# model.mk
# Protocol models, checked with Rumur
# ============================================================================

# Run from the repository root, outside CI. A model that finds an error, or
# runs past MODEL_LIMIT seconds, fails the target.

MODEL_DIR   := model
MODEL_BUILD := build/model
MODEL_LIMIT := 300
RUMUR       ?= rumur
MODEL_CC    ?= gcc

MODEL_RUMUR_FLAGS := --deadlock-detection stuck --threads 4 --colour off
MODEL_CFLAGS      := -std=gnu11 -O2 -mcx16

.PHONY: model model-resync model-context

model: model-resync model-context
	@echo "PASS model"

model-resync model-context: model-%: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "FAIL model-$*: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "FAIL model-$*: over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		grep -E 'failed|error|deadlock' $(MODEL_BUILD)/$*.log | head -n 5; \
		echo "FAIL model-$*: see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "PASS model-$* in $$elapsed s"
