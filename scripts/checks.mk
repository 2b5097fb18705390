# ============================================================================
# checks.mk
# Project checks on the final layout
# ============================================================================

TOP           ?= mullan_rxe
CHECKS_DIR    ?= build/checks
CHECK_VARIANT ?= $(or $(VARIANT),base)
CHECK_RESULTS ?= build/flow/results/asap7/mullan_rxe/$(CHECK_VARIANT)
FINAL_DEF     ?= $(CHECK_RESULTS)/6_final.def
FINAL_SPEF    ?= $(CHECK_RESULTS)/6_final.spef
FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
OPENROAD      ?= openroad
PYTHON        ?= python3

.PHONY: checks clock-tree clock-trunk slvt-share power-ratio rc-compare

checks: clock-tree clock-trunk slvt-share power-ratio

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# corner_libs CORNER: every flavour's Liberty at SS, TT or FF, and the
# SRAMs' single view
corner_libs = $(foreach vt,LVT RVT SLVT, \
	$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/fakeram_256x64.lib

CHECK_LEFS := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Insertion delay and skew limits in ps. scan_clk runs through both
# branches, so it takes the divided clock's insertion limit.
FUNC_CLOCKS  := clk 350 80 ctl_clk 420 80
SHIFT_CLOCKS := scan_clk 420 80

# Every clock pin is held to the SDC's clock-path max transition at every
# corner. The registers' and macros' clock pins are also held to sign-off's
# 60 ps at TT.
CLOCK_SINK_SLEW_TT := 60

CLOCK_TREE_DIR  := $(CHECKS_DIR)/clock_tree
CLOCK_TREE_JOBS ?= 3
CLOCK_TREE_RUNS := $(foreach corner,SS TT FF,func_$(corner) shift_$(corner))
CLOCK_TREE_LOGS := $(foreach run,$(CLOCK_TREE_RUNS),$(CLOCK_TREE_DIR)/$(run).log)

.PHONY: clock-tree-runs $(CLOCK_TREE_LOGS)

# One session for each mode and corner. A session that fails still leaves
# its log, and the summary below judges every run.
run_mode   = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))

$(CLOCK_TREE_LOGS): $(CLOCK_TREE_DIR)/%.log:
	@mkdir -p $(@D); MULLAN_MODE=$(call run_mode,$*) MULLAN_CORNER=$(call run_corner,$*) \
	MULLAN_CLOCKS='$(if $(filter func,$(call run_mode,$*)),$(FUNC_CLOCKS),$(SHIFT_CLOCKS))' \
	MULLAN_SINK_SLEW=$(or $(CLOCK_SINK_SLEW_$(call run_corner,$*)),none) \
	MULLAN_LIBS='$(call corner_libs,$(call run_corner,$*))' MULLAN_LEFS='$(CHECK_LEFS)' \
	MULLAN_DEF=$(FINAL_DEF) MULLAN_SPEF=$(FINAL_SPEF) \
	MULLAN_SDC=$(if $(filter func,$(call run_mode,$*)),$(FUNC_SDC),$(SHIFT_SDC)) \
	$(OPENROAD) -no_splash -exit -threads 1 scripts/clock_tree.tcl > $@ 2>&1 || true

clock-tree-runs: $(CLOCK_TREE_LOGS)

