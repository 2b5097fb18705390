# ============================================================================
# dont_use.tcl
# Cell list in force from the floorplan's repair on
# ============================================================================

# The flow's repair at the floorplan runs before its own set_dont_use, and
# left most cells in RVT (run 001).
set_dont_use $::env(DONT_USE_CELLS)
