# ============================================================================
# tb.mk
# Reference model checks and testbench cases
# ============================================================================

PYTHON ?= python3

include tools/sim.mk

.PHONY: model-test cases cases-check resync-random

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf $(SIM_DIR)/cases && mkdir -p $(SIM_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(SIM_DIR)/cases > /dev/null
	for file in $(SIM_DIR)/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "stale case: $$(basename $$file)"; exit 1; }; \
	done
	@echo "cases up to date"

# A fresh short case of many connections resynchronising, from the model,
# run from the build folder.
SEED ?= 1

resync-random: sim-build
	rm -rf $(SIM_DIR)/resync_random_$(SEED) && mkdir -p $(SIM_DIR)/resync_random_$(SEED)
	$(PYTHON) model/gen_cases.py --seed $(SEED) --out $(SIM_DIR)/resync_random_$(SEED)
	@$(call sim_one,resync_random_$(SEED),+test=resync_random +cases=$(SIM_DIR)/resync_random_$(SEED) +seed=$(SEED))
	@grep -E '^INFO candidate' $(SIM_DIR)/resync_random_$(SEED).log
