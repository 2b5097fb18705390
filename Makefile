# ============================================================================
# Makefile
# Synthesis, floorplan, placement and checks of mullan_rxe
# ============================================================================

TOP       := mullan_rxe
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/mullan_rxe_func.sdc
SHIFT_SDC := constraints/mullan_rxe_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/mullan_rxe_common.sdc

SYNTH_DIR ?= build/synth
FLOW_DIR  ?= build/flow
VARIANT   ?= base
FLOW_CONFIG ?= flow/config.mk
THREADS   ?= 4
PYTHON    ?= python3

FLOW_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/$(VARIANT)
FLOW_REPORTS := $(FLOW_DIR)/reports/asap7/$(TOP)/$(VARIANT)
FLOW_LOGS    := $(FLOW_DIR)/logs/asap7/$(TOP)/$(VARIANT)
PLAN_DIR     := $(FLOW_DIR)/plan/$(VARIANT)
NETLIST      := $(SYNTH_DIR)/$(TOP).v

comma := ,
export FLOW_HOME ?= /opt/orfs/flow
export MULLAN_ROOT := $(CURDIR)
export MULLAN_NETLIST := $(abspath $(NETLIST))
export MULLAN_PLAN := $(abspath $(PLAN_DIR))

include tools/tools.mk
-include tests/unit/unit.mk
-include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include tools/scan.mk tools/xprop.mk tools/power.mk
include tools/views.mk
include tools/eco.mk
include scripts/handoff.mk scripts/rate.mk scripts/release.mk

