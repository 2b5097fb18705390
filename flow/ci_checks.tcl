# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks of a placed stage
# ============================================================================

foreach lib $::env(MULLAN_LIBS) {
  read_liberty $lib
}

# OpenSTA alone has no database, so it reads the stage's netlist and
# judges the constraints only.
set layout [expr {[info commands read_db] ne ""}]
if {$layout} {
  read_db $::env(MULLAN_ODB)
} else {
  read_verilog $::env(MULLAN_VERILOG)
  link_design $::env(MULLAN_TOP)
}
set failures 0

proc result {name passed detail} {
  upvar #0 failures failures
  puts "CHECK $name: [expr {$passed ? {pass} : {FAIL}}] $detail"
  if {!$passed} {
    incr failures
  }
}

proc finish {scope} {
  if {$::failures > 0} {
    puts "FAIL $::failures checks"
    exit 1
  }
  puts "PASS $scope checks"
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

with_output_to_variable text {
  read_sdc $::env(MULLAN_SDC)
}
puts -nonewline $text
set unmatched [regexp -all -line {^(\[WARNING STA-|Warning: )} $text]
result "constraints of [file tail $::env(MULLAN_SDC)]" [expr {$unmatched == 0}] "$unmatched warnings while reading"

# check_setup lists an endpoint that only unclocked ports reach, such as
# the first stage of a reset synchroniser, even where set_max_delay bounds
# it. Such an endpoint passes only if every startpoint that reaches it has
# a bounded path to it.
proc bounded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set starts [expr {$pin eq "" ? {} : [get_fanin -to $pin -startpoints_only -flat]}]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    set ends [find_timing_paths -from $start -to $pin -path_delay max]
    if {[llength $ends] == 0 || ![[lindex $ends 0] is_path_delay]} {
      return 0
    }
  }
  return 1
}

with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
}
puts -nonewline $text

# The timer prints each finding as a plain "Warning:" line and lists its
# pins below it.
set listed {}
foreach line [split $text \n] {
  if {[regexp {^(\[WARNING|Warning)} $line]} {
    set heading $line
    dict set listed $heading {}
  } elseif {[info exists heading] && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $heading $name
  }
}

set gaps {}
set bounded_ends {}
dict for {heading names} $listed {
  if {[llength $names] == 0} {
    lappend gaps $heading
  }
  foreach name $names {
    if {[string match "*unconstrained endpoint*" $heading] && [bounded $name]} {
      lappend bounded_ends $name
    } else {
      lappend gaps $name
    }
  }
}
set detail "[llength $gaps] unconstrained, [llength $bounded_ends] bounded by set_max_delay alone"
if {[llength $gaps] > 0} {
  append detail " (first [lindex $gaps 0])"
}
result "constrained endpoints" [expr {[llength $gaps] == 0}] $detail

if {!$layout} {
  finish constraint
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name is not fixed"
  }
  if {[$inst getOrient] ne "MX"} {
    lappend illegal "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name leaves the die"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
result "macros" [expr {[llength $illegal] == 0 && [llength $boxes] == 50}] \
  "[expr {[llength $boxes] / 5}] macros [join $illegal {, }]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open
    }
  }
}
result "supply pins" [expr {$open == 0}] "$open supply pins on no supply net"

foreach net {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]}]
  result "grid $net" $passed [expr {$passed ? "" : $message}]
}

finish layout
