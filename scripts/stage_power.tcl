# ============================================================================
# stage_power.tcl
# Power of a saved layout stage under the activity of a routed run
# ============================================================================

# Judges clock-tree ideas before routing. The stage is timed at SS with
# placement parasitics, and the activity of an earlier routed run's window
# is read onto the cells that kept their names; new cells, such as the
# buffers of a new tree, take the activity that the timer propagates to
# them. The figures are estimates for comparing trees, not sign-off ones.
#
# Settings (environment): MULLAN_LIBS, MULLAN_ODB, MULLAN_SDC, MULLAN_NAMES
# (old and plain names, as power_files.py writes them), MULLAN_SAIF,
# MULLAN_SCOPE, MULLAN_REPORT, MULLAN_RC (the layer file).

proc stop {message} {
  puts "FAIL  $message"
  puts "stage_power FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "file $path not found"
  }
  return $path
}

set report [setting MULLAN_REPORT]
file delete -force $report

foreach library [setting MULLAN_LIBS] {
  if {[catch {read_liberty [readable $library]} message]} {
    stop "Liberty $library: $message"
  }
}
read_db [readable [setting MULLAN_ODB]]
set ::clock_tree_built 1
if {[catch {read_sdc [readable [setting MULLAN_SDC]]} message]} {
  stop "SDC: $message"
}
set_propagated_clock [all_clocks]
source [readable [setting MULLAN_RC]]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Names with a '/' are made plain while the SAIF is read, as in the
# routed run; names that this stage no longer has are counted.
set block [ord::get_db_block]
set renamed {}
set missing 0
set names [open [readable [setting MULLAN_NAMES]]]
while {[gets $names line] >= 0} {
  lassign [split $line " "] old new
  set stored [string map {/ \\/ [ \\[ ] \\]} $old]
  set object [$block findInst $stored]
  if {$object eq "NULL"} {
    set object [$block findNet $stored]
  }
  if {$object eq "NULL"} {
    incr missing
    continue
  }
  $object rename $new
  lappend renamed $object $stored
}
close $names
if {[catch {read_saif -scope [setting MULLAN_SCOPE] [readable [setting MULLAN_SAIF]]} message]} {
  stop "SAIF: $message"
}
foreach {object stored} $renamed {
  $object rename $stored
}

set channel [open $report w]
puts $channel "== stage [file tail [setting MULLAN_ODB]], window [file tail [setting MULLAN_SAIF]]"
puts $channel "== names made plain [expr {[llength $renamed] / 2}], not in this stage $missing"
close $channel
report_activity_annotation >> $report
report_power -digits 6 >> $report
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr buffers
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set units [[$block getTech] getDbUnitsPerMicron]
set channel [open $report a]
puts $channel [format "== clock buffers %d, %.1f um2" $buffers [expr {$area / $units / $units}]]
puts $channel "== end"
close $channel
puts "stage_power: [file tail [setting MULLAN_ODB]] reported in $report"
exit 0
