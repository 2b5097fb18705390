# ============================================================================
# power_runs.tcl
# Power of the routed netlist over one activity window
# ============================================================================

proc stop {message} {
  puts "FAIL  $message"
  puts "power_runs FAIL"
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

if {[info commands ord::get_db_block] eq ""} {
  stop "the names are restored through the database, so this runs in openroad"
}
foreach name {MULLAN_NETLIST MULLAN_SPEF MULLAN_SDC MULLAN_NAMES MULLAN_SAIF} {
  readable [setting $name]
}

# ----------------------------------------------------------------------------
# Design at SS
# ----------------------------------------------------------------------------

foreach library [setting MULLAN_LIBS] {
  if {[catch {read_liberty [readable $library]} message]} {
    stop "Liberty $library: $message"
  }
}
foreach lef [setting MULLAN_LEFS] {
  read_lef [readable $lef]
}
read_verilog [readable [setting MULLAN_NETLIST]]
link_design [setting MULLAN_TOP]
if {[catch {read_spef [readable [setting MULLAN_SPEF]]} message]} {
  stop "SPEF: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc [readable [setting MULLAN_SDC]]} message]} {
  stop "SDC: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The simulated netlist had its escaped names made plain, because read_saif
# cannot parse a '/' inside a name. The same objects carry the plain names
# while the SAIF is read, and get their own back afterwards.
set block [ord::get_db_block]
set renamed {}
set names [open [readable [setting MULLAN_NAMES]]]
while {[gets $names line] >= 0} {
  lassign [split $line " "] old new
  set stored [string map {/ \\/ [ \\[ ] \\]} $old]
  set instance [$block findInst $stored]
  if {$instance ne "NULL"} {
    $instance rename $new
    lappend renamed $instance $stored
    continue
  }
  set net [$block findNet $stored]
  if {$net ne "NULL"} {
    $net rename $new
    lappend renamed $net $stored
    continue
  }
  close $names
  stop "$old of the simulated netlist is not in the routed netlist"
}
close $names

set activity [readable [setting MULLAN_SAIF]]
if {[catch {read_saif -scope [setting MULLAN_SCOPE] $activity} message]} {
  stop "SAIF: $message"
}
foreach {object stored} $renamed {
  $object rename $stored
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $macros] == 0} {
  stop "no SRAM macro in the netlist"
}

set channel [open $report w]
puts $channel "== window [file tail $activity], [expr {[llength $renamed] / 2}] names made plain while it was read"
puts $channel "== activity"
close $channel
report_activity_annotation >> $report
set channel [open $report a]
puts $channel "== design"
close $channel
report_power -digits 6 >> $report
set channel [open $report a]
puts $channel "== macros"
close $channel
report_power -instances $macros -digits 6 >> $report
set channel [open $report a]
puts $channel "== end"
close $channel

puts "power_runs: [file tail $activity] reported in $report"
exit 0
