# ============================================================================
# timing_report.tcl
# Slow-corner timing and congestion of a placed stage
# ============================================================================

foreach lib $::env(MULLAN_LIBS) {
  read_liberty $lib
}
read_db $::env(MULLAN_ODB)
read_sdc $::env(MULLAN_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement
set out $::env(MULLAN_REPORTS)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns > $out/tns.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $out/worst_paths.txt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format json > $out/paths.json
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends.txt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
