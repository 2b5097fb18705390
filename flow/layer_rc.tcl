# ============================================================================
# layer_rc.tcl
# Wire and via RC for estimates and drop analysis
# ============================================================================

# The flow names the platform's file; the project's own timing and power
# scripts run outside it
if {[info exists ::env(SET_RC_TCL)]} {
  source $::env(SET_RC_TCL)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Least-squares fit of sign-off's extraction of run 016 to the routed
# length on each layer, in kohm and fF per um. The platform's values put
# M2 40% and M4 17% too resistive, and M3 and M5 a fifth too capacitive,
# so every estimate before extraction read slow. Vias keep the platform's
# values, which are the cut resistances that sign-off sets.
set_layer_rc -layer M2 -resistance 3.31E-02 -capacitance 1.99E-01
set_layer_rc -layer M3 -resistance 3.29E-02 -capacitance 1.26E-01
set_layer_rc -layer M4 -resistance 1.73E-02 -capacitance 1.77E-01
set_layer_rc -layer M5 -resistance 1.87E-02 -capacitance 1.39E-01
set_layer_rc -layer M6 -resistance 1.07E-02 -capacitance 1.61E-01
set_layer_rc -layer M7 -resistance 1.10E-02 -capacitance 1.51E-01

# ----------------------------------------------------------------------------
# Unrouted wires
# ----------------------------------------------------------------------------

# Signal wires take the mean of the fitted layers over all of run 016's
# routed wire. The platform prices clock wires at 51 ohm/um, and the tree
# is routed from M5 up.
set_wire_rc -signal -resistance 2.12E-02 -capacitance 1.57E-01
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Bump mesh
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, so drop analysis stops
# (PSM-0021). These are the extraction rules' values in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
