# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
POPPY     ?= poppy
EQCHECK   ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

SYNTH_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
              $(ASAP7_LIB_DIR)/fakeram_256x64.lib
SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
              $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7_LEF_DIR)/fakeram_256x128.lef \
              $(ASAP7_LEF_DIR)/fakeram_256x64.lef

# synthesize: run the synthesis script into $(SYNTH_DIR)
synthesize = mkdir -p $(SYNTH_DIR) && rm -f $(SYNTH_DIR)/run.json && \
	SYNTH_TOP='$(TOP)' SYNTH_FILES='$(abspath $(RTL_FILES))' SYNTH_SDC='$(abspath $(FUNC_SDC))' \
	SYNTH_DIR='$(abspath $(SYNTH_DIR))' SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow's own synthesis never runs: its netlist and SDC are placed in the
# results folder by the Makefile, and the canonical form is taken as old.
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_DIR)) \
	FLOW_VARIANT=$(VARIANT) OPENROAD_EXE=$(LAYPNR) \
	-o $(abspath $(FLOW_RESULTS))/1_1_yosys_canonicalize.rtlil

# The clock trunk's layer range is the router's own command, so the flow's
# trunk script takes it from this hook.
export CLOCK_TRUNK_ROUTING_HOOK := $(abspath tools/trunk_routing.tcl)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# reference: the RTL as the checker reads it, without the scan outputs
reference = $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	--remove-port scan_out -o $(1) $(abspath $(RTL_FILES))

# equivalence_job: a job file that proves a placed netlist with the scan
# chains in functional mode (scan_en and test_mode held at 0), from the
# state after both resets, with the clock gates read as enables as the
# synthesis hints ask. The RTL leaves some values x (the reference's
# findings), so an x of the RTL may take any value.
equivalence_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/netlist.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LAYOUT_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"control_rule: off" \
	"clock_gates: as_enables" \
	"reset: {rst_n: 0, ctl_rst_n: 0}" \
	"reset_cycles: 8" \
	"unset_registers: chosen_after_reset" \
	"constants: {scan_en: 0, test_mode: 0}" \
	"hints: ['in/hints']" \
	"budget_wall_s: 1800" \
	"threads: $(THREADS)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(1)

equivalence = cd $(1) && $(EQCHECK) --config job.yaml

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

simulate = $(POPPY) sim

# ----------------------------------------------------------------------------
# Layout views and checks
# ----------------------------------------------------------------------------

LAYOUT_LIBS := $(foreach vt,LVT RVT SLVT,$(subst LVT,$(vt),$(filter %LVT_SS_nldm_211120.lib.gz %LVT_SS_nldm_220122.lib.gz %LVT_SS_nldm_220123.lib,$(SYNTH_LIBS)))) \
               $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# write_def: DEF and Verilog of a saved stage, unless they are newer
write_def = test $(FLOW_RESULTS)/$(1).def -nt $(FLOW_RESULTS)/$(1).odb || \
	MULLAN_ODB=$(abspath $(FLOW_RESULTS))/$(1).odb MULLAN_DEF=$(abspath $(FLOW_RESULTS))/$(1).def \
	MULLAN_VERILOG=$(abspath $(FLOW_RESULTS))/$(1).v \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) flow/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1

# layout_check: constraints, macros and supplies of the globally placed
# stage, with the shift SDC and then with the functional one. OpenSTA
# judges the constraints a second time on the stage's netlist. laypnr
# passes a rising edge through a clock gate whose SE is held at 1 by case
# analysis and OpenSTA does not, so only OpenSTA shows the registers that
# such a constraint leaves untimed for the chip's timer.
STA ?= sta

layout_check = for mode in shift func; do \
	export MULLAN_ODB=$(abspath $(FLOW_RESULTS))/3_3_place_gp.odb MULLAN_VERILOG=$(abspath $(FLOW_RESULTS))/3_3_place_gp.v \
	  MULLAN_TOP=$(TOP) MULLAN_LIBS='$(LAYOUT_LIBS)' MULLAN_SDC=$(MULLAN_ROOT)/constraints/mullan_rxe_$$mode.sdc; \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) flow/ci_checks.tcl || exit 1; \
	$(STA) -no_splash -exit -threads $(THREADS) flow/ci_checks.tcl || exit 1; done

# timing_report: slow-corner timing and congestion of the placed stage
timing_report = mkdir -p $(FLOW_DIR)/timing/$(VARIANT) && \
	MULLAN_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb MULLAN_LIBS='$(LAYOUT_LIBS)' \
	MULLAN_SDC=$(MULLAN_ROOT)/$(FUNC_SDC) MULLAN_REPORTS=$(abspath $(FLOW_DIR))/timing/$(VARIANT) \
	$(LAYPNR) -exit -no_splash -threads 8 flow/timing_report.tcl > $(FLOW_DIR)/timing/$(VARIANT)/timing.log 2>&1
