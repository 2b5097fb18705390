# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only fixes
# ============================================================================

# ----------------------------------------------------------------------------
# Mix and grid
# ----------------------------------------------------------------------------

# Kind, master, count a cluster, and the inputs tied high. Every other input
# is tied low. Each level is the one with the least leakage at SS. The
# library has no 2:1 multiplexer, so the AO22 with an inverter on the select
# serves.
set ::mullan_spares_mix {
  flop  SDFHx1_ASAP7_75t_R  1 {}
  ao22  AO22x1_ASAP7_75t_R  1 {A1 A2 B1 B2}
  aoi21 AOI21x1_ASAP7_75t_R 1 {}
  oai21 OAI21x1_ASAP7_75t_R 1 {}
  nand2 NAND2x1_ASAP7_75t_R 1 {}
  nor2  NOR2x1_ASAP7_75t_R  1 {A B}
  and2  AND2x2_ASAP7_75t_R  1 {}
  or2   OR2x2_ASAP7_75t_R   1 {A B}
  buf   BUFx2_ASAP7_75t_R   1 {A}
  inv   INVx1_ASAP7_75t_R   2 {}
}
set ::mullan_spares_tie_high TIEHIx1_ASAP7_75t_R
set ::mullan_spares_tie_low  TIELOx1_ASAP7_75t_R

# Tiles of the core, each with one cluster at its centre. A tile whose rows
# cover less than a quarter of it lies mostly over a macro or a channel and
# gets none.
set ::mullan_spares_columns  22
set ::mullan_spares_rows     16
set ::mullan_spares_coverage 0.25

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Free gaps of every row, as {y xlo xhi orient origin site} in database
# units, snapped to the row's sites. Every placed instance, every macro
# with its halo and every placement blockage is taken out.
proc mullan_spares_gaps {block} {
  set unit [$block getDbUnitsPerMicron]
  foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![info exists ::env($name)]} {
      error "spares: $name is not set"
    }
  }
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $unit)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $unit)}]

  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  array set taken {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                             [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
      continue
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }

  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans {}
    if {[info exists taken($y)]} {
      set spans $taken($y)
    }
    foreach keepout $keepouts {
      lassign $keepout xlo ylo xhi yhi
      if {$ylo < [$box yMax] && $yhi > $y} {
        lappend spans [list $xlo $xhi]
      }
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span xlo xhi
      if {$xlo > $x} {
        lappend gaps {*}[mullan_spares_snap $y $x [expr {min($xlo, [$box xMax])}] $origin $site [$row getOrient]]
      }
      set x [expr {max($x, $xhi)}]
    }
    if {$x < [$box xMax]} {
      lappend gaps {*}[mullan_spares_snap $y $x [$box xMax] $origin $site [$row getOrient]]
    }
  }
  return $gaps
}

