# ============================================================================
# trunk_routing.tcl
# Layer range of the clock trunk for the router
# ============================================================================

# Sourced by flow/clock_trunk.tcl with trunk_net and trunk_layers set.
set_net_routing -layers $trunk_layers [get_nets $trunk_net]
