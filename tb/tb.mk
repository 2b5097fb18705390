# ============================================================================
# tb.mk
# Reference model checks and testbench cases
# ============================================================================

PYTHON ?= python3

include tools/sim.mk

.PHONY: model-test cases cases-check

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf build/tb/cases && mkdir -p build/tb/cases
	$(PYTHON) model/gen_cases.py --out build/tb/cases > /dev/null
	for file in build/tb/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "stale case: $$(basename $$file)"; exit 1; }; \
	done
	@echo "cases up to date"