.PHONY: synth floorplan place gds timing ci-flow picture early test ci ci-function ci-random ci-early model signoff release flow-inputs \
        release-layout views-commit

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	$(synthesize)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The netlist, SDC and floorplan scripts are copied only when their content
# changes, so the flow redoes no stage whose inputs are the same.
flow-inputs: $(NETLIST)
	mkdir -p $(FLOW_RESULTS) $(PLAN_DIR)
	for file in $(NETLIST):1_2_yosys.v $(FUNC_SDC):1_2_yosys.sdc constraints/mullan_rxe_common.sdc:mullan_rxe_common.sdc; do \
	  cmp -s $${file%%:*} $(FLOW_RESULTS)/$${file##*:} || cp $${file%%:*} $(FLOW_RESULTS)/$${file##*:}; \
	done
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --config flow/config.mk --out $(PLAN_DIR) \
	  $(if $(OUTLINE),--outline '$(OUTLINE)')

floorplan: flow-inputs
	$(layout) $(if $(OUTLINE),DIE_AREA='0 0 $(OUTLINE)' CORE_AREA='0 0 $(OUTLINE)') \
	  $(abspath $(FLOW_RESULTS))/2_floorplan.odb
	$(call write_def,2_floorplan)

place: flow-inputs
	$(layout) $(if $(OUTLINE),DIE_AREA='0 0 $(OUTLINE)' CORE_AREA='0 0 $(OUTLINE)') \
	  $(abspath $(FLOW_RESULTS))/3_place.odb
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan \
	             3_3_place_gp 3_4_place_resized 3_place; do \
	  $(call write_def,$$stage) || exit 1; \
	done
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk \
	  --netlist $(NETLIST)

timing: $(FLOW_RESULTS)/3_place.odb
	$(timing_report)
	@grep -E '^(tns|wns|worst slack)|overflow' $(FLOW_DIR)/timing/$(VARIANT)/timing.log
	$(PYTHON) scripts/paths_by_unit.py $(FLOW_DIR)/timing/$(VARIANT)/paths.json

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow: flow-inputs
	$(layout) $(abspath $(FLOW_RESULTS))/3_3_place_gp.odb
	$(call write_def,3_3_place_gp)
	$(layout_check) > $(FLOW_LOGS)/ci_checks.log 2>&1 || { tail -n 40 $(FLOW_LOGS)/ci_checks.log; exit 1; }
	@grep -E '^(CHECK|PASS|FAIL)' $(FLOW_LOGS)/ci_checks.log
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_3_place_gp.def --config flow/config.mk \
	  --netlist $(NETLIST) --stage global
	rm -rf $(FLOW_DIR)/equivalence/$(VARIANT) && mkdir -p $(FLOW_DIR)/equivalence/$(VARIANT)/in
	$(call reference,$(FLOW_DIR)/equivalence/$(VARIANT)/in/reference.v) > $(FLOW_DIR)/equivalence/$(VARIANT)/reference.log 2>&1
	$(PYTHON) scripts/strip_ports.py $(FLOW_RESULTS)/3_3_place_gp.v --ports scan_out \
	  > $(FLOW_DIR)/equivalence/$(VARIANT)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(FLOW_DIR)/equivalence/$(VARIANT)/in/hints
	$(call equivalence_job,$(FLOW_DIR)/equivalence/$(VARIANT)/job.yaml)
	$(call equivalence,$(FLOW_DIR)/equivalence/$(VARIANT))

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place

picture: $(FLOW_RESULTS)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen MULLAN_DEF=$(abspath $<) MULLAN_PNG=$(abspath $(FLOW_DIR))/$(TOP)_$(VARIANT).png \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	@echo "picture: $(FLOW_DIR)/$(TOP)_$(VARIANT).png"

early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff_early

# ----------------------------------------------------------------------------
# Test command and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml

# The function checks of sign-off, then the flow through global placement
# with its own checks and the equivalence proof, then the early sign-off on
# that placement and the four-state run, and last the regression cases, the
# reset testbench and the runs at two round units.
test: ci

ci: ci-function ci-random record-rate ci-flow ci-early xprop regress sim-two-units

# A short seed of the resynchronisation run, beside the long one that the
# random run of the bench holds.
CI_RANDOM_SEED ?= 11

ci-random:
	$(MAKE) --no-print-directory resync-random SEED=$(CI_RANDOM_SEED)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_function

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def --out build/signoff_early_ci


# The whole layout to GDS, the sign-off run and the project's own checks.
gds: flow-inputs
	$(layout) $(abspath $(FLOW_RESULTS))/6_final.gds
	$(call write_def,6_final)

# Release 1.3 is a new layout of release 1.2's RTL in the same outline,
# floorplan, pins and grid, built for power (specification sections 12 and
# 14): the flow lays it out as variant release_base, and the repair round
# on the routed database (make eco) closes what the final extraction leaves
# with the margins below, as variant release. The abstract LEF carries only
# the outline, the pins and the blockages, and sign-off's rebuilt check
# holds it equal to the committed one, which is release 1.2's.
RELEASE_VARIANT      ?= release
RELEASE_BASE_VARIANT ?= release_base
RELEASE_SETUP_MARGIN ?= 8
RELEASE_HOLD_MARGIN  ?= 2
# 10 ps under the libraries' 320 ps: run 024's round repaired a pin to
# under 320 ps by the flow's extraction, and sign-off read 320.05 ps.
RELEASE_MAX_TRANSITION ?= 310

release-layout:
	$(MAKE) --no-print-directory gds VARIANT=$(RELEASE_BASE_VARIANT)
	$(MAKE) --no-print-directory eco VARIANT=$(RELEASE_BASE_VARIANT) ECO_VARIANT=$(RELEASE_VARIANT) \
	  ECO_SETUP_MARGIN=$(RELEASE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(RELEASE_HOLD_MARGIN) \
	  ECO_MAX_TRANSITION=$(RELEASE_MAX_TRANSITION)
	mkdir -p $(FLOW_DIR)/reports/asap7/$(TOP)/$(RELEASE_VARIANT)
	cp $(FLOW_DIR)/reports/asap7/$(TOP)/$(RELEASE_BASE_VARIANT)/scan_chains.txt \
	  $(FLOW_DIR)/reports/asap7/$(TOP)/$(RELEASE_VARIANT)/scan_chains.txt

# Every check runs even when an earlier one fails, and the target fails at
# the end if any did. The run's figures go to runs/signoff.csv. The views
# are built first, since sign-off compares them with the committed ones.
SIGNOFF_FLAGS ?= --record

# Each step prints the time at which it ended, for the run's record.
signoff: release-layout
	@date -u +'step  layout ended %H:%M:%S'
	@status=0; \
	$(MAKE) --no-print-directory views VARIANT=$(RELEASE_VARIANT) || status=1; \
	date -u +'step  views ended %H:%M:%S'; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(RELEASE_VARIANT) -D synth=$(SYNTH_DIR) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(TOP) || status=1; \
	date -u +'step  sign-off ended %H:%M:%S'; \
	$(MAKE) --no-print-directory -k checks scan-flush xprop VARIANT=$(RELEASE_VARIANT) || status=1; \
	date -u +'step  project checks ended %H:%M:%S'; \
	exit $$status

# The release bars on the layout that make signoff built. Sign-off compares
# the figures with the committed record of that run, so the record must be
# committed first.
release:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(RELEASE_VARIANT) -D synth=$(SYNTH_DIR) --release \
	  --out build/signoff/$(TOP)_release

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The views that the chip team integrates from are committed in views/ and
# sign-off's rebuilt check compares them with those of make views. The GDS
# and the SPEF are too large to commit and stay in the build.
COMMITTED_VIEWS := mullan_rxe.lef mullan_rxe.v mullan_rxe_SS.lib mullan_rxe_TT.lib mullan_rxe_FF.lib \
                   mullan_rxe_func.sdc mullan_rxe_shift.sdc

views-commit:
	@for file in $(COMMITTED_VIEWS); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "FAIL  $(VIEWS_DIR)/$$file not found (make views first)"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/
