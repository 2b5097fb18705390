# ============================================================================
# views_block.tcl
# Netlist, parasitics and constraints of the block read back
# ============================================================================

set out $::env(MULLAN_VIEWS)
set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

foreach lef $::env(MULLAN_LEFS) {
  read_lef $lef
}
foreach library $::env(MULLAN_LIBS) {
  read_liberty $library
}
if {[catch {read_verilog $out/mullan_rxe.v; link_design mullan_rxe} message]} {
  verdict 0 "netlist: $message"
  exit 1
}
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set macros [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
verdict [expr {$instances > 0 && $macros == 10}] \
  "netlist links: $instances instances, $macros macros, [llength [$block getBTerms]] ports"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The corners share one extraction, so each file must annotate every net
foreach corner {SS TT FF} {
  set spef $out/mullan_rxe_$corner.spef
  if {[catch {read_spef $spef} message]} {
    verdict 0 "spef   $corner: $message"
    continue
  }
  # Drivers on nets without loads, such as the unused carry outputs of
  # adders, carry no wire and are left out of the count.
  with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    verdict 0 "spef   $corner: no annotation report"
    continue
  }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *unannotated* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  verdict [expr {[llength $missing] == 0}] \
    "spef   $corner: [llength $missing] unannotated drivers with loads ($listed without)[expr {[llength $missing] ? ", [lrange $missing 0 4]" : ""}]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach mode {func shift} clocks {{clk ctl_clk} {scan_clk}} {
  if {[catch {read_sdc -mode $mode $out/mullan_rxe_$mode.sdc} message]} {
    verdict 0 "sdc    $mode: $message"
    continue
  }
  set_mode $mode
  set found [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
  verdict [expr {$found eq [lsort $clocks]}] "sdc    $mode: clocks $found"
}

if {$failures} {
  exit 1
}
