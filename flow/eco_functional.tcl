# ============================================================================
# eco_functional.tcl
# Logic patch applied to the routed database
# ============================================================================

# Runs in the flow's environment, with RESULTS_DIR at the new variant.
# ECO_SOURCE names the results folder of the routed layout and ECO_PATCH
# the patch that scripts/eco_patch.py wrote for it.

source [file join [file dirname [info script]] eco_common.tcl]

set source_dir    $::env(ECO_SOURCE)
set patch_file    $::env(ECO_PATCH)
set reports_dir   [eco_setting ECO_REPORTS $::env(REPORTS_DIR)]
set setup_margin  [eco_setting ECO_SETUP_MARGIN 0]
set hold_margin   [eco_setting ECO_HOLD_MARGIN 0]
set setup_guard   [eco_setting ECO_SETUP_GUARD 25]
set route_retries [eco_setting ECO_ROUTE_RETRIES 2]
set route_passes  [eco_setting ECO_ROUTE_PASSES 3]
set padding       [eco_setting ECO_PADDING 1]
set tolerance     [eco_setting ECO_TOLERANCE 0.5]
file mkdir $reports_dir

proc elapsed {label} {
  puts [format "eco: step %-22s ended at %6.0f s" $label [expr {[clock milliseconds] / 1000.0 - $::start_time}]]
}
set start_time [expr {[clock milliseconds] / 1000.0}]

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

set db [ord::get_db]
set block [ord::get_db_block]

extract_for_corners before
set before [figures]
report_figures before $before
elapsed "read and extraction"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

remove_fillers

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] \
    [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "eco: patch names no [string tolower $kind] '$name' in the database"
  }
  return $object
}

proc find_iterm {name pin} {
  set iterm [[find_object Inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

set removed {}
set reconnected 0
set clock_hookups {}
set test_hookups {}
set scan_flops {}
set near_hints [dict create]
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line action first second third
  switch -- $action {
    cell {
      set master [$db findMaster $second]
      if {$master eq "NULL"} {
        error "eco: no master $second for $first"
      }
      # The database holds the netlist's names with '/', '[' and ']'
      # escaped, as read from the synthesis netlist. A new cell named like
      # a register of that netlist takes the same form, or sign-off's
      # timing reads its pins as hierarchical and finds no parasitics on
      # its nets.
      set stored [string map {/ \\/ [ \\[ ] \\]} $first]
      if {[$block findInst $first] ne "NULL" || [odb::dbInst_create $block $master $stored] eq "NULL"} {
        error "eco: instance $first exists already"
      }
    }
    net {
      if {[$block findNet $first] ne "NULL" || [odb::dbNet_create $block $first] eq "NULL"} {
        error "eco: net $first exists already"
      }
    }
    connect {
      set net [find_object Net $third]
      [find_iterm $first $second] connect $net
      touch $net
    }
    reconnect {
      set iterm [find_iterm $first $second]
      touch [$iterm getNet]
      $iterm disconnect
      set net [find_object Net $third]
      $iterm connect $net
      touch $net
      incr reconnected
    }
    disconnect {
      set iterm [find_iterm $first $second]
      touch [$iterm getNet]
      $iterm disconnect
      incr reconnected
    }
    remove {
      set inst [find_object Inst $first]
      if {[$inst isFixed]} {
        error "eco: $first is fixed and cannot be removed"
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial]} {
          touch [$iterm getNet]
        }
      }
      lappend removed $first
      odb::dbInst_destroy $inst
    }
    clock {
      lappend clock_hookups [lrange $line 1 end]
    }
    test {
      lappend test_hookups [list $first $second]
    }
    scan {
      lappend scan_flops $first
    }
    near {
      dict set near_hints $first [lrange $line 2 end]
    }
    default {
      error "eco: patch line not understood: $line"
    }
  }
}
close $handle

