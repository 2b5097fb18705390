# ============================================================================
# layer_rc.tcl
# Resistance of the bump mesh layers
# ============================================================================

# The platform gives M8 and M9 no resistance, so drop analysis stops
# (PSM-0021). These are the extraction rules' values in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
