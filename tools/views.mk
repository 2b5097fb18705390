# ============================================================================
# views.mk
# Hand-off views of the routed layout and their read-back
# ============================================================================

LAYPNR         ?= laypnr
PYTHON_EXE     ?= python3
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
VIEWS_CORNERS  := SS TT FF
VIEWS_FILES    := mullan_rxe.gds mullan_rxe.lef mullan_rxe.v mullan_rxe_func.sdc mullan_rxe_shift.sdc \
                  $(foreach corner,$(VIEWS_CORNERS),mullan_rxe_$(corner).lib mullan_rxe_$(corner).spef mullan_rxe_$(corner)_clocks.tcl)

# Top-level read-back: the technology, the cells for the port driver, the
# test top and the outline that the GDS must keep
VIEWS_TOP_LEFS := $(filter %_tech_1x_201209.lef %_28_L_1x_220121a.lef,$(CHECK_LEFS))
VIEWS_TOP      := $(abspath $(VIEWS_RUN))/mullan_rxe_top.v
VIEWS_OUTLINE  := --width 237.168 --height 167.400 --halo 0.025

.PHONY: views views-check

# views_session CORNER,EXTRACT,THREADS: one laypnr session with one
# corner's Liberty loaded
views_session = MULLAN_CORNER=$(1) MULLAN_EXTRACT=$(2) MULLAN_VIEWS=$(abspath $(VIEWS_DIR)) \
	MULLAN_LIBS='$(call corner_libs,$(1))' MULLAN_LEFS='$(CHECK_LEFS)' \
	MULLAN_LAYOUT=$(abspath $(VIEWS_LAYOUT)) MULLAN_SDC=$(abspath $(VIEWS_RUN))/mullan_rxe_model.sdc \
	MULLAN_FINAL_SPEF=$(abspath $(VIEWS_RESULTS))/6_final.spef \
	$(LAYPNR) -exit -no_splash -threads $(3) flow/views.tcl > $(VIEWS_RUN)/views_$(1).log 2>&1 \
	|| { tail -n 20 $(VIEWS_RUN)/views_$(1).log; echo "FAIL  views at $(1) (see $(VIEWS_RUN)/views_$(1).log)"; exit 1; }

# views_shift: the shift mode's SDC as sign-off reads it, with the port
# delays at this layout's mean clock arrival
views_shift = MULLAN_LIBS='$(call corner_libs,SS)' MULLAN_LAYOUT=$(abspath $(VIEWS_LAYOUT)) \
	MULLAN_SPEF=$(abspath $(VIEWS_DIR))/mullan_rxe_SS.spef MULLAN_MODE_SDC=$(MULLAN_ROOT)/$(SHIFT_SDC) \
	MULLAN_OUT=$(abspath $(VIEWS_DIR))/mullan_rxe_shift.sdc \
	$(LAYPNR) -exit -no_splash -threads 1 flow/views_sdc.tcl > $(VIEWS_RUN)/views_shift.log 2>&1 \
	|| { tail -n 20 $(VIEWS_RUN)/views_shift.log; echo "FAIL  shift SDC (see $(VIEWS_RUN)/views_shift.log)"; exit 1; }

# views_unstamp FILES: the tool heads every file that it writes with its
# version and the session's libraries. Both are dropped, so that a view
# changes only with the layout and the committed views name no tool.
views_unstamp = sed -i -e '1,2{/generated-by: laypnr /d; /^\# libraries: /d}' $(1)

# views_budget CORNER: the test top timed against the port budgets with
# the corner's model
views_budget = MULLAN_CORNER=$(1) MULLAN_LEFS='$(VIEWS_TOP_LEFS)' MULLAN_BLOCK_LEF=$(abspath $(VIEWS_DIR))/mullan_rxe.lef \
	MULLAN_LIBS='$(filter %_INVBUF_LVT_$(1)_nldm_220122.lib.gz,$(call corner_libs,$(1)))' \
	MULLAN_BLOCK_LIB=$(abspath $(VIEWS_DIR))/mullan_rxe_$(1).lib MULLAN_CLOCKS=$(abspath $(VIEWS_DIR))/mullan_rxe_$(1)_clocks.tcl \
	MULLAN_TOP_NETLIST=$(VIEWS_TOP) \
	$(LAYPNR) -exit -no_splash -threads 1 flow/views_budget.tcl > $(VIEWS_RUN)/budget_$(1).log 2>&1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each corner has a session of its own, because with several corners
