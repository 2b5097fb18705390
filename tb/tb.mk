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

# The committed cases must be what the generators write today.
cases-check:
	rm -rf $(SIM_DIR)/cases && mkdir -p $(SIM_DIR)/cases/regress
	$(PYTHON) model/gen_cases.py --out $(SIM_DIR)/cases > /dev/null
	$(PYTHON) model/gen_regress.py --out $(SIM_DIR)/cases/regress > /dev/null
	for file in $(SIM_DIR)/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "stale case: $$(basename $$file)"; exit 1; }; \
	done
	for file in $(SIM_DIR)/cases/regress/*.hex; do \
	  cmp -s $$file tests/regress/$$(basename $$file) || { echo "stale case: regress/$$(basename $$file)"; exit 1; }; \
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

# ----------------------------------------------------------------------------
# Regression cases, reset bench and the build at two round units
# ----------------------------------------------------------------------------

REGRESS_DIR  := tests/regress
REGRESS_RUNS := paired_tags empty_record split_header
RESET_RUNS   := write read ingress

.PHONY: regress-cases regress sim-two-units

regress-cases:
	$(PYTHON) model/gen_regress.py

# The regression cases on the release build, then the reset bench.
regress: sim-build reset-build
	@status=0; \
	for run in $(REGRESS_RUNS); do \
	  $(call sim_one,$$run,+test=$$run +cases=$(REGRESS_DIR)) || status=1; \
	done; \
	for run in $(RESET_RUNS); do \
	  $(call sim_with,$(RESET_DIR),$$run,+test=$$run) || status=1; \
	done; \
	exit $$status

# The twelve runs of the sign-off bench list and the regression cases at
# ROUND_UNITS = 2. The case two_units reads CONFIG, so it fails in a build
# that the override does not reach.
#
# Two round units miss the throughput limit, which the bench judges for three
# (Mullan-RXE specification, section 4.4). The runs listed here are listed
# misses: each still runs and prints its failure, and the target fails only if
# such a run passes or has an error other than the rate.
TWO_UNITS_RATE_MISSES := workload small
TWO_UNITS_RATE_ERROR  := cycles per block, above the limit of

sim-two-units: sim-two-build
	@status=0; \
	for run in $(SIM_RUNS); do \
	  if $(call sim_with,$(SIM_TWO_DIR),$$run,+test=$$run $$(test $$run = random && echo +seed=1)); then \
	    case " $(TWO_UNITS_RATE_MISSES) " in *" $$run "*) echo "              listed rate miss now passes"; status=1;; esac; \
	  else \
	    case " $(TWO_UNITS_RATE_MISSES) " in \
	      *" $$run "*) \
	        rate=$$(grep -c '^ERROR.*$(TWO_UNITS_RATE_ERROR)' $(SIM_TWO_DIR)/$$run.log); \
	        other=$$(grep '^ERROR' $(SIM_TWO_DIR)/$$run.log | grep -vc '$(TWO_UNITS_RATE_ERROR)'); \
	        if [ "$$rate" -ge 1 ] && [ "$$other" -eq 0 ]; then echo "              listed miss: rate only"; else status=1; fi;; \
	      *) status=1;; \
	    esac; \
	  fi; \
	done; \
	for run in $(REGRESS_RUNS) two_units; do \
	  $(call sim_with,$(SIM_TWO_DIR),$$run,+test=$$run +cases=$(REGRESS_DIR)) || status=1; \
	done; \
	exit $$status
