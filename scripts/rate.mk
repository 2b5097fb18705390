# ============================================================================
# rate.mk
# Record rate sweep over content lengths
# ============================================================================

# One bench build, then one run per content length on the cases of
# model/rate_cases.py. A length fails when its run fails, prints no figure
# or takes more than RATE_LIMIT cycles per 16 bytes.

RATE_DIR     ?= build/rate
RATE_LENGTHS ?= $(shell seq 7 40) 48 64 100 300
RATE_LIMIT   := 5.0

.PHONY: record-rate

record-rate: sim-build
	rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)
	$(PYTHON) model/rate_cases.py --out $(RATE_DIR)/cases $(RATE_LENGTHS) > $(RATE_DIR)/cases.log
	@status=0; \
	for length in $(RATE_LENGTHS); do \
	  log=$(RATE_DIR)/rate_$$length.log; \
	  $(SIM_DIR)/obj/sim +test=rate_$$length +cases=$(RATE_DIR)/cases +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  figure=$$(sed -n 's/^FIGURE small_cycles_per_block //p' $$log | tail -n 1); \
	  verdict=$$(grep -vE '^- |^ *$$' $$log | tail -n 1); \
	  note=""; \
	  if [ "$$verdict" != "BENCH PASS" ]; then note="run failed"; \
	  elif [ -z "$$figure" ]; then note="no figure"; \
	  elif awk -v value=$$figure -v limit=$(RATE_LIMIT) 'BEGIN { exit !(value > limit) }'; then note="above $(RATE_LIMIT)"; \
	  fi; \
	  printf 'content %3d  FIGURE small_cycles_per_block %-6s %s\n' $$length "$${figure:--}" "$${note:-ok}"; \
	  test -z "$$note" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS record-rate"; else echo "FAIL record-rate"; fi; \
	exit $$status
