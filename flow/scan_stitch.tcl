# ============================================================================
# scan_stitch.tcl
# Sixteen scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# The output net of a pin, made when the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# The reset synchronisers and the readies are not scan flops, so no chain
# passes through a synchroniser.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Chains take vertical strips of equal flop count from west to east. Each
# strip runs north on its western half and back south on its eastern
# half, so both ends lie near the scan pins on the south edge.
set units {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  lappend units [list $x $y $flop]
}
set units [lsort -integer -index 0 $units]
set total [llength $flops]

set chains {}
set start 0
set assigned 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set goal [expr {($total * ($chain + 1)) / $chain_count}]
  set strip {}
  while {$start < [llength $units] && $assigned < $goal} {
    lappend strip [lindex $units $start]
    incr assigned
    incr start
  }
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend chains [lmap unit [concat $west $east] {lindex $unit 2}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # scan_in through a buffer beside its pin
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [$scan_in getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 540}]
  $buffer setPlacementStatus PLACED

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  # scan_out: the output buffer that drove the tied-off port now takes
  # the end of the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 540}]
    $buffer setPlacementStatus PLACED
  }

  puts $report "chain $chain length [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

# Tie cells that only the scan outputs read
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}

global_connect
utl::report "Scan stitch: $total flops in $chain_count chains of [lmap order $chains {llength $order}]"
