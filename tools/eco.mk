# ============================================================================
# eco.mk
# Repair and functional ECO rounds on routed layouts
# ============================================================================

# make eco-functional patches a routed layout to the function of the
# netlist that make synth writes from the current RTL.
#   ECO_BASE_RESULTS        results folder of the routed layout
#   ECO_BASE_NETLIST        synthesis netlist from which that layout was built
#   ECO_FUNCTIONAL_VARIANT  flow variant that receives the patched layout
#   ECO_START_DEF           copy of the layout's DEF, the start of [frozen]
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN below serve both rounds.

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
# A maximum transition in ps for every pin during the round (empty: the
# libraries' and the SDC's limits alone).
ECO_MAX_TRANSITION ?=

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
	ECO_MAX_TRANSITION='$(ECO_MAX_TRANSITION)' \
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

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# Python orders sets of names by a hash that changes from run to run
# unless it is fixed, and the patch must come out the same every time.
export PYTHONHASHSEED := 0

ECO_BASE_RESULTS       ?= build/release-1.0/flow/results/asap7/$(TOP)/base
ECO_BASE_NETLIST       ?= build/release-1.0/synth/$(TOP).v
ECO_FUNCTIONAL_VARIANT ?= eco_functional
ECO_START_DEF          ?= build/eco/start/6_final.def

# The round repairs new logic at placement to this many ps above the
# setup margin. Routed and extracted, release 1.2's queue paths read about
# 125 ps worse than estimated, where release 1.1's read 16 ps worse.
ECO_SETUP_GUARD ?= 60

ECO_FUNCTIONAL_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/$(ECO_FUNCTIONAL_VARIANT)
ECO_FUNCTIONAL_LOGS    := $(FLOW_DIR)/logs/asap7/$(TOP)/$(ECO_FUNCTIONAL_VARIANT)
ECO_FUNCTIONAL_REPORTS := $(FLOW_DIR)/reports/asap7/$(TOP)/$(ECO_FUNCTIONAL_VARIANT)
ECO_FUNCTIONAL_DIR     := build/eco/$(ECO_FUNCTIONAL_VARIANT)
ECO_COMPARE_DIR        := $(ECO_FUNCTIONAL_DIR)/compare

