# ============================================================================
# pre_cts.tcl
# Clock wires and SRAM clock pins before the tree
# ============================================================================

# Estimates for the tree on M5, where its routes are kept
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each macro's clock pin is taken off its wrapper's gate here and joined
# again after the tree (post_cts.tcl), so that the SRAMs get no tree of
# their own and each gate is built as a leaf of the register tree.
set ::macro_clock_pins {}
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list $pin [$net getName]]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend macro_gates [[$driver getInst] getName]
    }
  }
  $pin disconnect
}
set_cts_config -leaf_gates $macro_gates

# The wrappers' RVT x1 gates took 85 ps into a macro clock pin at the fast
# corner, with a slew of 190 ps, so each is sized up to an LVT x4.
foreach gate $macro_gates {
  replace_cell [get_cells $gate] [lindex [get_lib_cells */ICGx4_ASAP7_75t_L] 0]
}
puts "pre_cts: [llength $::macro_clock_pins] SRAM clock pins taken off the tree"
