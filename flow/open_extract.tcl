# ============================================================================
# open_extract.tcl
# Final extraction with OpenRCX, as sign-off extracts
# ============================================================================

# The cut resistances come from the layer file, which needs the library's
# units, so the slow corner's views are read first.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# The final report extracts 6_final.def, the ECO round its own DEF
set def  $::env(RESULTS_DIR)/6_final.def
set spef $::env(RESULTS_DIR)/6_final.spef
if {[info exists ::env(EXTRACT_DEF)]} {
  set def  $::env(EXTRACT_DEF)
  set spef $::env(EXTRACT_SPEF)
}
read_def $def

source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
