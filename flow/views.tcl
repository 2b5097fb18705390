# ============================================================================
# views.tcl
# Hand-off views of the routed block at one corner
# ============================================================================

set corner $::env(MULLAN_CORNER)
set out    $::env(MULLAN_VIEWS)
set run    $out/run
set spef   $out/mullan_rxe_SS.spef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(MULLAN_LIBS) {
  read_liberty $library
}

set layout $::env(MULLAN_LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(MULLAN_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# The SDC is a copy of the final one without set_driving_cell, because
# write_timing_model adds the port driver's delay to every arc and the
# driver names the slow library.
read_sdc $::env(MULLAN_SDC)

# ----------------------------------------------------------------------------
# Extraction and netlist
# ----------------------------------------------------------------------------

# Only the first session writes the SPEF. The rules hold one model, so
# the parasitics are the same at every corner and the others read it. It
# is the flow's final SPEF, which OpenRCX extracts as sign-off does,
# because the router's own extractor reads about 10% more capacitance.
if {$::env(MULLAN_EXTRACT)} {
  file copy -force $::env(MULLAN_FINAL_SPEF) $spef

  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mullan_rxe.v
}

read_spef $spef

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract of the tool blocks M8 and M9 over the whole block and gives
# the supplies only as slivers at the die edge. Its signal pins are kept,
# and the supplies become the M8 and M9 straps under the bumps. M1 to M7
# are blocked over the outline, and M8 and M9 between the straps, so that
# the top routes nothing but power over the block.
proc strap_gaps {boxes width height clearance} {
  set edges [list 0 $width]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend edges [expr {max(0, $x0 - $clearance)}] [expr {min($width, $x1 + $clearance)}]
  }
  set edges [lsort -integer -unique $edges]
  set gaps {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set taken {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 - $clearance < $right && $x1 + $clearance > $left} {
        lappend taken [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
      }
    }
    set bottom 0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$low > $bottom} { lappend gaps [list $left $bottom $right $low] }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $height} { lappend gaps [list $left $bottom $right $height] }
  }
  return $gaps
}

if {$::env(MULLAN_EXTRACT)} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [$die xMax]
  set height [$die yMax]
  set um     {apply {{value micron} { format %.3f [expr {double($value) / $micron}] }}}

  write_abstract_lef -bloat_occupied_layers $run/mullan_rxe_abstract.lef
  set source [open $run/mullan_rxe_abstract.lef]
  set lines [split [read $source] \n]
  close $source

  # Straps by rail and layer
  set straps {}
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        dict lappend straps $rail/$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail {VDD VSS} {
    foreach layer {M8 M9} {
      if {![dict exists $straps $rail/$layer]} {
        error "views: $rail has no straps on $layer"
      }
    }
  }

  # Supply pins
  set pins {}
  foreach rail {VDD VSS} use {POWER GROUND} {
    lappend pins "  PIN $rail" "    DIRECTION INOUT ;" "    USE $use ;" "    SHAPE ABUTMENT ;" "    PORT"
    foreach layer {M8 M9} {
      lappend pins "      LAYER $layer ;"
      foreach box [dict get $straps $rail/$layer] {
        lappend pins "        RECT [join [lmap value $box { {*}$um $value $micron }]] ;"
      }
    }
    lappend pins "    END" "  END $rail"
  }

  # Obstructions
  set obstructions [list "  OBS"]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer ;" "      RECT 0.000 0.000 [{*}$um $width $micron] [{*}$um $height $micron] ;"
  }
  foreach layer {M8 M9} {
    set clearance [[$tech findLayer $layer] getSpacing]
    set boxes [concat [dict get $straps VDD/$layer] [dict get $straps VSS/$layer]]
    if {$layer eq "M8"} {
      set boxes [lmap box $boxes { lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
      set gaps [lmap box [strap_gaps $boxes $height $width $clearance] { lassign $box y0 x0 y1 x1; list $x0 $y0 $x1 $y1 }]
    } else {
      set gaps [strap_gaps $boxes $width $height $clearance]
    }
    lappend obstructions "    LAYER $layer ;"
    foreach box $gaps {
      lappend obstructions "      RECT [join [lmap value $box { {*}$um $value $micron }]] ;"
    }
  }
  lappend obstructions "  END"

  # Abstract with the new supplies and obstructions
  set kept {}
  set skip ""
  foreach line $lines {
    if {$skip ne ""} {
      if {[string trimright $line] eq $skip} { set skip "" }
      continue
    }
    if {[regexp {^  PIN (VDD|VSS)\s*$} $line -> rail]} { set skip "  END $rail"; continue }
    if {[string trim $line] eq "OBS"} { set skip "  END"; continue }
    if {[string trim $line] eq "END mullan_rxe"} { lappend kept {*}$pins {*}$obstructions }
    lappend kept $line
  }
  set target [open $out/mullan_rxe.lef w]
  puts -nonewline $target [join $kept \n]
  close $target
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name mullan_rxe_$corner -cell_name mullan_rxe $out/mullan_rxe_$corner.lib

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which the Liberty cannot carry. The constraints time them from the
# register nearest that mean, early for one side of a check and late for
# the other, so its arrivals are written beside the model for the top.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set record [open $out/mullan_rxe_${corner}_clocks.tcl w]
puts $record "# mullan_rxe at $corner: clock arrival at the registers in ps, from the clock pin"
foreach clock {clk ctl_clk} {
  set mean [mean_clock_arrival $clock]
  set pin  [lindex [at_mean_arrival $clock] 3]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views: no rising arrival of $clock at [get_full_name $pin]"
  }
  puts $record [format "dict set clock_arrival %-8s mean  %8.2f" $clock $mean]
  puts $record [format "dict set clock_arrival %-8s early %8.2f" $clock $early]
  puts $record [format "dict set clock_arrival %-8s late  %8.2f" $clock $late]
  puts $record [format "dict set clock_arrival %-8s pin   {%s}" $clock [get_full_name $pin]]
}
close $record
