# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks of a placed stage
# ============================================================================

foreach lib $::env(MULLAN_LIBS) {
  read_liberty $lib
}
read_db $::env(MULLAN_ODB)
set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
  upvar failures failures
  puts "CHECK $name: [expr {$passed ? {pass} : {FAIL}}] $detail"
  if {!$passed} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

with_output_to_variable text {
  read_sdc $::env(MULLAN_SDC)
}
puts -nonewline $text
set unmatched [regexp -all -line {^\[WARNING STA-} $text]
result "constraints of [file tail $::env(MULLAN_SDC)]" [expr {$unmatched == 0}] "$unmatched warnings while reading"

# Gated registers are untimed in shift mode here (the gates are held open
# through SE), so endpoints are judged in functional mode alone.
if {$::env(MULLAN_ENDPOINTS)} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  }
  puts -nonewline $text
  set gaps [regexp -all -line {^\[WARNING} $text]
  result "constrained endpoints" [expr {$gaps == 0}] "$gaps warnings from check_setup"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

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

if {$failures > 0} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS layout checks"
