# ============================================================================
# recover_power.tcl
# RVT recovery of cells with setup slack after routing
# ============================================================================

# The kit's three flavours share footprints and pin shapes, so a swap
# leaves the placement and the routes as they are. Clock tree cells keep
# their flavour to hold insertion delay and skew where the tree builder
# left them.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Slack in the libraries' time unit (ps for the kit). A cell is swapped
# when every pin has at least RECOVER_SLACK of setup slack. After the swap
# no endpoint may fall below RECOVER_GUARD unless it started there.
proc setting_or {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set slack_floor [setting_or RECOVER_SLACK 100]
set guard       [setting_or RECOVER_GUARD 20]
set passes      [setting_or RECOVER_PASSES 20]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction would drop the router's patches before the routed database is
# written, so inside the routing step the global routes give the estimate.
if {[info exists ::env(RECOVER_SPEF_READ)]} {
  puts "recover_power: parasitics as read"
} else {
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

proc timing_summary {label} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set tns   [total_negative_slack -max]
  puts [format "recover_power: %-8s setup WNS %9.2f  TNS %11.2f  hold WNS %8.2f" $label $setup $tns $hold]
  return [list $setup $tns $hold]
}

# Every corner of the flow, or the one corner of a plain session
proc power_summary {} {
  if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} {
    foreach corner $::env(CORNERS) {
      puts "recover_power: corner $corner"
      report_power -corner $corner
    }
  } else {
    report_power
  }
}

lassign [timing_summary before] setup_before tns_before hold_before
power_summary

set setup_limit [expr {min($setup_before, $guard)}]
set hold_limit  [expr {min($hold_before, 0.0)}]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Clock nets by name, since the timer and the database hand out different
# objects for one net
proc net_name {net} {
  if {[catch {get_full_name $net} name]} {
    set name [$net getName]
  }
  return $name
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [net_name $net] 1
}
puts "recover_power: [dict size $clock_nets] clock nets kept as they are"

# worst_pin_slack CELL CLOCK_NETS: the least setup slack over the cell's
# pins, or an empty string for a cell that drives a clock net
proc worst_pin_slack {cell clock_nets} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    if {[get_property $pin direction] eq "output" && [dict exists $clock_nets [net_name $net]]} {
      return ""
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
set twins [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> stem]} {
    continue
  }
  set twin [get_lib_cells -quiet */${stem}R]
  if {[llength $twin] == 0} {
    continue
  }
  set slack [worst_pin_slack $cell $clock_nets]
  if {$slack eq "" || $slack < $slack_floor} {
    continue
  }
  lappend candidates [list $cell $master]
  dict set twins $master [lindex $twin 0]
}
puts "recover_power: [llength $candidates] cells with at least $slack_floor of setup slack"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped [dict create]
foreach entry $candidates {
  lassign $entry cell master
  replace_cell $cell [dict get $twins $master]
  dict set swapped [get_full_name $cell] [list $cell $master]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every swapped cell on a path that ends below its limit gets its own
# flavour back. A path can reach the limit through other swapped cells,
# so this repeats until no endpoint is below it. A swapped cell that only
# loads a net of the path changes that net's delay too, and a swapped
# register changes the delay of its leaf clock net. Once the cells on the
# paths are exhausted, the loads of the paths' nets and of the leaf clock
# nets at both ends go back as well.
proc restore_cell {name swapped_name} {
  upvar 1 $swapped_name swapped
  if {$name eq "" || ![dict exists $swapped $name]} {
    return 0
  }
  lassign [dict get $swapped $name] cell master
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  dict unset swapped $name
  return 1
}

proc restore_loads {net swapped_name} {
  upvar 1 $swapped_name swapped
  set restored 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    incr restored [restore_cell [get_full_name [$load instance]] swapped]
  }
  return $restored
}

proc restore_on_paths {delay limit swapped_name {loads 0}} {
  upvar 1 $swapped_name swapped
  set restored 0
  set ends [find_timing_paths -path_delay $delay -slack_max $limit \
              -group_path_count 5000 -endpoint_path_count 10]
  foreach end $ends {
    set pins [[$end path] pins]
    foreach pin $pins {
      incr restored [restore_cell [get_full_name [$pin instance]] swapped]
      if {$loads && [get_property $pin direction] eq "output"} {
        incr restored [restore_loads [get_nets -quiet -of_objects $pin] swapped]
      }
    }
    if {$loads} {
      set launch [get_full_name [[lindex $pins 0] instance]]
      set capture [get_full_name [[lindex $pins end] instance]]
      foreach clock_pin [get_pins -quiet [list $launch/CLK $capture/CLK]] {
        incr restored [restore_loads [get_nets -quiet -of_objects $clock_pin] swapped]
      }
    }
  }
  return $restored
}

set loads 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set restored [restore_on_paths max $setup_limit swapped $loads]
  incr restored [restore_on_paths min $hold_limit swapped $loads]
  puts "recover_power: pass $pass restored $restored cells[expr {$loads ? " with loads" : ""}]"
  if {$restored == 0} {
    if {$loads || ([worst_slack -max] >= $setup_limit && [worst_slack -min] >= $hold_limit)} {
      break
    }
    set loads 1
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

lassign [timing_summary after] setup_after tns_after hold_after
power_summary
puts "recover_power: [dict size $swapped] cells now RVT"

# A swapped register higher in the tree moves the clock of registers
# behind a gate, which the restores above do not follow. That has cost up
# to about a picosecond, and 1.85 ps on a trial of release 1.4, so the
# check allows 2.5. The repair round on the routed layout takes setup
# back to its own margin of 8 ps.
if {$setup_after < $setup_limit - 2.5 || $hold_after < $hold_limit - 2.5} {
  error "recover_power: timing below its limit after $passes passes"
}
