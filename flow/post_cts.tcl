# ============================================================================
# post_cts.tcl
# Constraints against the built tree, then repair
# ============================================================================

source [file join [file dirname [info script]] scan_restitch.tcl]

# Port delays count from the mean arrival of the built tree, so the SDC
# is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(MULLAN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
