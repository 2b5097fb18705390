# ============================================================================
# xprop.mk
# Four-state reset simulation of the RTL
# ============================================================================

POPPY       ?= poppy
XPROP_DIR   ?= build/checks/xprop
XPROP_SEED  ?= 1
XPROP_RTL   ?= $(sort $(wildcard rtl/*.sv))
XPROP_BENCH ?= tests/xprop/xprop_tb.sv

# The clock gate wrapper instantiates the kit's gate, which comes from the
# kit's model of the sequential cells.
XPROP_MODELS := $(sort $(wildcard rtl/models/*.sv)) \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xprop

xprop:
	@mkdir -p $(XPROP_DIR)
	@for file in $(XPROP_MODELS) $(XPROP_RTL) $(XPROP_BENCH); do \
	  test -f $$file || { echo "FAIL  $$file not found"; echo "xprop FAIL"; exit 1; }; \
	done
	@$(POPPY) sim --top xprop_tb --seed $(XPROP_SEED) $(XPROP_MODELS) $(XPROP_RTL) $(XPROP_BENCH) \
	  > $(XPROP_DIR)/xprop.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|note) ' $(XPROP_DIR)/xprop.log; \
	if [ $$status -eq 0 ] && tail -n 5 $(XPROP_DIR)/xprop.log | grep -q '^xprop PASS'; then \
	  echo "xprop PASS"; \
	else \
	  grep -v -E '^(PASS|FAIL|note) ' $(XPROP_DIR)/xprop.log | tail -n 10; echo "xprop FAIL"; exit 1; \
	fi
