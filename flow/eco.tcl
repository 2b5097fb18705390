# ============================================================================
# eco.tcl
# Timing and limit repair on the routed database
# ============================================================================

# Runs in the flow's environment, with RESULTS_DIR at the new variant.
# ECO_SOURCE names the results folder of the routed variant, ECO_REPORTS
# the folder for the round's own files. Margins are in the libraries' time
# unit (ps for the kit).

source [file join [file dirname [info script]] eco_common.tcl]

set source_dir    $::env(ECO_SOURCE)
set reports_dir   [eco_setting ECO_REPORTS $::env(REPORTS_DIR)]
set setup_margin  [eco_setting ECO_SETUP_MARGIN 0]
set hold_margin   [eco_setting ECO_HOLD_MARGIN 0]
set spef_files    [eco_setting ECO_SPEF ""]
set route_retries [eco_setting ECO_ROUTE_RETRIES 2]
set tolerance     [eco_setting ECO_TOLERANCE 0.5]
set max_transition [eco_setting ECO_MAX_TRANSITION ""]
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $source_dir/6_1_fill.odb
read_sdc $source_dir/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# A limit for every pin of the design, under the libraries' 320 ps, holds
# data pins off the limit by a margin: the round reads the flow's
# extraction, and sign-off read 320.05 ps at a pin that the round had
# repaired to under 320 ps (run 024). Only this session sees the limit;
# the SDC that is written with the database is the source's. The clock
# paths keep the SDC's lower limit.
if {$max_transition ne ""} {
  set_max_transition $max_transition [current_design]
  puts "eco: every pin held to $max_transition ps or its lower limit"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and figures
# ----------------------------------------------------------------------------

proc read_given_spef {pairs} {
  foreach pair $pairs {
    lassign [split $pair =] corner file
    if {$corner ni $::env(CORNERS) || ![file readable $file]} {
      error "eco: ECO_SPEF entry '$pair' needs a corner of '$::env(CORNERS)' and a readable file"
    }
    read_spef -corner $corner $file
  }
}

# The comparison at the end needs the same extraction on both sides, so the
# source is extracted here even when sign-off's parasitics drive the repair.
extract_for_corners before
set before [figures]
report_figures before $before

if {$spef_files ne ""} {
  read_given_spef $spef_files
  set repair_view [figures]
  report_figures given $repair_view
} else {
  set repair_view $before
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set fix_setup  [expr {[dict get $repair_view setup_wns] < $setup_margin}]
set fix_hold   [expr {[dict get $repair_view hold_wns] < $hold_margin}]
set fix_limits [expr {[dict get $repair_view slew] + [dict get $repair_view cap] > 0}]
puts "eco: targets setup $setup_margin hold $hold_margin, slew and cap 0"

if {!$fix_setup && !$fix_hold && !$fix_limits} {
  puts "eco: nothing violates the targets, so the database is written unchanged"
  file copy -force $source_dir/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Each instance by master, place and the nets on its pins, to find the nets
# whose pins changed or moved once the edits are legal.
proc instance_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set snapshot [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

remove_fillers
set snapshot_before [instance_snapshot $block]
set instances_before [dict size $snapshot_before]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental

if {$fix_limits} {
  repair_design
}
if {$fix_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$fix_hold} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
}

detailed_placement

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set snapshot_after [instance_snapshot $block]
set touched [dict create]
set changed_instances 0
dict for {name entry} $snapshot_after {
  if {[dict exists $snapshot_before $name]} {
    set old [dict get $snapshot_before $name]
    if {$old eq $entry} {
      continue
    }
    foreach net [lindex $old end] {
      dict set touched $net 1
    }
  }
  incr changed_instances
  foreach net [lindex $entry end] {
    dict set touched $net 1
  }
}
dict for {name entry} $snapshot_before {
  if {![dict exists $snapshot_after $name]} {
    incr changed_instances
    foreach net [lindex $entry end] {
      dict set touched $net 1
    }
  }
}

set destroyed 0
dict for {name unused} $touched {
  if {$name ne ""} {
    incr destroyed [destroy_wire $block $name]
  }
}
puts "eco: [expr {[dict size $snapshot_after] - $instances_before}] instances added,\
  $changed_instances changed or moved, wires of $destroyed nets removed"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The clock trunk's layer range is the router's own command, so it comes
# from the same hook as in the tree stage.
if {[info exists ::env(CLOCK_TRUNK_ROUTING_HOOK)] && $::env(CLOCK_TRUNK_ROUTING_HOOK) ne ""
    && [$block findNet clk_trunk] ne "NULL"} {
  set trunk_net clk_trunk
  set trunk_layers [eco_setting CLOCK_TRUNK_LAYERS M6-M7]
  source $::env(CLOCK_TRUNK_ROUTING_HOOK)
}

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports_dir/eco_route_drc.rpt -verbose 1]

eco_detailed_route $block $route_args $route_retries

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $reports_dir/eco_drc.rpt
set drc_count [[$block findMarkerCategory DRC] getMarkerCount]
puts "eco: $drc_count router violations after the round"

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Opens and dead ends are found by the router's own command, in the hook.
if {[info exists ::env(ECO_WIRING_HOOK)] && $::env(ECO_WIRING_HOOK) ne ""} {
  source $::env(ECO_WIRING_HOOK)
  puts "eco: $wiring_faults wiring faults after the round"
} else {
  set wiring_faults 0
  puts "eco: no wiring hook, so opens are checked by extraction alone"
}

extract_for_corners after
set after [figures]
report_figures before $before
report_figures after $after

# A figure is worse when it lies further from its target than before, by
# more than the tolerance for slack.
set worse {}
foreach {key target} [list setup_wns $setup_margin hold_wns $hold_margin] {
  set miss_before [expr {max(0.0, $target - [dict get $before $key])}]
  set miss_after  [expr {max(0.0, $target - [dict get $after $key])}]
  if {$miss_after > $miss_before + $tolerance} {
    lappend worse $key
  }
}
foreach key {setup_tns hold_tns} {
  if {[dict get $after $key] < [dict get $before $key] - $tolerance} {
    lappend worse $key
  }
}
foreach key {slew cap} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend worse $key
  }
}
if {$drc_count > 0} {
  lappend worse drc
}
if {$wiring_faults > 0} {
  lappend worse wiring
}
if {[llength $worse] > 0} {
  error "eco: worse than before in: [join $worse {, }]"
}

if {[dict get $after setup_wns] < $setup_margin || [dict get $after hold_wns] < $hold_margin
    || [dict get $after slew] + [dict get $after cap] > 0} {
  puts "eco: better than before, but some targets are still missed"
} else {
  puts "eco: every target met"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
