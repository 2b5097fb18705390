# ============================================================================
# sim.mk
# Build and runs of the top-level testbench
# ============================================================================

POPPY     ?= poppy
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SIM_DIR       := build/tb
SIM_PERIOD_NS := 0.9697
SIM_TOP       := mullan_rxe_tb
SIM_BENCH     := tb/mullan_rxe_tb.sv
SIM_MODELS    := $(sort $(wildcard rtl/models/*.sv)) \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUNS      := workload idle quarter resets resync split errors types commands small backpressure random
SIM_FLAGS     := --binary --timing -j 4 -Wno-fatal
SIM_OPTIONS   := $(SIM_FLAGS) --top-module $(SIM_TOP)

.PHONY: sim sim-build sim-run sim-two-build reset-build

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

sim-build: $(SIM_DIR)/obj/sim

$(SIM_DIR)/obj/sim: $(RTL_FILES) $(SIM_BENCH) $(filter rtl/%,$(SIM_MODELS))
	mkdir -p $(SIM_DIR)/obj
	$(POPPY) verilate $(SIM_OPTIONS) -Mdir $(SIM_DIR)/obj -o sim \
	  $(SIM_MODELS) $(RTL_FILES) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(SIM_DIR)/build.log | head -n 30; exit 1; }

# The testbench at ROUND_UNITS = 2. The override is a second top, so this
# build names no top module.
SIM_TWO_DIR      := $(SIM_DIR)/two_units
SIM_TWO_OVERRIDE := tests/round_units/round_units_2.sv

sim-two-build: $(SIM_TWO_DIR)/obj/sim

$(SIM_TWO_DIR)/obj/sim: $(RTL_FILES) $(SIM_BENCH) $(SIM_TWO_OVERRIDE) $(filter rtl/%,$(SIM_MODELS))
	mkdir -p $(SIM_TWO_DIR)/obj
	$(POPPY) verilate $(SIM_FLAGS) -Wno-MULTITOP -Mdir $(SIM_TWO_DIR)/obj -o sim \
	  $(SIM_MODELS) $(RTL_FILES) $(SIM_BENCH) $(SIM_TWO_OVERRIDE) > $(SIM_TWO_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(SIM_TWO_DIR)/build.log | head -n 30; exit 1; }

# The bench of the readies around a reset's fall.
RESET_DIR   := $(SIM_DIR)/reset
RESET_BENCH := tests/reset/reset_tb.sv

reset-build: $(RESET_DIR)/obj/sim

$(RESET_DIR)/obj/sim: $(RTL_FILES) $(RESET_BENCH) $(filter rtl/%,$(SIM_MODELS))
	mkdir -p $(RESET_DIR)/obj
	$(POPPY) verilate $(SIM_FLAGS) --top-module reset_tb -Mdir $(RESET_DIR)/obj -o sim \
	  $(SIM_MODELS) $(RTL_FILES) $(RESET_BENCH) > $(RESET_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(RESET_DIR)/build.log | head -n 30; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# sim_with DIR,NAME,PLUSARGS: the build in DIR, run from the repository root
# with the period last, as sign-off does; the log is DIR/NAME.log
sim_with = start=$$(date +%s.%N); \
	$(1)/obj/sim $(3) +period_ns=$(SIM_PERIOD_NS) > $(1)/$(2).log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$(2).log | tail -n 1); \
	printf '%-13s %6.2f s  %s\n' $(2) $$(echo "$$end - $$start" | bc) "$${verdict:-BENCH FAIL no verdict}"; \
	grep -E '^FIGURE' $(1)/$(2).log | sed 's/^/              /'; \
	test "$$(grep -vE '^- |^ *$$' $(1)/$(2).log | tail -n 1)" = "BENCH PASS"

# sim_one NAME,PLUSARGS: the release build
sim_one = $(call sim_with,$(SIM_DIR),$(1),$(2))

sim: sim-build
	@status=0; \
	for run in $(SIM_RUNS); do \
	  $(call sim_one,$$run,+test=$$run) || status=1; \
	done; \
	exit $$status

sim-run: sim-build
	@$(call sim_one,$(RUN),+test=$(RUN) $(PLUSARGS))

# ----------------------------------------------------------------------------
# Ports against an earlier RTL
# ----------------------------------------------------------------------------

# port-compare: the twelve runs on this RTL and on the RTL of COMPARE_REF,
# each tracing every output port at every clock edge; the traces must be
# equal line for line.
COMPARE_REF   ?= 6588a44
COMPARE_DIR   ?= build/compare
COMPARE_TRACE := tests/compare/port_trace.sv

.PHONY: port-compare

port-compare:
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)/ref/rtl $(COMPARE_DIR)/new $(COMPARE_DIR)/ref/obj
	git archive $(COMPARE_REF) rtl | tar -x -C $(COMPARE_DIR)/ref
	@for side in new ref; do \
	  if [ $$side = new ]; then rtl="$(RTL_FILES)"; models="$(SIM_MODELS)"; \
	  else rtl="$$(ls $(COMPARE_DIR)/ref/rtl/*.sv)"; \
	    models="$$(ls $(COMPARE_DIR)/ref/rtl/models/*.sv) $(filter-out rtl/%,$(SIM_MODELS))"; fi; \
	  $(POPPY) verilate $(SIM_OPTIONS) -Mdir $(COMPARE_DIR)/$$side/obj -o sim $$models $$rtl $(SIM_BENCH) \
	    $(COMPARE_TRACE) > $(COMPARE_DIR)/$$side/build.log 2>&1 \
	    || { echo "FAIL  the $$side build (see $(COMPARE_DIR)/$$side/build.log)"; exit 1; }; \
	done
	@status=0; \
	for run in $(SIM_RUNS); do \
	  for side in new ref; do \
	    $(COMPARE_DIR)/$$side/obj/sim +test=$$run +port_trace=$(COMPARE_DIR)/$$side/$$run.trace \
	      +period_ns=$(SIM_PERIOD_NS) > $(COMPARE_DIR)/$$side/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(COMPARE_DIR)/$$side/$$run.log || { echo "FAIL  $$run does not pass on $$side"; status=1; }; \
	    test -s $(COMPARE_DIR)/$$side/$$run.trace || { echo "FAIL  $$run left no trace on $$side"; status=1; }; \
	  done; \
	  if cmp -s $(COMPARE_DIR)/new/$$run.trace $(COMPARE_DIR)/ref/$$run.trace; then \
	    echo "PASS  $$run  $$(wc -l < $(COMPARE_DIR)/new/$$run.trace) edges equal"; \
	  else \
	    echo "FAIL  $$run  first difference: $$(cmp $(COMPARE_DIR)/new/$$run.trace $(COMPARE_DIR)/ref/$$run.trace 2>&1 | head -n 1)"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "port_compare PASS"; else echo "port_compare FAIL"; fi; \
	exit $$status
