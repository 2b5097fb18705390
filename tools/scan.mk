# ============================================================================
# scan.mk
# Scan flush simulation of the final netlist
# ============================================================================

POPPY         ?= poppy
PYTHON        ?= python3
SCAN_VARIANT  ?= $(or $(VARIANT),base)
SCAN_NETLIST  ?= build/flow/results/asap7/mullan_rxe/$(SCAN_VARIANT)/6_final.v
SCAN_CHAINS   ?= build/flow/reports/asap7/mullan_rxe/$(SCAN_VARIANT)/scan_chains.txt
SCAN_DIR      ?= build/checks/scan
SCAN_SEED     ?= 1

SCAN_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv

.PHONY: scan-flush

# The SRAM models' assertions are dropped, because their inputs come from
# flops that are unknown until the chains are full. Shifting never reads
# the SRAMs.
scan-flush:
	@mkdir -p $(SCAN_DIR)
	@test -n "$(SCAN_CELLS)" || { echo "FAIL  no cell models under $(FLOW_HOME)"; echo "scan_flush FAIL"; exit 1; }
	@$(PYTHON) scripts/scan_flush.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)
	@$(POPPY) sim --top scan_flush_tb -nospecify --no-assert +incdir+$(SCAN_DIR) \
	  $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_DIR)/netlist.v tests/scan/scan_flush_tb.sv \
	  +seed=$(SCAN_SEED) > $(SCAN_DIR)/flush.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) ' $(SCAN_DIR)/flush.log; \
	if [ $$status -eq 0 ] && tail -n 5 $(SCAN_DIR)/flush.log | grep -q '^scan_flush PASS'; then \
	  echo "scan_flush PASS"; \
	else \
	  grep -v -E '^(PASS|FAIL) ' $(SCAN_DIR)/flush.log | tail -n 10; echo "scan_flush FAIL"; exit 1; \
	fi
