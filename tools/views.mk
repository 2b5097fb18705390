# ============================================================================
# views.mk
# Hand-off views of the routed layout
# ============================================================================

LAYPNR         ?= laypnr
VIEWS_VARIANT  ?= $(or $(VARIANT),base)
VIEWS_RESULTS  ?= build/flow/results/asap7/mullan_rxe/$(VIEWS_VARIANT)
VIEWS_LAYOUT   ?= $(VIEWS_RESULTS)/6_final.odb

# The flow writes 6_final.sdc, a copy of the fill stage's SDC, only when
# that file is asked for, so the fill stage's own is taken when it is missing.
VIEWS_SDC      ?= $(firstword $(wildcard $(VIEWS_RESULTS)/6_final.sdc) $(VIEWS_RESULTS)/6_1_fill.sdc)

VIEWS_DIR      ?= build/views/$(VIEWS_VARIANT)
VIEWS_THREADS  ?= 4
VIEWS_RUN      := $(VIEWS_DIR)/run
VIEWS_HALF     := $(shell echo $$(( ($(VIEWS_THREADS) + 1) / 2 )))
VIEWS_RCX      := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_FILES    := mullan_rxe.gds mullan_rxe.lef mullan_rxe.v mullan_rxe.spef mullan_rxe.sdc \
                  mullan_rxe_SS.lib mullan_rxe_TT.lib mullan_rxe_FF.lib

.PHONY: views

# views_session CORNER,EXTRACT,THREADS: one laypnr session with one
# corner's Liberty loaded
views_session = MULLAN_CORNER=$(1) MULLAN_EXTRACT=$(2) MULLAN_VIEWS=$(abspath $(VIEWS_DIR)) \
	MULLAN_LIBS='$(call corner_libs,$(1))' MULLAN_LEFS='$(CHECK_LEFS)' \
	MULLAN_LAYOUT=$(abspath $(VIEWS_LAYOUT)) MULLAN_SDC=$(abspath $(VIEWS_RUN))/mullan_rxe_model.sdc \
	MULLAN_RCX_RULES=$(VIEWS_RCX) \
	$(LAYPNR) -exit -no_splash -threads $(3) flow/views.tcl > $(VIEWS_RUN)/views_$(1).log 2>&1 \
	|| { tail -n 20 $(VIEWS_RUN)/views_$(1).log; echo "FAIL  views at $(1) (see $(VIEWS_RUN)/views_$(1).log)"; exit 1; }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each corner has a session of its own, because with several corners
# loaded every model gets the slow corner's clock to output. The first
# session extracts and writes the layout views, the other two then run
# side by side.
views:
	@for file in $(VIEWS_LAYOUT) $(VIEWS_RESULTS)/6_final.gds $(VIEWS_SDC) $(VIEWS_RCX); do \
	  test -s $$file || { echo "FAIL  $$file not found"; exit 1; }; \
	done
	@test -n "$(corner_libs)" || { echo "FAIL  corner_libs is not defined (run from the Makefile)"; exit 1; }
	@mkdir -p $(VIEWS_RUN)
	@rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@grep -v '^set_driving_cell' $(VIEWS_SDC) > $(VIEWS_RUN)/mullan_rxe_model.sdc
	@echo "views  SS, extraction, abstract and netlist"
	@$(call views_session,SS,1,$(VIEWS_THREADS))
	@echo "views  TT and FF"
	@( $(call views_session,TT,0,$(VIEWS_HALF)) ) & typical=$$!; ( $(call views_session,FF,0,$(VIEWS_HALF)) ) & fast=$$!; \
	  wait $$typical; typical_status=$$?; wait $$fast; fast_status=$$?; \
	  test $$typical_status -eq 0 -a $$fast_status -eq 0
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/mullan_rxe.gds
	cp $(VIEWS_SDC) $(VIEWS_DIR)/mullan_rxe.sdc
	@status=0; \
	for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL  $(VIEWS_DIR)/$$file is missing or empty"; status=1; }; \
	done; \
	for corner in SS TT FF; do \
	  grep -q 'cell *( *"\?mullan_rxe"\? *)' $(VIEWS_DIR)/mullan_rxe_$$corner.lib \
	    || { echo "FAIL  mullan_rxe_$$corner.lib holds no cell mullan_rxe"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "views PASS  $(VIEWS_DIR)"; else echo "views FAIL"; exit 1; fi