# Nets that lost every pin go with the removed cells.
set nets_removed 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr nets_removed
  }
}
puts "eco: patch of [llength $removed] removed cells, $reconnected reconnected pins, $nets_removed nets removed"
elapsed "patch"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A start layout that holds spares from an earlier round keeps them, and
# none are added.
set start_spares [llength [lsearch -all -glob [dict keys $existing] spare_*]]
set spares_script $::env(MULLAN_ROOT)/flow/spares.tcl
if {$start_spares > 0} {
  puts "eco: $start_spares spare cells in the start layout, none added"
} elseif {[file exists $spares_script]} {
  source $spares_script
  if {[catch {mullan_spares_add $block} message]} {
    error "eco: mullan_spares_add failed: $message"
  }
  puts "eco: spare cells added by $spares_script"
} else {
  puts "eco: no spare cell script, so no spares are added"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc new_instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::existing [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Centre of the placed pins on the nets of a cell, other than its own
proc pin_centroid {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$owner getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A cell that the patch places near other cells starts at the centre of
# those, so that a new load of a late net sits beside its driver.
dict for {name anchors} $near_hints {
  set inst [find_object Inst $name]
  set x 0.0
  set y 0.0
  foreach anchor $anchors {
    lassign [centre [find_object Inst $anchor]] cx cy
    set x [expr {$x + $cx / [llength $anchors]}]
    set y [expr {$y + $cy / [llength $anchors]}]
  }
  set box [$inst getBBox]
  $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
  $inst setPlacementStatus PLACED
}

# Cells fed only by other new cells are placed in a later pass.
set unplaced [lmap inst [new_instances] {expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}}]
set core [$block getCoreArea]
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set centre [pin_centroid $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    set box [$inst getBBox]
    lassign $centre x y
    $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    foreach inst $waiting {
      $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
      $inst setPlacementStatus PLACED
    }
    break
  }
  set unplaced $waiting
}

# ----------------------------------------------------------------------------
# Clock, test enable and scan of added registers and gates
# ----------------------------------------------------------------------------


proc nearest {point insts} {
  lassign $point x y
  set best ""
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc existing_inst {inst} {
  return [dict exists $::existing [$inst getName]]
}

# Each added cell on the plain clock joins the leaf net of the nearest of
# the cells that the patch names (registers for a register, clock gates
# for a gate), never the root or the port, so the tree's cells and other
# sinks stay as they are.
set clock_leaves [dict create]
foreach hookup $clock_hookups {
  set partners [lassign $hookup name pin]
  set inst [find_object Inst $name]
  set candidates [lmap partner $partners {find_object Inst $partner}]
  set partner [nearest [centre $inst] $candidates]
  set leaf [[find_iterm [$partner getName] CLK] getNet]
  if {$leaf eq "NULL" || [llength [$leaf getBTerms]] > 0} {
    error "eco: [$partner getName] has no clock leaf net for $name"
  }
  [find_iterm $name $pin] connect $leaf
  touch $leaf
  dict lappend clock_leaves [$leaf getName] $name
}
dict for {leaf names} $clock_leaves {
  puts "eco: clock leaf $leaf takes [llength $names] added cells ([join $names { }])"
}

# Test enables come from the nearest existing clock gate.
set gates [lmap inst [$block getInsts] {
  expr {[existing_inst $inst] && [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach hookup $test_hookups {
  lassign $hookup name pin
  set inst [find_object Inst $name]
  set test_net [[[nearest [centre $inst] $gates] findITerm SE] getNet]
  [find_iterm $name $pin] connect $test_net
  touch $test_net
}

# An added gate drives its flops without a tree of its own, so it takes
# the strongest gate of its flavour to keep the insertion of those flops
# near that of the leaf.
foreach hookup $test_hookups {
  set inst [find_object Inst [lindex $hookup 0]]
  set master [[$inst getMaster] getName]
  if {[regsub {^ICGx[0-9]+_} $master {ICGx5_} strong] && $strong ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $strong]
    puts "eco: added gate [$inst getName] takes $strong"
  }
}

# The scan input that follows a chain flop's output, directly or behind
# buffers, or the input of the buffer that drives a scan output. Hold
# repair of earlier rounds put delay cells (HB*) into some chain links.
proc scan_next_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $iterm
        }
      }
      set found [scan_next_pin $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The leaf net of the clock gate above a flop's clock net, through the
# gate's own tree
proc gate_leaf {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Added flops are stitched in groups, one for each clock net. A group
# follows the nearest chain flop on the same leaf net, or for flops behind
# an added gate, on the gate's own leaf, in a nearest-neighbour walk from
# that flop. A leaf that clocks only gates offers the flops behind them.
set chain_flops {}
foreach inst [$block getInsts] {
  if {[existing_inst $inst] && [string match SDFH* [[$inst getMaster] getName]]
      && ![string match spare_* [$inst getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend chain_flops $inst
  }
}
set groups [dict create]
foreach name $scan_flops {
  set clock_net [[find_iterm $name CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "eco: added flop $name has no clock"
  }
  dict lappend groups [$clock_net getName] [find_object Inst $name]
}
set insertions {}
foreach clock_name [lsort [dict keys $groups]] {
  set group [dict get $groups $clock_name]
  set leaf [$block findNet $clock_name]
  foreach iterm [$leaf getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && ![existing_inst $driver] && [string match ICG* [[$driver getMaster] getName]]} {
      set leaf [[$driver findITerm CLK] getNet]
    }
  }
  set x 0.0
  set y 0.0
  foreach inst $group {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / [llength $group]}]
    set y [expr {$y + $cy / [llength $group]}]
  }
  set on_leaf [lmap inst $chain_flops {expr {[[$inst findITerm CLK] getNet] eq $leaf ? $inst : [continue]}}]
  if {[llength $on_leaf] == 0} {
    set on_leaf [lmap inst $chain_flops {expr {[gate_leaf [[$inst findITerm CLK] getNet]] eq $leaf ? $inst : [continue]}}]
  }
  if {[llength $on_leaf] == 0} {
    error "eco: no chain flop on leaf [$leaf getName] for the flops on $clock_name"
  }
  set previous [nearest [list $x $y] $on_leaf]
  set next_pin [scan_next_pin [[$previous findITerm QN] getNet]]
  if {$next_pin eq ""} {
    error "eco: no scan successor of [$previous getName]"
  }
  set scan_enable [[$previous findITerm SE] getNet]
  set chain_net [$next_pin getNet]
  touch $chain_net
  $next_pin disconnect

  set order {}
  set left $group
  set point [centre $previous]
  while {[llength $left] > 0} {
    set inst [nearest $point $left]
    set left [lsearch -all -inline -exact -not $left $inst]
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect $scan_enable
    set chain_net [[$inst findITerm QN] getNet]
    touch $chain_net
    lappend order [$inst getName]
    set point [centre $inst]
  }
  $next_pin connect $chain_net
  touch $scan_enable
  lappend insertions [list [$previous getName] {*}$order]
  puts "eco: scan chain takes [llength $order] added flops on $clock_name after [$previous getName]"
}
set handle [open $reports_dir/scan_insertions.txt w]
foreach insertion $insertions {
  puts $handle "after [lindex $insertion 0]"
  foreach name [lrange $insertion 1 end] {
    puts $handle "  $name"
  }
}
close $handle
elapsed "clock and scan hookups"

# Existing cells are locked, so that legalisation moves new cells alone.
proc lock_existing {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::existing [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_existing {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::existing $name]} {
      $inst setPlacementStatus [lindex [dict get $::existing $name] 0]
    }
  }
}

# New cells keep a free site on each side. Release 1.2's patch, packed
# into the free sites around the context unit without it, left 620 router
# violations there.
foreach inst [new_instances] {
  dpl::set_padding_inst $inst $padding $padding
}
lock_existing
detailed_placement
unlock_existing
elapsed "placement"

# ----------------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------------

# Repair may size and buffer the new cells and their nets alone: every
# existing cell and net is held by dont_touch while it runs.
estimate_parasitics -placement
set placed [figures]
report_figures placed $placed

set new_nets [dict create]
foreach inst [new_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set new_nets [$net getName] 1
    }
  }
}
# Estimated slack at placement read 16 ps better than the extracted one on
# the new logic (+7.16 against -9.26 ps at SS in a round without repair),
# so the setup repair always runs, with a guard above the margin.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
lock_existing
repair_timing -setup -setup_margin [expr {$setup_margin + $setup_guard}]
if {[dict get $placed hold_wns] < min($hold_margin, [dict get $before hold_wns])} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
}
detailed_placement
unlock_existing
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repaired [figures]
report_figures repaired $repaired
elapsed "timing repair"

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set added 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial]} {
        touch [$iterm getNet]
      }
    }
    continue
  }
  lassign [dict get $existing $name] status x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] existing cells moved, such as [lindex $moved 0]"
}

