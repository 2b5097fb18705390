# ============================================================================
# handoff.mk
# Integration tables from one layout run
# ============================================================================

PYTHON          ?= python3
HANDOFF_RUN     ?=
HANDOFF_VARIANT ?= $(or $(VARIANT),base)
HANDOFF_DEF     ?= build/flow/results/asap7/mullan_rxe/$(HANDOFF_VARIANT)/6_final.def
HANDOFF_SIGNOFF ?= build/signoff/mullan_rxe
HANDOFF_CHECKS  ?= build/checks
HANDOFF_TABLES  ?= doc/integration_tables.rst
HANDOFF_ABSTRACT ?= build/views/$(HANDOFF_VARIANT)/mullan_rxe.lef
HANDOFF_DIR     := build/handoff

.PHONY: integration-tables

# The run's number cannot be read from its files, so it must be given
# (HANDOFF_RUN=016), and every table names it.
integration-tables:
	@test -n "$(HANDOFF_RUN)" || { echo "FAIL  HANDOFF_RUN is not set (the layout run, e.g. HANDOFF_RUN=016)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/integration_tables.py --run $(HANDOFF_RUN) --def $(HANDOFF_DEF) \
	  --signoff $(HANDOFF_SIGNOFF) --clock-tree $(HANDOFF_CHECKS)/clock_tree --power $(HANDOFF_CHECKS)/power \
	  --abstract $(HANDOFF_ABSTRACT) --out $(HANDOFF_DIR)/$(notdir $(HANDOFF_TABLES)) > $(HANDOFF_DIR)/integration_tables.log 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/integration_tables.log; test $$status -eq 0
	cp $(HANDOFF_DIR)/$(notdir $(HANDOFF_TABLES)) $(HANDOFF_TABLES)

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

# Both rails of the sign-off run side by side, VDD left, on one colour
# scale. The supply is the power corner's (SS, 0.63 V).
HANDOFF_SUPPLY ?= 0.63

.PHONY: ir-map

ir-map:
	$(PYTHON) scripts/ir_map.py $(HANDOFF_SIGNOFF)/ir/VDD.voltage.csv $(HANDOFF_SIGNOFF)/ir/VSS.voltage.csv \
	  --supply $(HANDOFF_SUPPLY) --out doc/ir_map.png
