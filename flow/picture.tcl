# ============================================================================
# picture.tcl
# Layout picture of a placed DEF
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(MULLAN_DEF)

# The supply mesh would cover the cells, so it is left out of the picture.
# um per pixel; 0.2372 gives the 1000-pixel picture of the README
set resolution 0.1
if {[info exists ::env(MULLAN_RESOLUTION)]} {
  set resolution $::env(MULLAN_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(MULLAN_PNG)