set rerouted 0
dict for {name unused} $touched {
  incr rerouted [destroy_wire $block $name]
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $added cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved, wires of $rerouted nets removed, [expr {$unrouted - $rerouted}] new nets to route"

global_route -end_incremental
elapsed "global route"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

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

# A further call goes on from the wires of the last and can close a
# route that stopped with violations in a crowded spot.
for {set pass 2} {$pass <= $route_passes} {incr pass} {
  drt::check_drc -output_file $reports_dir/eco_route_pass.rpt
  set left [[$block findMarkerCategory DRC] getMarkerCount]
  if {$left == 0} {
    break
  }
  puts "eco: $left router violations, detailed route pass $pass"
  eco_detailed_route $block $route_args $route_retries
}
elapsed "detailed route"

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

if {[info exists ::env(ECO_WIRING_HOOK)] && $::env(ECO_WIRING_HOOK) ne ""} {
  source $::env(ECO_WIRING_HOOK)
  puts "eco: $wiring_faults wiring faults after the round"
} else {
  error "eco: no wiring hook, so opens cannot be checked"
}

extract_for_corners after
set after [figures]
elapsed "checks and extraction"

# ----------------------------------------------------------------------------
# Faster flavours on late paths
# ----------------------------------------------------------------------------

# A cell swapped for its faster flavour keeps its footprint, pins and
# wires, so a path that the routed patch left late is mended in place.
# Registers and cells that drive clock nets keep their flavour.
proc faster_twin {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}[expr {$flavour eq "R" ? "L" : "SL"}]]
  return [expr {[llength $twin] ? [lindex $twin 0] : ""}]
}

