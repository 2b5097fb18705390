# ============================================================================
# views_top.tcl
# Block abstract placed and routed to in a test top
# ============================================================================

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
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(MULLAN_LEFS) {
  read_lef $lef
}
read_lef $::env(MULLAN_BLOCK_LEF)
read_verilog $::env(MULLAN_TOP_NETLIST)
link_design mullan_rxe_top

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster mullan_rxe]
set micron [$block getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
verdict [expr {abs($width - 237.168) < 0.001 && abs($height - 167.4) < 0.001}] \
  [format "lef    outline %.3f x %.3f um" $width $height]

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

# Interfaces and their edges as the floorplan places them
set expected {west 115 east 130 south 145}
set counts {west 0 east 0 south 0 north 0}
set misplaced {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == [$master getWidth]} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } else {
    set edge north
  }
  dict incr counts $edge
  set wanted [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "south"}]
  if {$edge ne $wanted} { lappend misplaced "$name ($edge)" }
  if {$name in {clk ctl_phase} && ([$box xMax] > 10 * $micron || $edge ne "south")} {
    lappend misplaced "$name (not at the southwest corner)"
  }
}
verdict [expr {[llength $misplaced] == 0 && [dict get $counts north] == 0}] \
  "lef    pins by edge: [join [lmap {edge count} $counts { list $edge $count }] {, }][expr {[llength $misplaced] ? ", misplaced [lrange $misplaced 0 4]" : ""}]"
foreach {edge count} $expected {
  verdict [expr {[dict get $counts $edge] == $count}] "lef    $count pins on the $edge edge ([dict get $counts $edge] found)"
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

# Each rail's M9 straps stand 50 um apart, VDD 25 um from VSS, under the bumps
set centres {}
foreach rail {VDD VSS} {
  set mterm [$master findMTerm $rail]
  if {$mterm eq "NULL"} {
    verdict 0 "lef    $rail pin"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict lappend shapes $rail $layer
      if {$layer eq "M9"} { dict lappend centres $rail [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
  foreach layer {M8 M9} {
    set count [llength [lsearch -all [dict get $shapes $rail] $layer]]
    verdict [expr {$count > 0}] "lef    $rail has $count pin shapes on $layer"
  }
  set others [lsort -unique [lsearch -all -inline -not -regexp [dict get $shapes $rail] {^M[89]$}]]
  verdict [expr {[llength $others] == 0}] "lef    $rail pins only on M8 and M9[expr {[llength $others] ? " (also $others)" : ""}]"
}
set pitch [expr {50 * $micron}]
set grid_ok [expr {[dict exists $centres VDD] && [dict exists $centres VSS]}]
if {$grid_ok} {
  set origin [lindex [lsort -integer [dict get $centres VDD]] 0]
  foreach rail {VDD VSS} offset {0 25} {
    foreach x [dict get $centres $rail] {
      if {($x - $origin - $offset * $micron) % $pitch != 0} { set grid_ok 0 }
    }
  }
}
verdict $grid_ok "lef    M9 straps on the 50 um bump pitch, VSS 25 um from VDD"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The block stands 20 um inside a die of its own size plus the margin
set margin 20
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]] \
  -site asap7sc7p5t
make_tracks
# place_macro snaps the block so that its pins lie on the top's tracks
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Pin access and global routing
# ----------------------------------------------------------------------------

# Each block pin needs an access point, else the command fails
if {[catch {pin_access} message]} {
  verdict 0 "lef    pin access: $message"
} else {
  verdict 1 "lef    pin access of every block pin"
}

set_routing_layers -signal M2-M7
if {[catch {global_route -verbose} message]} {
  verdict 0 "lef    global route: $message"
} else {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getGuides]] == 0} { lappend unrouted [$net getName] }
  }
  verdict [expr {[llength $unrouted] == 0}] \
    "lef    global route reaches [expr {[llength [$block getNets]] - [llength $unrouted]}] nets[expr {[llength $unrouted] ? ", not [lrange $unrouted 0 4]" : ""}]"
}

if {$failures} {
  exit 1
}
