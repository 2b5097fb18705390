# ============================================================================
# clock_trunk.tcl
# Clock trunk from the clk pin to the centre of the logic band
# ============================================================================

# The clk pin stands at the south-west corner, and the logic band lies
# below the macro row. A buffer beside the pin drives a trunk wire on M6
# and M7, at twice the width and spacing of those layers, to a second
# buffer at the centre of the band. The tree builder then builds the tree
# from the net of that second buffer, which takes every load of the pin.
#
# Settings (environment, all optional):
#   CLOCK_TRUNK_PORT    clock pin                     (clk)
#   CLOCK_TRUNK_CELL    trunk buffers                 (BUFx12f_ASAP7_75t_L)
#   CLOCK_CENTRE_CELL   the buffer at the centre      (CLOCK_TRUNK_CELL)
#   CLOCK_TRUNK_LAYERS  layers of the trunk wire      (M6-M7)

proc trunk_setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set trunk_port   [trunk_setting CLOCK_TRUNK_PORT clk]
set trunk_cell   [trunk_setting CLOCK_TRUNK_CELL BUFx12f_ASAP7_75t_L]
set centre_cell  [trunk_setting CLOCK_CENTRE_CELL $trunk_cell]
set trunk_layers [trunk_setting CLOCK_TRUNK_LAYERS M6-M7]

set trunk_block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
if {$trunk_master eq "NULL"} {
  error "clock_trunk: no cell $trunk_cell"
}
set centre_master [[ord::get_db] findMaster $centre_cell]
if {$centre_master eq "NULL"} {
  error "clock_trunk: no cell $centre_cell"
}
set trunk_bterm [$trunk_block findBTerm $trunk_port]
if {$trunk_bterm eq "NULL"} {
  error "clock_trunk: no pin $trunk_port"
}
set trunk_net [$trunk_bterm getNet]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# The pin's own place, and the band's centre: half the die's width, and
# half the height below the lowest macro.
set trunk_units [[$trunk_block getTech] getDbUnitsPerMicron]
set pin_box [$trunk_bterm getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set die [$trunk_block getDieArea]
set band_top [$die yMax]
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + $band_top) / 2}]

# ----------------------------------------------------------------------------
# Buffers and nets
# ----------------------------------------------------------------------------

# Every load of the pin moves to the net of the centre buffer.
set trunk_loads [$trunk_net getITerms]
set trunk_root [odb::dbNet_create $trunk_block ${trunk_port}_trunk_root]
set trunk_wire [odb::dbNet_create $trunk_block ${trunk_port}_trunk]
foreach net [list $trunk_root $trunk_wire] {
  $net setSigType CLOCK
}
foreach iterm $trunk_loads {
  $iterm disconnect
  $iterm connect $trunk_root
}

set entry  [odb::dbInst_create $trunk_block $trunk_master ${trunk_port}_trunk_entry]
set centre [odb::dbInst_create $trunk_block $centre_master ${trunk_port}_trunk_centre]
[$entry findITerm A] connect $trunk_net
[$entry findITerm Y] connect $trunk_wire
[$centre findITerm A] connect $trunk_wire
[$centre findITerm Y] connect $trunk_root

# The entry buffer stands a row above the pin, the other at the centre.
# Detailed placement makes both legal.
set row_height [[[lindex [$trunk_block getRows] 0] getSite] getHeight]
$entry setLocation [expr {max([$die xMin], $pin_x - [$trunk_master getWidth] / 2)}] \
                   [expr {max([$die yMin], $pin_y + $row_height)}]
$centre setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
foreach inst [list $entry $centre] {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# OpenROAD's router has no layer range for one net, so the router's own
# command for it comes from the hook that CLOCK_TRUNK_ROUTING_HOOK names.
# It reads trunk_net and trunk_layers.
#
# The trunk is three tracks wide. At double width its far end read up to
# 80.6 ps at SS, over the SDC's clock-path limit of 80 ps, when the router
# put most of the trunk's 2 kohm near the centre buffer. At triple width
# the trunk's end is no longer the tree's worst pin at SS.
create_ndr -name clock_trunk_rule -width *3 -spacing *2
assign_ndr -ndr clock_trunk_rule -net [$trunk_wire getName]
set trunk_net [$trunk_wire getName]
if {[info exists ::env(CLOCK_TRUNK_ROUTING_HOOK)] && $::env(CLOCK_TRUNK_ROUTING_HOOK) ne ""} {
  source $::env(CLOCK_TRUNK_ROUTING_HOOK)
} else {
  puts "clock_trunk: no routing hook, so the trunk's layers are left to the router"
}
set_dont_touch [get_cells [list [$entry getName] [$centre getName]]]
set_dont_touch [get_nets [$trunk_wire getName]]

puts [format "clock_trunk: %s from (%.1f, %.1f) to (%.1f, %.1f) um on %s, %d loads on %s" \
  [$trunk_wire getName] [expr {double($pin_x) / $trunk_units}] [expr {double($pin_y) / $trunk_units}] \
  [expr {$centre_x / double($trunk_units)}] [expr {$centre_y / double($trunk_units)}] $trunk_layers \
  [llength $trunk_loads] [$trunk_root getName]]
