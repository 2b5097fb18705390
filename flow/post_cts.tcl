# ============================================================================
# post_cts.tcl
# SRAM taps, scan order and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# The builder balances each macro clock pin with the registers, so the
# macro's 50 ps hold time, flat in its typical-only Liberty, is padded on
# every input path. Each SRAM wrapper gate is moved one tree level up, to
# the input net of the buffer that fed it, and that buffer goes if it is
# left without loads. The macro clock then arrives one buffer earlier.
# Hold into the macro gains that time, and setup into it, which kept 72 ps
# or more at SS, gives it up. A gate whose new tap lies farther than
# sram_tap_reach (um) stays where it is, because the longer wire would take
# back what the buffer gave. So does a gate whose new tap clocks no register
# itself: that net lies a level above the leaves, and the macro would then
# arrive a whole level before every register, which the skew limit does not
# allow.
set sram_tap_reach 50.0

set block [ord::get_db_block]
set db_units [[$block getTech] getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[string match {DFF*} [[[$iterm getInst] getMaster] getName]]
        || [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set moved 0
set removed 0
foreach inst $macros {
  # the gate behind any buffers that the builder put on the macro pin
  set gate [net_driver [[$inst findITerm clk] getNet]]
  while {$gate ne "" && ![string match ICG* [[$gate getMaster] getName]]} {
    set input [$gate findITerm A]
    if {$input eq "NULL"} {
      set gate ""
      break
    }
    set gate [net_driver [$input getNet]]
  }
  if {$gate eq ""} {
    utl::warn FLW 921 "no clock gate found before [$inst getName]"
    continue
  }

  set clock_input [$gate findITerm CLK]
  set feed [net_driver [$clock_input getNet]]
  if {$feed eq "" || [$feed isDoNotTouch] || ![string match BUF* [[$feed getMaster] getName]]} {
    continue
  }
  set upper [[$feed findITerm A] getNet]
  set upper_driver [net_driver $upper]
  if {$upper_driver eq "" || [$upper_driver isDoNotTouch]} {
    continue
  }
  if {![clocks_registers $upper]} {
    puts [format "post_cts: %s stays on %s, the net above clocks no register" \
      [$gate getName] [$feed getName]]
    continue
  }
  lassign [$upper_driver getLocation] upper_x upper_y
  lassign [$gate getLocation] gate_x gate_y
  set reach [expr {double(abs($upper_x - $gate_x) + abs($upper_y - $gate_y)) / $db_units}]
  if {$reach > $sram_tap_reach} {
    puts [format "post_cts: %s stays on %s, the net above is %.1f um away" \
      [$gate getName] [$feed getName] $reach]
    continue
  }

  set old_net [$clock_input getNet]
  $clock_input disconnect
  $clock_input connect $upper
  incr moved
  puts [format "post_cts: %s moved from %s to %s, %.1f um" [$gate getName] [$old_net getName] \
    [$upper getName] $reach]
  if {[load_count $old_net] == 0} {
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $old_net
    incr removed
  }
}
utl::report "SRAM clock taps: $moved gates moved up, $removed buffers removed"

# ----------------------------------------------------------------------------
# Scan order and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]

# Port delays count from the mean arrival of the built tree, so the SDC
# is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(MULLAN_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The builder aims only its leaves at -max_slew, so a long net higher up
# can pass the SDC's clock-path limit at SS (specification section 12.3).
# The driver of each net above the leaves (one that clocks no register)
# whose slowest pin passes clock_slew_target (ps, by the placement's
# estimate) is sized up a step, and the nets are estimated again. The
# target lies 8 ps under the limit of 80 ps, for what routing adds on the
# upper nets.
set clock_slew_target 72.0
set clock_buffer_steps {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set clock_upsized 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver isDoNotTouch] || [clocks_registers $net]} {
      continue
    }
    set master [[$driver getMaster] getName]
    set step [lsearch $clock_buffer_steps [lindex [split $master _] 0]]
    if {$step < 0 || $step == [llength $clock_buffer_steps] - 1} {
      continue
    }
    set slew [clock_net_slew $net]
    if {$slew <= $clock_slew_target} {
      continue
    }
    set bigger "[lindex $clock_buffer_steps [expr {$step + 1}]]_ASAP7_75t_L"
    puts [format "post_cts: %s on %s reads %.1f ps, %s becomes %s" [$net getName] \
      [$driver getName] $slew $master $bigger]
    replace_cell [$driver getName] $bigger
    incr changed
  }
  incr clock_upsized $changed
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::report "Clock slew: $clock_upsized drivers sized up"

repair_timing_helper
detailed_placement
