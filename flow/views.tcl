# ============================================================================
# views.tcl
# Hand-off views of the routed block at one corner
# ============================================================================

set corner $::env(MULLAN_CORNER)
set out    $::env(MULLAN_VIEWS)
set spef   $out/mullan_rxe.spef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(MULLAN_LIBS) {
  read_liberty $library
}

set layout $::env(MULLAN_LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(MULLAN_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# The SDC is a copy of the final one without set_driving_cell, because
# write_timing_model adds the port driver's delay to every arc and the
# driver names the slow library.
read_sdc $::env(MULLAN_SDC)

# ----------------------------------------------------------------------------
# Extraction, abstract and netlist
# ----------------------------------------------------------------------------

# Only the first session extracts. The rules hold one model, so the
# parasitics are the same at every corner and the others read its SPEF.
if {$::env(MULLAN_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(MULLAN_RCX_RULES)
  write_spef $spef

  write_abstract_lef -bloat_occupied_layers $out/mullan_rxe.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mullan_rxe.v
}

read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name mullan_rxe_$corner -cell_name mullan_rxe $out/mullan_rxe_$corner.lib
