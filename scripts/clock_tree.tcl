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

# Slew limit at the registers' and macros' clock pins in ps at this
# corner, or none
set sink_slew_limit [setting MULLAN_SINK_SLEW]
if {$sink_slew_limit ne "none" && ![string is double -strict $sink_slew_limit]} {
  stop "MULLAN_SINK_SLEW must be a number of ps or none, not $sink_slew_limit"
}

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
# its SE or ENA pin at 1, so such an SDC fails here.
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

# kind_of PIN: port, buffer, gate, register, macro or other
proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [$pin instance] liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    return other
  }
  if {[get_property $cell is_memory]} {
    return macro
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  if {[string match ICG* [get_name $cell]]} {
    return gate
  }
  set port [$pin liberty_port]
  if {$port ne "NULL" && [get_property $port is_register_clock]} {
    return register
  }
  return other
}

# Every pin of the clock network is read, inputs and outputs alike.
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend network $pin
  }
}
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    lappend network [sta::get_port_pin $port]
  }
}

set kinds {port buffer gate register macro other}
foreach kind $kinds {
  dict set by_kind $kind {}
}
foreach pin $network {
  dict lappend by_kind [kind_of $pin] $pin
}
foreach kind $kinds {
  puts [format "pins  %-8s %-3s %-8s %6d" $mode $corner $kind [llength [dict get $by_kind $kind]]]
}
foreach kind {buffer gate register macro} {
  if {[llength [dict get $by_kind $kind]] == 0} {
    verdict 0 [format "pins       %-8s %-3s no %s pin found in the clock network" $mode $corner $kind]
  }
}

# Every clock gate must show both its CLK and its GCLK pin in the network,
# and every macro its clock pin, or the figures below leave them out.
set in_network {}
foreach pin $network {
  dict set in_network [get_full_name $pin] 1
}
set expected {gate 0 macro 0}
set missing {gate {} macro {}}
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    continue
  }
  if {[string match ICG* [get_name $cell]]} {
    set kind gate
    set names {CLK GCLK}
  } elseif {[get_property $cell is_memory]} {
    set kind macro
    set names {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port is_register_clock]} {
        lappend names [get_name $port]
      }
    }
  } else {
    continue
  }
  foreach name $names {
    dict incr expected $kind
    set full [get_full_name $instance]/$name
    if {![dict exists $in_network $full]} {
      dict lappend missing $kind $full
    }
  }
}
foreach kind {gate macro} {
  set absent [dict get $missing $kind]
  verdict [expr {[dict get $expected $kind] > 0 && [llength $absent] == 0}] \
    [format "coverage   %-8s %-3s %d of %d %s clock pins in the network%s" $mode $corner \
       [expr {[dict get $expected $kind] - [llength $absent]}] [dict get $expected $kind] $kind \
       [expr {[llength $absent] ? " (first missing [lindex $absent 0])" : ""}]]
}

# Every pin is held to the SDC's clock-path max transition of its clock.
# The timer's own slew check (report_check_types) leaves that limit out, so
# it is judged here. The sinks are held to the corner's sink limit as well,
# if one is set.
set reached {}
foreach pin $network {
  foreach clock [clocks_at $pin] {
    dict lappend reached $clock $pin
  }
}

# judge_slew ITEM CLOCK PINS LIMIT: PINS alternate names and slews
proc judge_slew {item clock pins limit} {
  set worst -1.0
  set worst_pin ""
  set over {}
  foreach {pin slew} $pins {
    if {$slew > $limit} {
      lappend over $pin $slew
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  foreach {pin slew} [lrange [lsort -real -decreasing -stride 2 -index 1 $over] 0 39] {
    puts [format "over  %-8s %-3s %7.1f ps  limit %5.1f ps  %s" $clock $::corner $slew $limit $pin]
  }
  verdict [expr {[llength $over] == 0}] \
    [format "%-10s %-8s %-3s %7.1f ps  limit %5.1f ps  (%d pins, %d over, worst %s)" \
       $item $clock $::corner $worst $limit [expr {[llength $pins] / 2}] [expr {[llength $over] / 2}] $worst_pin]
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {![dict exists $clock_slew_limits $name]} {
    verdict 0 [format "slew       %-8s %-3s the SDC of mode %s sets no clock-path max transition" $name $corner $mode]
    continue
  }
  if {![dict exists $reached $name]} {
    verdict 0 [format "slew       %-8s %-3s the clock reaches no pin" $name $corner]
    continue
  }
  set limit [dict get $clock_slew_limits $name]

  set slews {}
  set worst_by_kind {}
  foreach pin [dict get $reached $name] {
    set slew [get_property $pin slew_max]
    set kind [kind_of $pin]
    dict lappend slews $kind [get_full_name $pin] $slew
    if {![dict exists $worst_by_kind $kind] || $slew > [lindex [dict get $worst_by_kind $kind] 0]} {
      dict set worst_by_kind $kind [list $slew [get_full_name $pin]]
    }
  }
  foreach kind $kinds {
    if {[dict exists $worst_by_kind $kind]} {
      lassign [dict get $worst_by_kind $kind] slew pin
      puts [format "worst %-8s %-3s %-8s %7.1f ps  %s" $name $corner $kind $slew $pin]
    }
  }

  judge_slew "slew" $name [concat {*}[dict values $slews]] $limit
  if {$sink_slew_limit ne "none"} {
    set sinks_read {}
    foreach kind {register macro} {
      if {[dict exists $slews $kind]} {
        lappend sinks_read {*}[dict get $slews $kind]
      }
    }
    judge_slew "sink slew" $name $sinks_read $sink_slew_limit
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