# loaded every model gets the slow corner's clock to output. The first
# session extracts and writes the layout views, the other two and the
# shift SDC then run side by side. The extraction rules hold one model,
# so the SPEF of every corner is a copy of the same extraction.
views:
	@for file in $(VIEWS_LAYOUT) $(VIEWS_RESULTS)/6_final.gds $(VIEWS_RESULTS)/6_final.spef $(VIEWS_SDC); do \
	  test -s $$file || { echo "FAIL  $$file not found"; exit 1; }; \
	done
	@test -n "$(corner_libs)" || { echo "FAIL  corner_libs is not defined (run from the Makefile)"; exit 1; }
	@mkdir -p $(VIEWS_RUN)
	@rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES) mullan_rxe.sdc mullan_rxe.spef)
	@grep -v '^set_driving_cell' $(VIEWS_SDC) > $(VIEWS_RUN)/mullan_rxe_model.sdc
	@echo "views  SS, extraction, abstract and netlist"
	@$(call views_session,SS,1,$(VIEWS_THREADS))
	@echo "views  TT, FF and the shift SDC"
	@( $(call views_session,TT,0,$(VIEWS_HALF)) ) & typical=$$!; ( $(call views_session,FF,0,1) ) & fast=$$!; \
	  ( $(views_shift) ) & shift=$$!; \
	  wait $$typical; typical_status=$$?; wait $$fast; fast_status=$$?; wait $$shift; shift_status=$$?; \
	  test $$typical_status -eq 0 -a $$fast_status -eq 0 -a $$shift_status -eq 0
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/mullan_rxe.gds
	cp $(VIEWS_SDC) $(VIEWS_DIR)/mullan_rxe_func.sdc
	cp $(VIEWS_DIR)/mullan_rxe_SS.spef $(VIEWS_DIR)/mullan_rxe_TT.spef
	cp $(VIEWS_DIR)/mullan_rxe_SS.spef $(VIEWS_DIR)/mullan_rxe_FF.spef
	$(call views_unstamp,$(addprefix $(VIEWS_DIR)/,mullan_rxe.lef $(foreach corner,$(VIEWS_CORNERS),mullan_rxe_$(corner).lib) \
	  mullan_rxe_func.sdc mullan_rxe_shift.sdc))
	@$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Every view is read by the tool that consumes it: the GDS by KLayout, the
# netlist, SPEF and SDC by the timer on the block, the LEF by the router
# in a test top, and each Liberty by the timer in that top, one corner a
# session. Four sessions run at a time.
views-check:
	@mkdir -p $(VIEWS_RUN)
	@status=0; \
	for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL  $(VIEWS_DIR)/$$file is missing or empty"; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "views FAIL"; exit 1; }; \
	$(PYTHON) scripts/views_top.py $(VIEWS_DIR)/mullan_rxe.lef -o $(VIEWS_TOP) > $(VIEWS_RUN)/top_netlist.log 2>&1 \
	  || { cat $(VIEWS_RUN)/top_netlist.log; echo "FAIL  lef    no test top from $(VIEWS_DIR)/mullan_rxe.lef"; echo "views FAIL"; exit 1; }; \
	rm -f $(VIEWS_RUN)/*.status; \
	( $(PYTHON_EXE) scripts/views_gds.py $(VIEWS_DIR)/mullan_rxe.gds $(VIEWS_OUTLINE) > $(VIEWS_RUN)/gds.log 2>&1; \
	  echo $$? > $(VIEWS_RUN)/gds.status ) & \
	( MULLAN_VIEWS=$(abspath $(VIEWS_DIR)) MULLAN_LEFS='$(CHECK_LEFS)' MULLAN_LIBS='$(call corner_libs,SS)' \
	  $(LAYPNR) -exit -no_splash -threads 1 flow/views_block.tcl > $(VIEWS_RUN)/block.log 2>&1; \
	  echo $$? > $(VIEWS_RUN)/block.status ) & \
	( MULLAN_LEFS='$(VIEWS_TOP_LEFS)' MULLAN_BLOCK_LEF=$(abspath $(VIEWS_DIR))/mullan_rxe.lef MULLAN_TOP_NETLIST=$(VIEWS_TOP) \
	  $(LAYPNR) -exit -no_splash -threads 1 flow/views_top.tcl > $(VIEWS_RUN)/top.log 2>&1; \
	  echo $$? > $(VIEWS_RUN)/top.status ) & \
	( $(call views_budget,SS); echo $$? > $(VIEWS_RUN)/budget_SS.status ) & \
	wait; \
	( $(call views_budget,TT); echo $$? > $(VIEWS_RUN)/budget_TT.status ) & \
	( $(call views_budget,FF); echo $$? > $(VIEWS_RUN)/budget_FF.status ) & \
	wait; \
	for log in gds block top $(addprefix budget_,$(VIEWS_CORNERS)); do \
	  grep -E '^(PASS|FAIL) ' $(VIEWS_RUN)/$$log.log; \
	  if grep -q '^FAIL ' $(VIEWS_RUN)/$$log.log; then status=1; \
	  elif [ "$$(cat $(VIEWS_RUN)/$$log.status 2>/dev/null)" != 0 ]; then \
	    tail -n 5 $(VIEWS_RUN)/$$log.log; echo "FAIL  $$log read-back stopped (see $(VIEWS_RUN)/$$log.log)"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "views PASS  $(VIEWS_DIR)"; else echo "views FAIL  $(VIEWS_DIR)"; exit 1; fi
