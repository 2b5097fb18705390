# ============================================================================
# clock_tree.tcl
# Insertion delay, skew and slew of the clock tree
# ============================================================================

set failures 0
set results 0

proc verdict {ok line} {
  incr ::results
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $line]
}

proc stop {message} {
  puts "FAIL  $message"
  puts "clock_tree FAIL"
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

set corner [setting MULLAN_CORNER]
set mode [setting MULLAN_MODE]

# name, insertion limit and skew limit in ps, for each clock
set clock_limits [setting MULLAN_CLOCKS]
if {[llength $clock_limits] % 3 != 0} {
  stop "MULLAN_CLOCKS must hold name, insertion limit and skew limit for each clock"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library [setting MULLAN_LIBS] {
  if {[catch {read_liberty [readable $library]} message]} {
    stop "Liberty $library: $message"
  }
}

if {[info exists ::env(MULLAN_DEF)] && $::env(MULLAN_DEF) ne ""} {
  if {[info commands read_def] eq ""} {
    stop "a DEF needs openroad, sta reads MULLAN_NETLIST"
  }
  foreach lef [setting MULLAN_LEFS] {
    read_lef [readable $lef]
  }
  read_def [readable $::env(MULLAN_DEF)]
} else {
  read_verilog [readable [setting MULLAN_NETLIST]]
  link_design [setting MULLAN_TOP]
}

if {[catch {read_spef [readable [setting MULLAN_SPEF]]} message]} {
  stop "SPEF: $message"
}

# The SDC is read through a wrapper of set_max_transition, which keeps the
# clock-path limits, because OpenSTA has no command that returns them.
set clock_slew_limits {}
rename ::sta::set_max_transition ::sta::set_max_transition_from_sdc
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set value [lindex [lsearch -inline -all -not -regexp [lrange $args 0 end-1] {^-}] 0]
    foreach clock [get_clocks -quiet $objects] {
      dict set ::clock_slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list ::sta::set_max_transition_from_sdc {*}$args]
}
catch {rename ::set_max_transition ""}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

set ::clock_tree_built 1
if {[catch {read_sdc [readable [setting MULLAN_SDC]]} message]} {
  stop "SDC: $message"
}

# The shift SDC's case analysis on test_mode is taken off again for this
# measurement. Held at 1 it leaves the kit's clock gates only falling-edge
# arcs in the timer, so most sinks would show no rising clock edge.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

puts "clock_tree corner $corner mode $mode"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising transition at a pin, in ps from the launching
# edge at the clock source, for every clock that reaches the pin.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \^max (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc clocks_at {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ [v^]max (\S+) [v^] \(clock} [[$paths next] tag] -> clock] && $clock ni $found} {
        lappend found $clock
      }
    }
    $paths finish
  }
  return $found
}

# Clock gates and dividers drive the tree and are not sinks of it. Macro
# clock pins count, because the tree must balance them with the flops.
# A sink that the clock reaches with no rising edge cannot be measured. The
# kit's clock gate leaves only falling-edge arcs when case analysis holds
# its SE pin at 1, so a shift SDC that sets test_mode shows this.
set sinks {}
set falling_only {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set drives_clock 0
  foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  set rising [arrivals $pin]
  dict for {clock time} $rising {
    dict set sinks $clock [get_full_name $pin] $time
  }
  foreach clock [clocks_at $pin] {
    if {![dict exists $rising $clock]} {
      dict lappend falling_only $clock [get_full_name $pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

foreach {clock insertion_limit skew_limit} $clock_limits {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "clock $clock is not defined in mode $mode"
  }
  if {![dict exists $sinks $clock] || [dict size [dict get $sinks $clock]] == 0} {
    stop "clock $clock reaches no register in mode $mode"
  }
  if {[dict exists $falling_only $clock]} {
    set missing [dict get $falling_only $clock]
    verdict 0 [format "edges      %-8s %-3s %d sinks see no rising edge in the timer (first %s)" \
                 $clock $corner [llength $missing] [lindex $missing 0]]
  }
  set pins [dict get $sinks $clock]
  set ordered [lsort -real -stride 2 -index 1 $pins]
  lassign [lrange $ordered 0 1] earliest_pin earliest
  lassign [lrange $ordered end-1 end] latest_pin latest
  set count [dict size $pins]

  verdict [expr {$latest <= $insertion_limit}] \
    [format "insertion  %-8s %-3s %7.1f ps  limit %5.1f ps  (%d sinks, latest %s)" \
       $clock $corner $latest $insertion_limit $count $latest_pin]
  verdict [expr {$latest - $earliest <= $skew_limit}] \
    [format "skew       %-8s %-3s %7.1f ps  limit %5.1f ps  (earliest %.1f ps at %s)" \
       $clock $corner [expr {$latest - $earliest}] $skew_limit $earliest $earliest_pin]
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# Every pin of the clock network is read: buffer, inverter, gate and mux
# pins as well as the sinks.
if {[dict size $clock_slew_limits] == 0} {
  puts "note  the SDC of mode $mode sets no clock-path max transition, so slew is not judged"
} else {
  set network {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend network $pin
    }
  }
  if {[llength $network] == 0} {
    stop "no clock network pin found in mode $mode"
  }

  set reached {}
  foreach pin $network {
    foreach clock [clocks_at $pin] {
      dict lappend reached $clock $pin
    }
  }

  dict for {clock limit} $clock_slew_limits {
    if {![dict exists $reached $clock]} {
      stop "clock $clock has a clock-path max transition but reaches no pin in mode $mode"
    }
    set worst -1.0
    set worst_pin ""
    set over 0
    set pins [dict get $reached $clock]
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    verdict [expr {$over == 0}] \
      [format "slew       %-8s %-3s %7.1f ps  limit %5.1f ps  (%d pins, %d over, worst %s)" \
         $clock $corner $worst $limit [llength $pins] $over $worst_pin]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$results == 0} {
  stop "nothing was measured"
}
if {$failures > 0} {
  puts "clock_tree FAIL ($failures of $results items)"
  exit 1
}
puts "clock_tree PASS"
exit 0
