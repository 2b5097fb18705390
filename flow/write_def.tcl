# ============================================================================
# write_def.tcl
# DEF and Verilog of one saved stage
# ============================================================================

read_db $::env(MULLAN_ODB)
write_def $::env(MULLAN_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(MULLAN_VERILOG)
