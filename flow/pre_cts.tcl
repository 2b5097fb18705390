# ============================================================================
# pre_cts.tcl
# Clock wires and SRAM clock gates before the tree
# ============================================================================

# Estimates for the tree on M5, where its routes are kept
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# The SRAMs stay on their wrappers' gates, so the builder balances each
# macro clock pin through its gate like any gated register. The RVT x1
# gates took 85 ps into a macro clock pin at the fast corner, with a slew
# of 190 ps, so each is sized up to an LVT x4 first.
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend macro_gates [[$driver getInst] getName]
    }
  }
}

foreach gate $macro_gates {
  replace_cell [get_cells $gate] [lindex [get_lib_cells */ICGx4_ASAP7_75t_L] 0]
}
puts "pre_cts: [llength $macro_gates] SRAM clock gates sized up"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk.tcl]

# ----------------------------------------------------------------------------
# Clock-path limit during the build
# ----------------------------------------------------------------------------

# The builder reads the SDC's clock-path limit of 80 ps besides its own
# -max_slew, and with it built a tree that cost 0.20 mW more at SS in idle
# and at quarter load by the stage estimate (trials tB and tC of record 025,
# from the same placement). It builds to its own leaf target alone, and
# post_cts.tcl reads the SDC again, limit included, and sizes up each net
# above the leaves that passes 72 ps by the estimate; make clock-tree holds
# every pin of the routed tree to the limit.
set_max_transition -clock_path 320 [all_clocks]
puts "pre_cts: the builder works to its -max_slew alone; post_cts.tcl restores the SDC's limit"
