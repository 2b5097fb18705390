# ============================================================================
# eco_common.tcl
# Procedures shared by the ECO rounds
# ============================================================================

proc eco_setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

# ----------------------------------------------------------------------------
# Parasitics and figures
# ----------------------------------------------------------------------------

# One extraction serves every corner, but each corner reads it on its own,
# because a single read_spef left fast-corner hold 6 ps off sign-off.
# The router's own extractor reads about 10% more capacitance than
# sign-off's from the same rules (run 018), so the DEF is extracted by
# OpenRCX in a session of its own, as the final report does.
proc extract_for_corners {name} {
  write_def $::reports_dir/$name.def
  set ::env(EXTRACT_DEF)  $::reports_dir/$name.def
  set ::env(EXTRACT_SPEF) $::reports_dir/$name.spef
  exec $::env(EXTRACT_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(MULLAN_ROOT)/flow/open_extract.tcl >& $::reports_dir/$name.extract.log
  unset ::env(EXTRACT_DEF) ::env(EXTRACT_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::reports_dir/$name.spef
  }
}

proc figures {} {
  set values [dict create \
    setup_wns [worst_slack -max] \
    setup_tns [total_negative_slack -max] \
    hold_wns  [worst_slack -min] \
    hold_tns  [total_negative_slack -min] \
    slew      [sta::max_slew_violation_count] \
    cap       [sta::max_capacitance_violation_count]]
  foreach corner $::env(CORNERS) {
    dict set values corner $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return $values
}

proc report_figures {label values} {
  puts [format "eco: %-7s setup WNS %8.2f  TNS %9.2f  hold WNS %8.2f  TNS %9.2f  slew %4d  cap %4d" \
    $label [dict get $values setup_wns] [dict get $values setup_tns] \
    [dict get $values hold_wns] [dict get $values hold_tns] \
    [dict get $values slew] [dict get $values cap]]
  dict for {corner slacks} [dict get $values corner] {
    puts [format "eco: %-7s   %-5s setup WNS %8.2f  hold WNS %8.2f" $label $corner {*}$slacks]
  }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

proc destroy_wire {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# A pin without an access point (DRT-1231) can stop the router on a net
# that no edit touched. The nets on the named instances lose their wires
# too, and the route is run again.
proc blocked_nets {block message} {
  set nets {}
  foreach word [regexp -all -inline {[^\s'\"`,;()]+} $message] {
    set inst [$block findInst $word]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub {/[^/]*$} $word ""]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

proc eco_detailed_route {block route_args retries} {
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {![string match *1231* $message] || $attempt >= $retries} {
      error "eco: detailed_route failed: $message"
    }
    set nets [blocked_nets $block $message]
    if {[llength $nets] == 0} {
      error "eco: DRT-1231 names no instance of the design: $message"
    }
    set cleared 0
    foreach name $nets {
      incr cleared [destroy_wire $block $name]
    }
    puts "eco: DRT-1231, wires of $cleared more nets removed, routing again"
  }
}
