# ============================================================================
# power.mk
# Activity of the routed netlist in the power windows
# ============================================================================

POPPY          ?= poppy
PYTHON         ?= python3
POWER_VARIANT  ?= $(or $(VARIANT),base)
POWER_NETLIST  ?= build/flow/results/asap7/mullan_rxe/$(POWER_VARIANT)/6_final.v
POWER_DIR      ?= build/checks/power
POWER_SEED     ?= 1
POWER_PERIOD   := 0.9697
POWER_RUNS     := idle quarter workload

POWER_CELLS    := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POWER_MODELS   := $(sort $(wildcard rtl/models/*.sv))
POWER_BENCH    := tb/mullan_rxe_tb.sv tests/power/power_dump.sv

# The netlist starts from random register values, with a fixed seed so
# that the three runs of a window are the same simulation.
POWER_PLUSARGS := +verilator+rand+reset+2 +verilator+seed+$(POWER_SEED)

.PHONY: power-activity power-build

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

power-build:
	@mkdir -p $(POWER_DIR)
	@test -n "$(POWER_CELLS)" || { echo "FAIL  no cell models under $(FLOW_HOME)"; exit 1; }
	$(PYTHON) scripts/power_files.py rename --netlist $(POWER_NETLIST) --out $(POWER_DIR)
	$(POPPY) verilate --binary --timing -j 4 -Wno-fatal --top-module mullan_rxe_tb \
	  --x-initial unique --x-assign unique --trace-saif --trace-underscore \
	  -Mdir $(POWER_DIR)/obj -o sim $(POWER_CELLS) $(POWER_MODELS) $(POWER_DIR)/netlist_sim.v $(POWER_BENCH) \
	  > $(POWER_DIR)/build.log 2>&1 || { grep -E '%Error' $(POWER_DIR)/build.log | head -n 20; exit 1; }

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# power_window RUN: a full run that must pass and gives the window, then
# two dumps from time 0 that stop at its start and at its end
power_window = log=$(POWER_DIR)/$(1).log; rm -f $(POWER_DIR)/$(1).saif; \
	$(POWER_DIR)/obj/sim +test=$(1) $(POWER_PLUSARGS) +period_ns=$(POWER_PERIOD) > $$log 2>&1; \
	grep -q '^BENCH PASS' $$log || { echo "FAIL  $(1): the bench does not pass on the netlist (see $$log)"; exit 1; }; \
	start=$$(awk '$$1 == "FIGURE" && $$2 == "$(1)_start_ns" { value = $$3 } END { print value }' $$log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$(1)_end_ns" { value = $$3 } END { print value }' $$log); \
	test -n "$$start" -a -n "$$end" || { echo "FAIL  $(1): no $(1)_start_ns and $(1)_end_ns in $$log"; exit 1; }; \
	for pair in start:$$start end:$$end; do \
	  stop=$${pair%%:*}; time=$$(echo $$pair | cut -d: -f2); \
	  $(POWER_DIR)/obj/sim +test=$(1) $(POWER_PLUSARGS) +power_saif=$(POWER_DIR)/$(1)_$$stop.saif \
	    +power_stop_ns=$$time +period_ns=$(POWER_PERIOD) > $(POWER_DIR)/$(1)_$$stop.log 2>&1; \
	  grep -q '^POWER dump closed' $(POWER_DIR)/$(1)_$$stop.log \
	    || { echo "FAIL  $(1): the dump to $$time ns did not close (see $(POWER_DIR)/$(1)_$$stop.log)"; exit 1; }; \
	done; \
	$(PYTHON) scripts/power_files.py window --scope mullan_rxe_tb/dut --before $(POWER_DIR)/$(1)_start.saif \
	  --after $(POWER_DIR)/$(1)_end.saif --out $(POWER_DIR)/$(1).saif || exit 1; \
	rm -f $(POWER_DIR)/$(1)_start.saif $(POWER_DIR)/$(1)_end.saif; \
	echo "$(1): window $$start to $$end ns"

# The three windows run side by side.
power-activity: power-build
	@status=0; \
	$(foreach run,$(POWER_RUNS),( $(call power_window,$(run)) ) > $(POWER_DIR)/$(run).window 2>&1 & ) \
	wait; \
	for run in $(POWER_RUNS); do \
	  cat $(POWER_DIR)/$$run.window; \
	  test -f $(POWER_DIR)/$$run.saif || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Estimate at a stage
# ----------------------------------------------------------------------------

# stage-power: SS power of a saved stage (STAGE_ODB) under the window RUN of
# an earlier power-activity folder, for ranking clock trees before routing
STAGE_ODB    ?= build/flow/results/asap7/mullan_rxe/$(POWER_VARIANT)/4_cts.odb
STAGE_REPORT ?= $(POWER_DIR)/stage_$(RUN).power
RUN          ?= idle

.PHONY: stage-power

stage-power:
	@test -s $(POWER_DIR)/$(RUN).saif || { echo "FAIL  no $(POWER_DIR)/$(RUN).saif (run power-activity first)"; exit 1; }
	MULLAN_LIBS='$(call corner_libs,SS)' MULLAN_ODB=$(STAGE_ODB) MULLAN_SDC=constraints/mullan_rxe_func.sdc \
	  MULLAN_NAMES=$(POWER_DIR)/names.txt MULLAN_SAIF=$(POWER_DIR)/$(RUN).saif MULLAN_SCOPE=mullan_rxe_tb/dut \
	  MULLAN_REPORT=$(STAGE_REPORT) MULLAN_RC=$(MULLAN_ROOT)/flow/layer_rc.tcl \
	  $(LAYPNR) -no_splash -exit -threads 2 scripts/stage_power.tcl > $(STAGE_REPORT).log 2>&1 \
	  || { tail -n 5 $(STAGE_REPORT).log; exit 1; }
	@grep -E '^(Clock|Sequential|Combinational|Total|==)' $(STAGE_REPORT)
