# ============================================================================
# spares_test.tcl
# Spare cells added to a copy of a routed database
# ============================================================================

# MULLAN_ODB names a copy of 6_1_fill.odb, MULLAN_REPORTS the folder for the
# DEF and the cluster list. MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are the
# flow's. Every failed check is listed before the run exits with 1.

source [file join [file dirname [info script]] spares.tcl]

read_db $::env(MULLAN_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set reports $::env(MULLAN_REPORTS)
file mkdir $reports
set failures {}

# ----------------------------------------------------------------------------
# Free sites of the release
# ----------------------------------------------------------------------------

remove_fillers

# The band lies below the lowest macro. The other rows lie east of the row.
set band_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set row_area [dict create band 0.0 east 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [expr {[$box yMin] < $band_top ? "band" : "east"}]
  dict set row_area $region [expr {[dict get $row_area $region] + [$box dx] * [$box dy] / double($unit * $unit)}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free_gaps [mullan_spares_gaps $block]
set free_area [dict create band 0.0 east 0.0]
set widths [dict create]
foreach gap $free_gaps {
  lassign $gap y xlo xhi orient origin site
  set region [expr {$y < $band_top ? "band" : "east"}]
  dict set free_area $region [expr {[dict get $free_area $region] + ($xhi - $xlo) * $row_height / double($unit * $unit)}]
  set sites [expr {($xhi - $xlo) / $site}]
  set bin [expr {$sites < 4 ? "1-3" : $sites < 8 ? "4-7" : $sites < 16 ? "8-15" : $sites < 32 ? "16-31" : "32+"}]
  dict incr widths $bin
}
foreach region {band east} {
  puts [format "spares_test: %-4s rows %9.1f um2, free %9.1f um2 (%.1f%%)" $region \
    [dict get $row_area $region] [dict get $free_area $region] \
    [expr {100.0 * [dict get $free_area $region] / [dict get $row_area $region]}]]
}
puts "spares_test: band top at [expr {$band_top / double($unit)}] um, [llength $free_gaps] free gaps by width in sites: $widths"

# ----------------------------------------------------------------------------
# Snapshot and lock
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Spares and legalisation
# ----------------------------------------------------------------------------

set added [mullan_spares_add $block]

set asked [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set asked [$inst getName] [$inst getLocation]
  }
}
if {[dict size $asked] != $added} {
  lappend failures "the proc reports $added cells and [dict size $asked] are new"
}

detailed_placement

dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $entry 3] ni {NONE UNPLACED}} {
    $inst setPlacementStatus [lindex $entry 3]
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set moved 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr moved
    puts "spares_test: $name is gone"
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 0 2]} {
    incr moved
    if {$moved <= 10} {
      puts "spares_test: $name moved from [lrange $entry 0 2] to [$inst getLocation] [$inst getOrient]"
    }
  }
}
puts "spares_test: [dict size $before] existing instances, $moved moved"
if {$moved > 0} {
  lappend failures "$moved existing instances moved"
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Macros with their halos and blockages, as the proc finds them.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $unit)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $unit)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# displacement, kinds and clusters
set displaced 0
set total_shift 0.0
set worst_shift 0.0
set kinds [dict create]
set clusters [dict create]
set untied 0
set tie_levels [dict create]
set untouchable 0
dict for {name location} $asked {
  set inst [$block findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x y
  set shift [expr {(abs($x - $x0) + abs($y - $y0)) / double($unit)}]
  if {$shift > 0} {
    incr displaced
  }
  set total_shift [expr {$total_shift + $shift}]
  set worst_shift [expr {max($worst_shift, $shift)}]
  if {![regexp {^(spare_x\d+y\d+)_([a-z0-9]+)(_\d+)?$} $name -> cluster kind]} {
    lappend failures "new instance $name is not a spare"
    continue
  }
  dict incr kinds $kind
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout xlo ylo xhi yhi
    if {[$box xMin] < $xhi && [$box xMax] > $xlo && [$box yMin] < $yhi && [$box yMax] > $ylo} {
      lappend failures "$name lies in a keep-out at [lmap value $keepout {expr {$value / double($unit)}}]"
    }
  }
  dict lappend clusters $cluster [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
  if {![$inst isDoNotTouch]} {
    incr untouchable
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        lappend failures "$name/[$mterm getName] has no supply"
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      set net [$iterm getNet]
      set drivers {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            lappend drivers [[[$other getInst] getMaster] getName]
          }
        }
      }
      if {[llength $drivers] != 1 || ![string match TIE* [lindex $drivers 0]]} {
        incr untied
      } else {
        dict incr tie_levels [string range [lindex $drivers 0] 0 4]
      }
    } elseif {[$mterm getIoType] eq "OUTPUT" && ![string match TIE* [[$inst getMaster] getName]]
              && [$iterm getNet] ne "NULL"} {
      lappend failures "$name/[$mterm getName] drives a net"
    }
  }
}
if {$untied > 0} {
  lappend failures "$untied spare inputs are not driven by exactly one tie cell"
}
puts "spares_test: spare inputs by tie cell: $tie_levels"
if {$untouchable > 0} {
  lappend failures "$untouchable spares are not dont_touch"
}
puts [format "spares_test: %d cells added, %d moved by legalisation, mean %.3f um, worst %.3f um" \
  $added $displaced [expr {$total_shift / max(1, $added)}] $worst_shift]
puts "spares_test: cells by kind: $kinds"

set area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $asked [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  }
}
puts [format "spares_test: spare area %.1f um2, %.2f%% of the free area" $area \
  [expr {100.0 * $area / ([dict get $free_area band] + [dict get $free_area east])}]]

# Each cluster by its centre and the extent of its cells.
set list [open $reports/spare_clusters.txt w]
puts $list [format "%-14s %5s %9s %9s %9s %9s" cluster cells x_min x_max y_min y_max]
set spread 0.0
dict for {cluster points} $clusters {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set spread [expr {max($spread, $x_max - $x_min + $y_max - $y_min)}]
  puts $list [format "%-14s %5d %9.3f %9.3f %9.3f %9.3f" $cluster [llength $points] $x_min $x_max $y_min $y_max]
}
close $list
puts [format "spares_test: %d clusters, the widest spans %.2f um (x plus y of its cell origins)" \
  [dict size $clusters] $spread]

write_def $reports/spares.def

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "spares_test: FAIL $failure"
  }
  exit 1
}
puts "spares_test: PASS"
