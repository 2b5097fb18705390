# ============================================================================
# config.mk
# Layout flow settings of mullan_rxe
# ============================================================================

export DESIGN_NAME     = mullan_rxe
export DESIGN_NICKNAME = mullan_rxe
export PLATFORM        = asap7
export NUM_CORES       = 8

FLOW_SOURCE := $(MULLAN_ROOT)/flow
KIT_DIR     := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(MULLAN_NETLIST)
export SDC_FILE            = $(MULLAN_ROOT)/constraints/mullan_rxe_func.sdc
export MULLAN_SDC          = $(SDC_FILE)

# LVT first: it gives the flops, tie cells and clock buffers. SLVT is open
# to repair. RVT is read for the clock gates that the RTL places and for
# power recovery after closure.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

MACRO_NAMES := fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lib/NLDM/$(macro).lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so ours overrides it.
# DFFHQx4 has no scan twin, and latches and falling-edge flops have no
# place in the design. DFFASRHQNx1 stays open for the reset synchronisers
# and the readies, the only registers with an asynchronous clear. RVT stays
# barred until power recovery after closure.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* \
                                 *_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every stage reads the layer file in place of the platform's, which it
# sources first. The final report's extraction is repeated with OpenRCX,
# which sign-off uses, and each corner reads its result.
export LAYER_PARASITICS_FILE = $(FLOW_SOURCE)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SOURCE)/final_rc.tcl
export EXTRACT_EXE           = openroad

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 1.4:1 at 52% of the first full synthesis, 10,114 um2 of cells and
# 10,534 um2 of macros (flow/floorplan.py prints the derivation). Rows fill
# the die, and the north edge puts the mirrored macros' pins on M4 tracks.
export DIE_AREA  = 0 0 237.168 167.400
export CORE_AREA = $(DIE_AREA)

export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE)/dont_use.tcl

export MACRO_PLACEMENT_TCL = $(MULLAN_PLAN)/macros.tcl
export IO_CONSTRAINTS      = $(MULLAN_PLAN)/pins.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_SOURCE)/tapcell.tcl
export PDN_TCL             = $(FLOW_SOURCE)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SOURCE)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk from the clk pin to the centre of the logic band is built in
# the hook on M6 and M7. Below it the tree is sized by load from four
# buffers, and its skew bounded so that the builder spends none of it on
# timing. The root of the net behind each clock gate is chosen from the
# same four by its load: a fixed BUFx12f there took 2.3 fJ a cycle and
# 2.26 fF of the gate's load for a net of 32 registers or fewer. Leaves
# are aimed at 72 ps at SS, where release 1.2 aimed at 60: the tree then
# needs fewer and smaller buffers, 0.27 mW less in idle, and measures
# 53.9 ps at TT, where sign-off allows 60 (record 023).
export PRE_CTS_TCL           = $(FLOW_SOURCE)/pre_cts.tcl
CTS_BUFFERS                  = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS              = -buf_list {$(CTS_BUFFERS)} -root_buf {$(CTS_BUFFERS)} -max_skew 50 -max_slew 72
export MIN_CLK_ROUTING_LAYER = M5

# The trunk's two buffers drive its 160 um and the first level's 200 um of
# wire, on which a BUFx12f left up to 88.2 ps at SS against the SDC's
# clock-path limit of 80 ps (specification section 12.3). A BUFx24 at the
# entry brings the trunk's end under it. At the centre a BUFx16f serves:
# a BUFx24 there took the tree's insertion delay to 356.5 ps (trial c6).
export CLOCK_TRUNK_CELL      = BUFx24_ASAP7_75t_L
export CLOCK_CENTRE_CELL     = BUFx16f_ASAP7_75t_L

# Port budgets follow the built tree, so the SDC is read again after it and
# repair runs from the hook. Hold is repaired to the SDC's 8 ps of
# uncertainty and no further: the flow's routed extraction reads hold at FF
# within 1.7 ps of sign-off's (record 018), and the repair round on the
# routed database keeps 2 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SOURCE)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Cells with setup slack to spare go to RVT once the routes are final. The
# cell list keeps RVT barred, so the script swaps them itself. The swaps
# change the loads on paths that keep their cells, so the worst slack may
# fall by a picosecond or so, down to the guard of 10 ps. A floor of 50 ps
# on every pin of a cell takes in most of the LVT logic, whose leakage
# counts against the idle power budget.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SOURCE)/recover_power.tcl
export RECOVER_SLACK         = 50
export RECOVER_GUARD         = 10

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# The flow does not track these hooks or this file, so the stages that read
# them list them as inputs and are redone when one changes. A change here
# redoes the whole layout.
STAGE_DIR := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(STAGE_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(DESIGN_CONFIG) $(LAYER_PARASITICS_FILE)
$(STAGE_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(STAGE_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_SOURCE)/clock_trunk.tcl $(CLOCK_TRUNK_ROUTING_HOOK) \
                           $(FLOW_SOURCE)/scan_restitch.tcl
$(STAGE_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(POST_FINAL_REPORT_TCL) \
                                                                          $(FLOW_SOURCE)/open_extract.tcl