set swap_target [expr {$setup_margin + [eco_setting ECO_SWAP_GUARD 3]}]
set clock_net_names [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_net_names [get_full_name $net] 1
}
set swapped [dict create]
for {set pass 1} {$pass <= 8 && [worst_slack -max] < $swap_target} {incr pass} {
  set changed 0
  foreach end [find_timing_paths -path_delay max -slack_max $swap_target \
                 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $master] || [$inst isDoNotTouch]} {
        continue
      }
      set drives_clock 0
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $out]
        if {$net ne "" && [dict exists $clock_net_names [get_full_name $net]]} {
          set drives_clock 1
        }
      }
      set twin [faster_twin $master]
      if {$drives_clock || $twin eq ""} {
        continue
      }
      replace_cell $cell $twin
      if {![dict exists $swapped $name]} {
        dict set swapped $name $master
      }
      incr changed
    }
  }
  puts [format "eco: flavour pass %d swapped %d cells, setup WNS %.2f" $pass $changed [worst_slack -max]]
  if {$changed == 0} {
    break
  }
}
dict for {name master} $swapped {
  if {[dict exists $existing $name] && $name ni $resized} {
    lappend resized $name
  }
}
if {[dict size $swapped] > 0} {
  set after [figures]
}
elapsed "faster flavours"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_figures before $before
report_figures after $after
puts "eco: figures cells_added $added cells_removed [llength $removed] cells_resized [llength $resized]\
  cells_moved [llength $moved] nets_rerouted $rerouted nets_new [expr {$unrouted - $rerouted}]\
  router_drc $drc_count wiring_faults $wiring_faults"
puts "eco: removed [join $removed { }]"
if {[llength $resized] > 0} {
  puts "eco: resized existing cells [join $resized { }]"
}

# The latest and the shortest paths after the round, for the record.
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end \
  > $reports_dir/eco_late_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  >> $reports_dir/eco_late_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports_dir/eco_early_paths.rpt

# Slack may fall from the base figure only while it stays above the margin.
set worse {}
foreach {key target} [list setup_wns $setup_margin hold_wns $hold_margin] {
  set miss_before [expr {max(0.0, $target - [dict get $before $key])}]
  set miss_after  [expr {max(0.0, $target - [dict get $after $key])}]
  if {$miss_after > $miss_before + $tolerance} {
    lappend worse $key
  }
}
if {$drc_count > 0 || $wiring_faults > 0 || [llength $worse] > 0} {
  error "eco: the routed patch has $drc_count router violations, $wiring_faults wiring faults\
    and worse [join $worse {, }] than the base"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
