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
SIM_OPTIONS   := --binary --timing -j 4 -Wno-fatal --top-module $(SIM_TOP)

.PHONY: sim sim-build sim-run

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

sim-build: $(SIM_DIR)/obj/sim

$(SIM_DIR)/obj/sim: $(RTL_FILES) $(SIM_BENCH) $(filter rtl/%,$(SIM_MODELS))
	mkdir -p $(SIM_DIR)/obj
	$(POPPY) verilate $(SIM_OPTIONS) -Mdir $(SIM_DIR)/obj -o sim \
	  $(SIM_MODELS) $(RTL_FILES) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(SIM_DIR)/build.log | head -n 30; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# sim_one NAME,PLUSARGS: run from the repository root, period last, as sign-off does
sim_one = start=$$(date +%s.%N); \
	$(SIM_DIR)/obj/sim $(2) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$(1).log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$(1).log | tail -n 1); \
	printf '%-13s %6.2f s  %s\n' $(1) $$(echo "$$end - $$start" | bc) "$${verdict:-BENCH FAIL no verdict}"; \
	grep -E '^FIGURE' $(SIM_DIR)/$(1).log | sed 's/^/              /'; \
	test "$$(grep -vE '^- |^ *$$' $(SIM_DIR)/$(1).log | tail -n 1)" = "BENCH PASS"

sim: sim-build
	@status=0; \
	for run in $(SIM_RUNS); do \
	  $(call sim_one,$$run,+test=$$run) || status=1; \
	done; \
	exit $$status

sim-run: sim-build
	@$(call sim_one,$(RUN),+test=$(RUN) $(PLUSARGS))
