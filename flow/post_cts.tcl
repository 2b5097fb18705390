# ============================================================================
# post_cts.tcl
# SRAM clocks, constraints against the built tree, then repair
# ============================================================================

# SRAM clock pins back on their gates
foreach entry $::macro_clock_pins {
  lassign $entry pin net_name
  $pin connect [[ord::get_db_block] findNet $net_name]
}
puts "post_cts: [llength $::macro_clock_pins] SRAM clock pins joined again"

# Port delays count from the mean arrival of the built tree, so the SDC
# is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(MULLAN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
