# ============================================================================
# final_rc.tcl
# Final parasitics from OpenRCX, read for each corner
# ============================================================================

# The router's own extraction of run 016 read 9.6% more capacitance than
# sign-off's from the same rules (26% on nets mostly on M2), and put the
# slow corner's setup slack 22.7 ps below sign-off's. Its SPEF is kept
# beside the result, and OpenRCX extracts the final DEF again as sign-off
# does. The figures and the metrics are then taken once more.
set spef $::env(RESULTS_DIR)/6_final.spef
file rename -force $spef $::env(RESULTS_DIR)/6_final_router.spef
exec $::env(EXTRACT_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] open_extract.tcl] >& $::env(LOG_DIR)/6_extract.log

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

foreach corner $::env(CORNERS) {
  puts [format "final_rc: %-5s setup WNS %8.2f  hold WNS %8.2f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "final_rc: setup TNS %9.2f  hold TNS %9.2f" [total_negative_slack -max] [total_negative_slack -min]]

report_metrics 6 "finish"