eco_functional_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_DIR)) \
	FLOW_VARIANT=$(ECO_FUNCTIONAL_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# The two synthesis netlists are compared register by register. A run
# whose RTL changed in a few registers restructures logic all over the
# block, and the proof tells the real changes from the reshuffled ones.
# The sweep over all points ends with exit 2 when some differ.
# Registers must pair one to one, so each register that the change removes
# gets a stand-in in the copy of the new netlist, of the same cell and
# clock, with its data pin on its own output, and each register or clock
# gate that it adds gets one in the copy of the base. A register's state
# stays free on both sides, and the stand-ins' own points differ and are
# dropped from the list. Clock gates are paired by their sinks first and
# the new netlist's gates renamed after their partners (new.v of the stage),
# because synthesis numbers its gates in order and an added gate can take
# an existing gate's name.
eco_compare_job = printf '%s\n' \
	"input_paths: [in/base.v, in/new.v]" \
	"verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LAYOUT_LIBS),'$(lib)'))]" \
	"registers: paired" \
	"clock: ['clk']" \
	"search: points" \
	"budget_wall_s: 1800" \
	"threads: $(THREADS)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(1)

.PHONY: eco-functional

eco-functional: $(NETLIST)
	@test "$(ECO_FUNCTIONAL_VARIANT)" != "$(VARIANT)" || { echo "FAIL  ECO_FUNCTIONAL_VARIANT must differ from VARIANT"; exit 1; }
	@for file in 6_1_fill.odb 6_1_fill.sdc 6_final.def 6_final.v 1_2_yosys.sdc; do \
	  test -s $(ECO_BASE_RESULTS)/$$file || { echo "FAIL  no $$file in $(ECO_BASE_RESULTS)"; exit 1; }; \
	done
	@test -s $(ECO_BASE_NETLIST) || { echo "FAIL  no base netlist $(ECO_BASE_NETLIST)"; exit 1; }
	rm -rf $(ECO_FUNCTIONAL_RESULTS) $(ECO_FUNCTIONAL_LOGS) $(ECO_FUNCTIONAL_REPORTS) $(ECO_FUNCTIONAL_DIR)
	mkdir -p $(ECO_FUNCTIONAL_RESULTS) $(ECO_FUNCTIONAL_LOGS) $(ECO_COMPARE_DIR)/in $(dir $(ECO_START_DEF))
	cp $(ECO_BASE_RESULTS)/6_final.def $(ECO_START_DEF)
	cp $(NETLIST) $(ECO_FUNCTIONAL_RESULTS)/1_2_yosys.v
	for file in 1_2_yosys.sdc mullan_rxe_common.sdc 5_route.sdc; do \
	  cp $(ECO_BASE_RESULTS)/$$file $(ECO_FUNCTIONAL_RESULTS)/$$file || exit 1; \
	done
	@date -u +'step  start %H:%M:%S'
	$(PYTHON) scripts/eco_standins.py --base $(ECO_BASE_NETLIST) --new $(NETLIST) --liberty $(LAYOUT_LIBS) \
	  --renamed $(ECO_FUNCTIONAL_DIR)/new.v --base-out $(ECO_COMPARE_DIR)/in/base.v --out $(ECO_COMPARE_DIR)/in/new.v \
	  --removed $(ECO_FUNCTIONAL_DIR)/removed_registers.txt --added $(ECO_FUNCTIONAL_DIR)/added.txt \
	  > $(ECO_FUNCTIONAL_DIR)/standins.log 2>&1 || { cat $(ECO_FUNCTIONAL_DIR)/standins.log; echo "FAIL  stand-ins"; exit 1; }
	@grep -v -E '^eco_standins: .* (added|removed), stand-in' $(ECO_FUNCTIONAL_DIR)/standins.log
	@grep -c -E '^eco_standins: .* (added|removed), stand-in' $(ECO_FUNCTIONAL_DIR)/standins.log | sed 's/^/stand-ins written: /'
	$(call eco_compare_job,$(ECO_COMPARE_DIR)/job.yaml)
	cd $(ECO_COMPARE_DIR) && { $(EQCHECK) --config job.yaml > compare.log 2>&1; status=$$?; \
	  test $$status -le 2 || { tail -n 20 compare.log; echo "FAIL  netlist comparison ended with $$status"; exit 1; }; }
	$(PYTHON) tools/eco_points.py $(ECO_COMPARE_DIR)/report.json $(ECO_FUNCTIONAL_DIR)/differing.txt \
	  $(ECO_FUNCTIONAL_DIR)/removed_registers.txt $(ECO_FUNCTIONAL_DIR)/added.txt
	@date -u +'step  netlist comparison ended %H:%M:%S'
	/usr/bin/time -f 'patch %e s, peak %M kB' -o $(ECO_FUNCTIONAL_DIR)/patch.time \
	  $(PYTHON) scripts/eco_patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_FUNCTIONAL_DIR)/new.v \
	  --routed $(ECO_BASE_RESULTS)/6_final.v --liberty $(LAYOUT_LIBS) \
	  --differing $(ECO_FUNCTIONAL_DIR)/differing.txt --sat '$(EQCHECK) sat' --work $(ECO_FUNCTIONAL_DIR) \
	  --patch $(ECO_FUNCTIONAL_DIR)/patch.txt --summary $(ECO_FUNCTIONAL_DIR)/patch.json \
	  > $(ECO_FUNCTIONAL_DIR)/patch.log 2>&1 || { tail -n 30 $(ECO_FUNCTIONAL_DIR)/patch.log; echo "FAIL  patch"; exit 1; }
	@grep -E '^eco_patch: [0-9]' $(ECO_FUNCTIONAL_DIR)/patch.log
	$(PYTHON) scripts/eco_frozen_except.py --summary $(ECO_FUNCTIONAL_DIR)/patch.json \
	  > $(ECO_FUNCTIONAL_DIR)/frozen_except.toml
	ECO_SOURCE=$(abspath $(ECO_BASE_RESULTS)) ECO_PATCH=$(abspath $(ECO_FUNCTIONAL_DIR))/patch.txt \
	ECO_REPORTS=$(abspath $(ECO_FUNCTIONAL_DIR)) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) \
	  /usr/bin/time -f 'layout patch %e s, peak %M kB' -o $(ECO_FUNCTIONAL_DIR)/eco.time \
	  $(eco_functional_flow) run RUN_SCRIPT=$(abspath flow/eco_functional.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  > $(ECO_FUNCTIONAL_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_FUNCTIONAL_DIR)/eco.log; echo "FAIL  layout patch (see $(ECO_FUNCTIONAL_DIR)/eco.log)"; exit 1; }
	@test -s $(ECO_FUNCTIONAL_RESULTS)/6_1_fill.odb || { echo "FAIL  the layout patch wrote no database"; exit 1; }
	mkdir -p $(ECO_FUNCTIONAL_REPORTS)
	$(PYTHON) scripts/eco_scan_chains.py --chains $(subst /results/,/reports/,$(ECO_BASE_RESULTS))/scan_chains.txt \
	  --summary $(ECO_FUNCTIONAL_DIR)/patch.json --inserted $(ECO_FUNCTIONAL_DIR)/scan_insertions.txt \
	  --out $(ECO_FUNCTIONAL_REPORTS)/scan_chains.txt > $(ECO_FUNCTIONAL_DIR)/scan_chains.log \
	  || { cat $(ECO_FUNCTIONAL_DIR)/scan_chains.log; echo "FAIL  scan chain report"; exit 1; }
	/usr/bin/time -f 'report and GDS %e s' -o $(ECO_FUNCTIONAL_DIR)/final.time \
	  $(eco_functional_flow) do-6_report do-gds > $(ECO_FUNCTIONAL_DIR)/final.log 2>&1 \
	  || { tail -n 30 $(ECO_FUNCTIONAL_DIR)/final.log; echo "FAIL  report or GDS of $(ECO_FUNCTIONAL_VARIANT)"; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds; do \
	  test -s $(ECO_FUNCTIONAL_RESULTS)/$$file || { echo "FAIL  $(ECO_FUNCTIONAL_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@grep -E '^eco: ' $(ECO_FUNCTIONAL_DIR)/eco.log
	@cat $(ECO_FUNCTIONAL_DIR)/patch.time $(ECO_FUNCTIONAL_DIR)/eco.time $(ECO_FUNCTIONAL_DIR)/final.time
	@echo "eco-functional PASS  $(ECO_FUNCTIONAL_RESULTS)"

# ----------------------------------------------------------------------------
# Rewiring ECO
# ----------------------------------------------------------------------------

# make eco-rewire patches release 1.1's routed layout with the hand-derived
# edits of scripts/eco_rewire.py in place of the copied cones of
# eco-functional: the script checks its anchors in the routed netlist,
# compares the patched netlist with the new synthesis by simulation and
# writes the patch, which the same layout round applies.
ECO_REWIRE_VECTORS ?= 2048
ECO_REWIRE_SEEDS   ?= 1 2 3

.PHONY: eco-rewire

eco-rewire: $(NETLIST)
	@test "$(ECO_FUNCTIONAL_VARIANT)" != "$(VARIANT)" || { echo "FAIL  ECO_FUNCTIONAL_VARIANT must differ from VARIANT"; exit 1; }
	@for file in 6_1_fill.odb 6_1_fill.sdc 6_final.def 6_final.v 1_2_yosys.sdc; do \
	  test -s $(ECO_BASE_RESULTS)/$$file || { echo "FAIL  no $$file in $(ECO_BASE_RESULTS)"; exit 1; }; \
	done
	rm -rf $(ECO_FUNCTIONAL_RESULTS) $(ECO_FUNCTIONAL_LOGS) $(ECO_FUNCTIONAL_REPORTS) $(ECO_FUNCTIONAL_DIR)
	mkdir -p $(ECO_FUNCTIONAL_RESULTS) $(ECO_FUNCTIONAL_LOGS) $(ECO_FUNCTIONAL_DIR) $(dir $(ECO_START_DEF))
	cp $(ECO_BASE_RESULTS)/6_final.def $(ECO_START_DEF)
	cp $(NETLIST) $(ECO_FUNCTIONAL_RESULTS)/1_2_yosys.v
	for file in 1_2_yosys.sdc mullan_rxe_common.sdc 5_route.sdc; do \
	  cp $(ECO_BASE_RESULTS)/$$file $(ECO_FUNCTIONAL_RESULTS)/$$file || exit 1; \
	done
	@date -u +'step  start %H:%M:%S'
	/usr/bin/time -f 'patch %e s, peak %M kB' -o $(ECO_FUNCTIONAL_DIR)/patch.time \
	  $(PYTHON) scripts/eco_rewire.py --routed $(ECO_BASE_RESULTS)/6_final.v --new $(NETLIST) \
	  --liberty $(LAYOUT_LIBS) --patch $(ECO_FUNCTIONAL_DIR)/patch.txt --summary $(ECO_FUNCTIONAL_DIR)/patch.json \
	  --vectors $(ECO_REWIRE_VECTORS) --seeds $(ECO_REWIRE_SEEDS) \
	  > $(ECO_FUNCTIONAL_DIR)/patch.log 2>&1 || { tail -n 30 $(ECO_FUNCTIONAL_DIR)/patch.log; echo "FAIL  patch"; exit 1; }
	@grep -E '^eco_rewire: ' $(ECO_FUNCTIONAL_DIR)/patch.log
	$(PYTHON) scripts/eco_frozen_except.py --summary $(ECO_FUNCTIONAL_DIR)/patch.json \
	  > $(ECO_FUNCTIONAL_DIR)/frozen_except.toml
	ECO_SOURCE=$(abspath $(ECO_BASE_RESULTS)) ECO_PATCH=$(abspath $(ECO_FUNCTIONAL_DIR))/patch.txt \
	ECO_REPORTS=$(abspath $(ECO_FUNCTIONAL_DIR)) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) \
	  /usr/bin/time -f 'layout patch %e s, peak %M kB' -o $(ECO_FUNCTIONAL_DIR)/eco.time \
	  $(eco_functional_flow) run RUN_SCRIPT=$(abspath flow/eco_functional.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  > $(ECO_FUNCTIONAL_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_FUNCTIONAL_DIR)/eco.log; echo "FAIL  layout patch (see $(ECO_FUNCTIONAL_DIR)/eco.log)"; exit 1; }
	@test -s $(ECO_FUNCTIONAL_RESULTS)/6_1_fill.odb || { echo "FAIL  the layout patch wrote no database"; exit 1; }
	mkdir -p $(ECO_FUNCTIONAL_REPORTS)
	$(PYTHON) scripts/eco_scan_chains.py --chains $(subst /results/,/reports/,$(ECO_BASE_RESULTS))/scan_chains.txt \
	  --summary $(ECO_FUNCTIONAL_DIR)/patch.json --inserted $(ECO_FUNCTIONAL_DIR)/scan_insertions.txt \
	  --out $(ECO_FUNCTIONAL_REPORTS)/scan_chains.txt > $(ECO_FUNCTIONAL_DIR)/scan_chains.log \
	  || { cat $(ECO_FUNCTIONAL_DIR)/scan_chains.log; echo "FAIL  scan chain report"; exit 1; }
	/usr/bin/time -f 'report and GDS %e s' -o $(ECO_FUNCTIONAL_DIR)/final.time \
	  $(eco_functional_flow) do-6_report do-gds > $(ECO_FUNCTIONAL_DIR)/final.log 2>&1 \
	  || { tail -n 30 $(ECO_FUNCTIONAL_DIR)/final.log; echo "FAIL  report or GDS of $(ECO_FUNCTIONAL_VARIANT)"; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds; do \
	  test -s $(ECO_FUNCTIONAL_RESULTS)/$$file || { echo "FAIL  $(ECO_FUNCTIONAL_RESULTS)/$$file is missing"; exit 1; }; \
	done
	@grep -E '^eco: ' $(ECO_FUNCTIONAL_DIR)/eco.log
	@cat $(ECO_FUNCTIONAL_DIR)/patch.time $(ECO_FUNCTIONAL_DIR)/eco.time $(ECO_FUNCTIONAL_DIR)/final.time
	@echo "eco-rewire PASS  $(ECO_FUNCTIONAL_RESULTS)"
