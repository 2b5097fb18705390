# ============================================================================
# power_breakdown.tcl
# Power of every instance of the routed netlist over one activity window
# ============================================================================
# Reads the design as power_runs.tcl does (SS Liberty, the routed netlist,
# its SPEF, the functional SDC and one window's SAIF), then writes one line
# for each instance: name, cell, internal, switching and leakage power in
# watts, whether it drives a clock net, and the net on its clock pin.
# scripts/power_breakdown.py sorts the lines into classes.
#
# Settings (environment): MULLAN_LIBS, MULLAN_LEFS, MULLAN_NETLIST,
# MULLAN_TOP, MULLAN_SPEF, MULLAN_SDC, MULLAN_NAMES, MULLAN_SAIF,
# MULLAN_SCOPE, MULLAN_TABLE (the output).

proc stop {message} {
  puts "FAIL  $message"
  puts "power_breakdown FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

# The clock-net search hands out database nets, the timer its own.
proc net_name {net} {
  if {[catch {get_full_name $net} name]} {
    set name [$net getName]
  }
  return $name
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "file $path not found"
  }
  return $path
}

set table [setting MULLAN_TABLE]
file delete -force $table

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
# Activity, read as power_runs.tcl reads it
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set renamed {}
set names [open [readable [setting MULLAN_NAMES]]]
while {[gets $names line] >= 0} {
  lassign [split $line " "] old new
  set stored [string map {/ \\/ [ \\[ ] \\]} $old]
  set object [$block findInst $stored]
  if {$object eq "NULL"} {
    set object [$block findNet $stored]
  }
  if {$object eq "NULL"} {
    close $names
    stop "$old of the simulated netlist is not in the routed netlist"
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

# ----------------------------------------------------------------------------
# First pass: every instance
# ----------------------------------------------------------------------------

set corner [sta::cmd_scene]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [net_name $net] 1
}
if {[dict size $clock_nets] == 0} {
  stop "no clock net found"
}

set rows [dict create]
set count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[catch {sta::instance_power $cell $corner} power]} {
    stop "no power for $name: $power"
  }
  lassign $power internal switching leakage
  set drives_clock 0
  set clock_net "-"
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {$pin in {"" NULL}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set net_name [get_full_name $net]
    set direction [get_property $pin direction]
    if {$direction eq "output" && [dict exists $clock_nets $net_name]} {
      set drives_clock 1
    }
    if {$direction eq "input" && [get_property $pin lib_pin_name] eq "CLK"} {
      set clock_net $net_name
    }
  }
  dict set rows $name [list $master $internal $switching $leakage $drives_clock $clock_net]
  incr count
}
puts "power_breakdown: $count instances, [dict size $clock_nets] clock nets"

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set channel [open $table w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tdrives_clock\tclock_net"
dict for {name row} $rows {
  puts $channel [join [list $name {*}$row] "\t"]
}
close $channel
puts "power_breakdown: $table written"
exit 0
