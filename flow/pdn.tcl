# ============================================================================
# pdn.tcl
# Power grid from the cell rails to the bump mesh
# ============================================================================

source [file join [file dirname [info script]] layer_rc.tcl]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# core straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# coarse mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7

# Bump mesh. Each rail's bumps stand 50 um apart both ways, VDD and VSS
# 25 um apart, so each strap lies under a row or column of bumps. The
# bump grid is centred on the core, a further half step in where the
# outer straps would reach the edge.
set core [ord::get_db_core]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set bump_pitch 50.0
set strap_width 1.6
proc bump_offset {length pitch} {
  set offset [expr {fmod($length, $pitch / 2) / 2}]
  expr {$offset < 2.0 ? $offset + $pitch / 4 : $offset}
}
set column_offset [bump_offset [expr {([$core xMax] - [$core xMin]) / double($unit)}] $bump_pitch]
set row_offset [bump_offset [expr {([$core yMax] - [$core yMin]) / double($unit)}] $bump_pitch]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$bump_pitch / 2 - $strap_width}] \
  -pitch $bump_pitch -offset $row_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$bump_pitch / 2 - $strap_width}] \
  -pitch $bump_pitch -offset $column_offset -starts_with POWER

# Second set of M8 straps halfway between the rows of bumps, ground first,
# and one ground strap along the south edge. Below the first row of VSS
# bumps the M9 straps otherwise end, and the current of the south band
# reaches them over M5 and M7 alone.
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$bump_pitch / 2 - $strap_width}] \
  -pitch $bump_pitch -offset [expr {$row_offset + $bump_pitch / 4}] -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $bump_pitch \
  -offset [expr {($row_offset - $strap_width / 2) / 2}] -number_of_straps 1 -nets VSS

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Spaced cuts: pdngen's default arrays break the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run on M4. The core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
