# ============================================================================
# eco_wiring.tcl
# Wiring check of the ECO round for the router
# ============================================================================

# Sourced by flow/eco.tcl after fill, which reads wiring_faults.
set wiring_faults [check_wiring]
