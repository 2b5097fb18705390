# ============================================================================
# views_sdc.tcl
# Shift mode SDC of the routed block
# ============================================================================

foreach library $::env(MULLAN_LIBS) {
  read_liberty $library
}
read_db $::env(MULLAN_LAYOUT)
read_spef $::env(MULLAN_SPEF)

# The mode's constraints place the port delays at the mean clock arrival,
# which they find only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(MULLAN_MODE_SDC)

write_sdc $::env(MULLAN_OUT)
