# ============================================================================
# eco.mk
# Repair round on a routed variant, then report and GDS
# ============================================================================

ECO_VARIANT ?= $(VARIANT)_eco
ECO_SOURCE  := $(FLOW_DIR)/results/asap7/$(TOP)/$(VARIANT)
ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_DIR)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_DIR     ?= build/eco/$(ECO_VARIANT)
ECO_INPUTS  := 1_2_yosys.v 1_2_yosys.sdc mullan_rxe_common.sdc 5_route.sdc

# Margins in ps. ECO_SPEF takes corner=file pairs, such as sign-off's
# parasitics (slow=DIR/SS.spef fast=DIR/FF.spef), to drive the repair.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 0
ECO_SPEF         ?=

# Opens are counted by the router's own command.
export ECO_WIRING_HOOK := $(abspath tools/eco_wiring.tcl)

eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_DIR)) \
	FLOW_VARIANT=$(ECO_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

.PHONY: eco

# The round runs in the flow's environment through its run target, so the
# platform's corners, fillers and extraction rules reach the script.
eco:
	@test "$(ECO_VARIANT)" != "$(VARIANT)" || { echo "FAIL  ECO_VARIANT must differ from VARIANT"; exit 1; }
	@test -s $(ECO_SOURCE)/6_1_fill.odb -a -s $(ECO_SOURCE)/6_1_fill.sdc \
	  || { echo "FAIL  no routed layout in $(ECO_SOURCE)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_DIR)
	for file in $(ECO_INPUTS); do cp $(ECO_SOURCE)/$$file $(ECO_RESULTS)/$$file || exit 1; done
	ECO_SOURCE=$(abspath $(ECO_SOURCE)) ECO_REPORTS=$(abspath $(ECO_DIR)) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF='$(ECO_SPEF)' \
	  /usr/bin/time -f 'eco round %e s, peak %M kB' -o $(ECO_DIR)/eco.time \
	  $(eco_flow) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_DIR)/eco.log; echo "FAIL  eco round (see $(ECO_DIR)/eco.log)"; exit 1; }
	@test -s $(ECO_RESULTS)/6_1_fill.odb || { echo "FAIL  eco round wrote no database"; exit 1; }
	/usr/bin/time -f 'report and GDS %e s' -o $(ECO_DIR)/final.time \
	  $(eco_flow) do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/final.log; echo "FAIL  report or GDS of $(ECO_VARIANT)"; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "FAIL  $(ECO_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@grep -E '^eco: ' $(ECO_DIR)/eco.log
	@cat $(ECO_DIR)/eco.time $(ECO_DIR)/final.time
	@echo "eco PASS  $(ECO_RESULTS)"