clock-tree:
	@mkdir -p $(CLOCK_TREE_DIR)
	@$(MAKE) --no-print-directory -j $(CLOCK_TREE_JOBS) clock-tree-runs
	@status=0; \
	for run in $(CLOCK_TREE_RUNS); do \
	  log=$(CLOCK_TREE_DIR)/$$run.log; \
	  grep -E '^(PASS|FAIL|pins|worst|over) ' $$log; \
	  tail -n 1 $$log | grep -q '^clock_tree PASS' || { echo "FAIL  clock tree run $$run (see $$log)"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "clock_tree PASS"; else echo "clock_tree FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The trunk wire from the clk pin's buffer to the centre buffer is routed
# on M6 and M7 with its non-default rule.
clock-trunk:
	$(PYTHON) scripts/check_trunk.py $(FINAL_DEF) --net clk_trunk --layers M6,M7 --rule clock_trunk_rule

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(FINAL_DEF)

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------

# The activity windows come from power-activity (tools/power.mk), which
# writes POWER_DIR/RUN.saif and the names that it made plain.
POWER_DIR  ?= build/checks/power
POWER_SPEF ?= $(FINAL_SPEF)

# power_run RUN: SS power of one window
power_run = MULLAN_LIBS='$(call corner_libs,SS)' MULLAN_LEFS='$(CHECK_LEFS)' \
	MULLAN_NETLIST=$(FINAL_NETLIST) MULLAN_TOP=$(TOP) MULLAN_SPEF=$(POWER_SPEF) \
	MULLAN_SDC=constraints/mullan_rxe_func.sdc MULLAN_NAMES=$(POWER_DIR)/names.txt \
	MULLAN_SAIF=$(POWER_DIR)/$(1).saif MULLAN_SCOPE=mullan_rxe_tb/dut MULLAN_REPORT=$(POWER_DIR)/$(1).power \
	$(OPENROAD) -no_splash -exit -threads 1 scripts/power_runs.tcl > $(POWER_DIR)/$(1).power.log 2>&1 \
	|| { tail -n 3 $(POWER_DIR)/$(1).power.log; exit 1; }

power-ratio: power-activity
	@( $(call power_run,idle) ) & ( $(call power_run,quarter) ) & ( $(call power_run,workload) ) & wait
	$(PYTHON) scripts/power_ratio.py --idle $(POWER_DIR)/idle.power --quarter $(POWER_DIR)/quarter.power \
	  --full $(POWER_DIR)/workload.power --pending signoff/pending

# ----------------------------------------------------------------------------
# Extraction against sign-off
# ----------------------------------------------------------------------------

# The flow's SPEF against sign-off's of the same layout, net by net and on
# the 200 worst setup ends at SS and hold ends at FF. Sign-off extracts
# one set of parasitics for every corner.
RC_DIR       ?= $(CHECKS_DIR)/rc
SIGNOFF_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef

# rc_session CORNER,SIDE,SPEF: slack of every end in one openroad session
rc_session = $(PYTHON) scripts/rc_compare.py time --spef $(3) --routes $(FINAL_DEF) \
	--sdc constraints/mullan_rxe_func.sdc --libs $(call corner_libs,$(1)) --lefs $(CHECK_LEFS) \
	--openroad $(OPENROAD) --table $(RC_DIR)/$(1)_$(2).tsv

rc-compare:
	@mkdir -p $(RC_DIR)
	@status=0; \
	$(PYTHON) scripts/rc_compare.py nets --flow $(FINAL_SPEF) --signoff $(SIGNOFF_SPEF) --routes $(FINAL_DEF) \
	  || status=1; \
	$(call rc_session,SS,flow,$(FINAL_SPEF)) & $(call rc_session,SS,signoff,$(SIGNOFF_SPEF)) & \
	$(call rc_session,FF,flow,$(FINAL_SPEF)) & $(call rc_session,FF,signoff,$(SIGNOFF_SPEF)) & wait; \
	$(PYTHON) scripts/rc_compare.py paths --side max --flow $(RC_DIR)/SS_flow.tsv --signoff $(RC_DIR)/SS_signoff.tsv \
	  || status=1; \
	$(PYTHON) scripts/rc_compare.py paths --side min --flow $(RC_DIR)/FF_flow.tsv --signoff $(RC_DIR)/FF_signoff.tsv \
	  || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# Power of every instance in each window (power_breakdown.tcl), sorted into
# the classes of the specification's power section; hold buffers by the
# class of path they serve at FF, and flavours by setup slack at SS
# (hold_buffers.tcl). Reads the windows of power-activity.
BREAKDOWN_DIR ?= $(CHECKS_DIR)/breakdown

breakdown_run = MULLAN_LIBS='$(call corner_libs,SS)' MULLAN_LEFS='$(CHECK_LEFS)' \
	MULLAN_NETLIST=$(FINAL_NETLIST) MULLAN_TOP=$(TOP) MULLAN_SPEF=$(POWER_SPEF) \
	MULLAN_SDC=constraints/mullan_rxe_func.sdc MULLAN_NAMES=$(POWER_DIR)/names.txt \
	MULLAN_SAIF=$(POWER_DIR)/$(1).saif MULLAN_SCOPE=mullan_rxe_tb/dut MULLAN_TABLE=$(BREAKDOWN_DIR)/$(1).tsv \
	$(OPENROAD) -no_splash -exit -threads 1 scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/$(1).log 2>&1 \
	|| { tail -n 3 $(BREAKDOWN_DIR)/$(1).log; exit 1; }

hold_run = MULLAN_MODE=$(1) MULLAN_LIBS='$(call corner_libs,$(2))' MULLAN_LEFS='$(CHECK_LEFS)' \
	MULLAN_NETLIST=$(FINAL_NETLIST) MULLAN_TOP=$(TOP) MULLAN_SPEF=$(FINAL_SPEF) \
	MULLAN_SDC=constraints/mullan_rxe_func.sdc MULLAN_TABLE=$(BREAKDOWN_DIR)/$(1).tsv \
	$(OPENROAD) -no_splash -exit -threads 1 scripts/hold_buffers.tcl > $(BREAKDOWN_DIR)/$(1).log 2>&1 \
	|| { tail -n 3 $(BREAKDOWN_DIR)/$(1).log; exit 1; }

.PHONY: power-breakdown hold-classes

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@test -s $(POWER_DIR)/workload.saif || { echo "FAIL  no $(POWER_DIR)/workload.saif (run power-activity first)"; exit 1; }
	@( $(call breakdown_run,idle) ) & ( $(call breakdown_run,quarter) ) & ( $(call breakdown_run,workload) ) & wait
	$(PYTHON) scripts/power_breakdown.py --netlist $(FINAL_NETLIST) --names $(POWER_DIR)/names.txt \
	  $(addprefix --lib ,$(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(call corner_libs,SS))) \
	  idle=$(BREAKDOWN_DIR)/idle.tsv=$(POWER_DIR)/idle.saif quarter=$(BREAKDOWN_DIR)/quarter.tsv=$(POWER_DIR)/quarter.saif \
	  full=$(BREAKDOWN_DIR)/workload.tsv=$(POWER_DIR)/workload.saif | tee $(BREAKDOWN_DIR)/breakdown.txt

hold-classes:
	@mkdir -p $(BREAKDOWN_DIR)
	@( $(call hold_run,hold,FF) ) & ( $(call hold_run,vt,SS) ) & wait
	$(PYTHON) scripts/hold_classes.py --hold $(BREAKDOWN_DIR)/hold.tsv --vt $(BREAKDOWN_DIR)/vt.tsv \
	  | tee $(BREAKDOWN_DIR)/hold_classes.txt

# Setup slack at each clock gate's enable, from sign-off's SS timing table
# of the same layout, by the width of the gate (specification section 12.1)
GATE_TABLE ?= build/signoff/$(TOP)/timing/func/SS/sta.tsv

.PHONY: gate-enables

gate-enables:
	$(PYTHON) scripts/gate_enables.py --netlist $(FINAL_NETLIST) --table $(GATE_TABLE)

# ----------------------------------------------------------------------------
# Load census
# ----------------------------------------------------------------------------

# Register loads by bank in each window, and what they cost: the RTL bench
# with the load monitor tells which loads carry a value that a later stage
# reads, the routed netlist's activity and power per instance tell their
# edges, changes and power. Reads the windows of power-activity and the
# tables of power-breakdown. CENSUS_EXPECT (idle=MW quarter=MW full=MW)
# compares the totals with a run's power figures.
CENSUS_DIR    ?= $(CHECKS_DIR)/census
CENSUS_BENCH  := tb/mullan_rxe_tb.sv tests/power/census_bank.sv tests/power/census_cycles.sv \
                 tests/power/census_idle_inputs.sv tests/power/load_monitor.sv
CENSUS_EXPECT ?=
CENSUS_LIBS   := $(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(call corner_libs,SS))

# census_window RUN: a plain run that must pass and gives the window, then
# a run with the monitor counting inside it
census_window = plain=$(CENSUS_DIR)/$(1)_plain.log; log=$(CENSUS_DIR)/$(1).log; \
	$(CENSUS_DIR)/rtl/obj/sim +test=$(1) +period_ns=$(SIM_PERIOD_NS) > $$plain 2>&1; \
	grep -q '^BENCH PASS' $$plain || { echo "FAIL  $(1): the bench does not pass (see $$plain)"; exit 1; }; \
	start=$$(awk '$$1 == "FIGURE" && $$2 == "$(1)_start_ns" { value = $$3 } END { print value }' $$plain); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$(1)_end_ns" { value = $$3 } END { print value }' $$plain); \
	test -n "$$start" -a -n "$$end" || { echo "FAIL  $(1): no $(1)_start_ns and $(1)_end_ns in $$plain"; exit 1; }; \
	$(CENSUS_DIR)/rtl/obj/sim +test=$(1) +census_start_ns=$$start +census_end_ns=$$end \
	  +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	grep -q '^BENCH PASS' $$log && grep -q '^CENSUS closed' $$log \
	  || { echo "FAIL  $(1): the monitored run did not pass or close (see $$log)"; exit 1; }; \
	echo "$(1): census window $$start to $$end ns";

.PHONY: load-census

load-census:
	@for run in idle quarter workload; do \
	  test -s $(BREAKDOWN_DIR)/$$run.tsv || { echo "FAIL  no $(BREAKDOWN_DIR)/$$run.tsv (run power-breakdown first)"; exit 1; }; \
	  test -s $(POWER_DIR)/$$run.saif || { echo "FAIL  no $(POWER_DIR)/$$run.saif (run power-activity first)"; exit 1; }; \
	done
	@mkdir -p $(CENSUS_DIR)
	@$(MAKE) --no-print-directory sim-build SIM_DIR=$(CENSUS_DIR)/rtl SIM_BENCH='$(CENSUS_BENCH)'
	@$(call census_window,idle) $(call census_window,quarter) $(call census_window,workload)
	$(PYTHON) scripts/load_census.py --netlist $(FINAL_NETLIST) --names $(POWER_DIR)/names.txt \
	  $(addprefix --lib ,$(CENSUS_LIBS)) $(addprefix --expect ,$(CENSUS_EXPECT)) --out $(CENSUS_DIR)/census.md \
	  idle=$(BREAKDOWN_DIR)/idle.tsv=$(POWER_DIR)/idle.saif=$(CENSUS_DIR)/idle.log \
	  quarter=$(BREAKDOWN_DIR)/quarter.tsv=$(POWER_DIR)/quarter.saif=$(CENSUS_DIR)/quarter.log \
	  full=$(BREAKDOWN_DIR)/workload.tsv=$(POWER_DIR)/workload.saif=$(CENSUS_DIR)/workload.log
