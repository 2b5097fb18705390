# ============================================================================
# scan_swap.tcl
# Scan flops in place of plain ones, clock gates on test_mode
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# The kit's scan flop has the pins of the plain one and SE and SI, which
# the database does not swap in place, so each flop is made anew under
# its own name. SI stays open until the chains are stitched. The flops
# with an asynchronous clear have no scan twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
set cleared [llength [lsearch -all -glob $masters DFFASRHQNx1_*]]
set plain [expr {[llength [lsearch -all -glob $masters DFF*]] - $cleared}]
utl::report "Scan swap: $swapped flops, $cleared flops with a clear kept, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 901 "plain flops are left after the scan swap"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. In shift
# mode test_mode must hold every gate open, so their SE pins join it.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $test_mode} {
    $enable disconnect
    $enable connect $test_mode
    incr joined
  }
}

set dropped 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr dropped
  }
}
utl::report "Scan swap: $joined clock gates joined to test_mode, $dropped tie cells dropped"
