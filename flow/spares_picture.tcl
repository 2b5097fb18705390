# ============================================================================
# spares_picture.tcl
# Layout picture of the spare cells and macros
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(MULLAN_DEF)

# save_image fails under -gui on this machine, and without it nothing can
# be highlighted. The other standard cells are taken out of the session
# instead, so that the spares stand alone beside the macros.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

set resolution 0.1
if {[info exists ::env(MULLAN_RESOLUTION)]} {
  set resolution $::env(MULLAN_RESOLUTION)
}
set options {}
foreach kind {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
save_image -resolution $resolution {*}$options $::env(MULLAN_PNG)