proc mullan_spares_snap {y xlo xhi origin site orient} {
  set xlo [expr {$origin + int(ceil(($xlo - $origin) / double($site))) * $site}]
  set xhi [expr {$origin + int(floor(($xhi - $origin) / double($site))) * $site}]
  if {$xhi <= $xlo} {
    return {}
  }
  return [list [list $y $xlo $xhi $orient $origin $site]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc mullan_spares_add {block} {
  set db [ord::get_db]
  set core [$block getCoreArea]

  # masters
  set kit {}
  foreach {kind name count high} $::mullan_spares_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name in the libraries"
    }
    foreach pin $high {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
        error "spares: $name has no input $pin to tie high"
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend kit [list [expr {$count > 1 ? "${kind}_$index" : $kind}] $master $high]
    }
  }
  foreach {kind name} [list tiehi $::mullan_spares_tie_high tielo $::mullan_spares_tie_low] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name in the libraries"
    }
    lappend kit [list $kind $master {}]
  }

  # Wide cells go first, so that they take the gaps nearest the centre.
  set kit [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $kit]

  if {[llength [$block getGlobalConnects]] == 0} {
    error "spares: the block has no global connections for the supplies"
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the block already holds spare cells ([$inst getName])"
    }
  }

  # tiles
  set width  [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set pitch_x [expr {$width / double($::mullan_spares_columns)}]
  set pitch_y [expr {$height / double($::mullan_spares_rows)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  array set tile_gaps {}
  foreach gap [mullan_spares_gaps $block] {
    lassign $gap y xlo xhi orient origin site
    set row [expr {int(($y - [$core yMin]) / $pitch_y)}]
    for {set column [expr {int(($xlo - [$core xMin]) / $pitch_x)}]} {$column < $::mullan_spares_columns} {incr column} {
      set left  [expr {[$core xMin] + round($column * $pitch_x)}]
      set right [expr {[$core xMin] + round(($column + 1) * $pitch_x)}]
      if {$left >= $xhi} {
        break
      }
      lappend tile_gaps($column,$row) {*}[mullan_spares_snap $y [expr {max($xlo, $left)}] [expr {min($xhi, $right)}] \
                                            $origin $site $orient]
    }
  }

  array set tile_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_index [expr {int(([$box yMin] - [$core yMin]) / $pitch_y)}]
    for {set column 0} {$column < $::mullan_spares_columns} {incr column} {
      set left  [expr {[$core xMin] + round($column * $pitch_x)}]
      set right [expr {[$core xMin] + round(($column + 1) * $pitch_x)}]
      set length [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
      if {$length > 0} {
        set key $column,$row_index
        set tile_rows($key) [expr {([info exists tile_rows($key)] ? $tile_rows($key) : 0) + $length * $row_height}]
      }
    }
  }

  # Every cell finds its place before any is created, so that a tile that
  # is too full leaves the block as it was.
  set plan {}
  for {set row 0} {$row < $::mullan_spares_rows} {incr row} {
    for {set column 0} {$column < $::mullan_spares_columns} {incr column} {
      set key $column,$row
      if {![info exists tile_rows($key)]
          || $tile_rows($key) < $::mullan_spares_coverage * $pitch_x * $pitch_y} {
        continue
      }
      set cluster [format "spare_x%02dy%02d" $column $row]
      set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
      set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
      set gaps [expr {[info exists tile_gaps($key)] ? $tile_gaps($key) : {}}]
      set cells {}

      foreach cell $kit {
        lassign $cell kind master high
        set cell_width [$master getWidth]
        set best -1
        set best_cost 0
        set index 0
        foreach gap $gaps {
          lassign $gap y xlo xhi orient origin site
          if {$xhi - $xlo >= $cell_width} {
            set x [expr {round($centre_x - $cell_width / 2.0)}]
            set x [expr {min(max($x, $xlo), $xhi - $cell_width)}]
            set x [expr {$xlo + (($x - $xlo) / $site) * $site}]
            set cost [expr {abs($x + $cell_width / 2.0 - $centre_x) + abs($y + $row_height / 2.0 - $centre_y)}]
            if {$best < 0 || $cost < $best_cost} {
              set best $index
              set best_cost $cost
              set best_x $x
            }
          }
          incr index
        }
        if {$best < 0} {
          error "spares: tile $key has no free gap for $kind ([$master getName]) after [llength $cells] cells"
        }
        lassign [lindex $gaps $best] y xlo xhi orient origin site
        set remainder [concat [mullan_spares_snap $y $xlo $best_x $origin $site $orient] \
                              [mullan_spares_snap $y [expr {$best_x + $cell_width}] $xhi $origin $site $orient]]
        set gaps [lreplace $gaps $best $best {*}$remainder]
        lappend cells [list $kind $master $high $best_x $y $orient]
      }
      lappend plan $cluster $cells
    }
  }
  if {[llength $plan] == 0} {
    error "spares: no tile of the core holds rows"
  }

  # cells and ties
  set added 0
  foreach {cluster cells} $plan {
    foreach {kind level} {tiehi one tielo zero} {
      set net_name ${cluster}_$level
      if {[$block findNet $net_name] ne "NULL"} {
        error "spares: a net $net_name exists already"
      }
      set net($kind) [odb::dbNet_create $block $net_name]
    }

    set created {}
    foreach cell $cells {
      lassign $cell kind master high x y orient
      set inst [odb::dbInst_create $block $master ${cluster}_$kind]
      if {$inst eq "NULL"} {
        error "spares: ${cluster}_$kind could not be created"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind in {tiehi tielo}} {
          if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $net($kind)
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $net([expr {[$mterm getName] in $high ? "tiehi" : "tielo"}])
        }
      }
      lappend created $inst
      incr added
    }

    # The flags go on last, since odb refuses to connect a dont_touch
    # cell. The flops take the flag too, although a dont_touch flop stops
    # the tree builder (ODB-0370), because their clock pins are tied and
    # the tree is not built again after release 1.0.
    foreach inst $created {
      $inst setDoNotTouch 1
    }
    foreach kind {tiehi tielo} {
      $net($kind) setDoNotTouch 1
    }
  }

  global_connect
  puts "spares: $added cells in [expr {[llength $plan] / 2}] clusters"
  return $added
}
