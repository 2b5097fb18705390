# ============================================================================
# tapcell.tcl
# Taps and end caps, rows cut out of the channels
# ============================================================================

# Row pieces under 10 um wide are dropped, which clears the macro channels
# (8 um less the halos) of rows. They would take no tap there anyway.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 10
