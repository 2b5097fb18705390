# ============================================================================
# scan_restitch.tcl
# Scan chains stitched again by clock leaf
# ============================================================================

# After the tree is built, two neighbours in a chain that hang on different
# leaf nets see the skew between them on their shift path, and hold repair
# pads many such paths. Each chain keeps its flops, but they are reordered
# so that the flops of one leaf net follow each other. The leaf nets follow
# the tree depth first, so that a chain leaves a branch only when it holds
# no more of the branch's flops.
#
# The order of the leaves matters because of the early and late derates.
# Hold sees the launch clock early and the capture clock late, and only the
# part that the two clock paths share, down to their last common tree cell,
# is credited back. On run 023, 3 of 155 shift paths between leaves with
# the same parent buffer were padded, against 769 of 1,187 between leaves
# whose paths part three or more cells above the flops.

set block [ord::get_db_block]
set chain_count 16

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# The scan input that a flop's output reaches, through any buffers that
# placement repair put on the net
proc scan_successor {net} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      set found $inst
    } elseif {[string match BUF* $master]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
    } else {
      continue
    }
    if {$found ne ""} {
      if {$next ne ""} {
        utl::error FLW 911 "net [$net getName] reaches two scan inputs"
      }
      set next $found
    }
  }
  return $next
}

proc scan_out_input {net port} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach bterm [$output getBTerms] {
      if {[$bterm getName] eq $port} {
        return $iterm
      }
    }
    set found [scan_out_input $output $port]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc clock_net {flop} {
  return [[$flop findITerm CLK] getNet]
}

# The tree cells that drive a clock net, from the root down: buffers,
# inverters and clock gates, each followed through its clock input
proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [llength $path] > 64} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

set ::tree_paths [dict create]
proc leaf_path {leaf} {
  if {![dict exists $::tree_paths $leaf]} {
    dict set ::tree_paths $leaf [tree_path $leaf]
  }
  return [dict get $::tree_paths $leaf]
}

# Tree cells above the first of two neighbours that the second does not
# share, or 0 on one leaf net
proc cells_apart {first second} {
  set launch [leaf_path [clock_net $first]]
  set capture [leaf_path [clock_net $second]]
  if {$launch eq $capture} {
    return 0
  }
  set common 0
  while {$common < [llength $launch] && $common < [llength $capture]
         && [lindex $launch $common] eq [lindex $capture $common]} {
    incr common
  }
  return [expr {[llength $launch] - $common}]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [$block findNet "scan_in_buffered_$chain"]
  if {$net eq "NULL"} {
    utl::error FLW 912 "no net scan_in_buffered_$chain"
  }
  set order {}
  set flop [scan_successor $net]
  while {$flop ne ""} {
    lappend order $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

set new_chains {}
set boundaries_before 0
set boundaries_after 0
set cells_before 0
set cells_after 0
foreach order $chains {
  set groups [dict create]
  set leaves {}
  foreach flop $order {
    set leaf [clock_net $flop]
    if {![dict exists $groups $leaf]} {
      lappend leaves $leaf
      dict set groups $leaf {}
    }
    dict lappend groups $leaf $flop
  }
  # Each tree cell ranks by the first of its leaves that the old chain
  # reached. A leaf sorts by the ranks of the cells on its path, so every
  # branch stays together and branches keep the old chain's order.
  set rank [dict create]
  set index 0
  foreach leaf $leaves {
    foreach cell [leaf_path $leaf] {
      if {![dict exists $rank $cell]} {
        dict set rank $cell $index
      }
    }
    incr index
  }
  set keyed {}
  foreach leaf $leaves {
    set key [join [lmap cell [leaf_path $leaf] {format %06d [dict get $rank $cell]}] .]
    lappend keyed [list $key $leaf]
  }
  set reordered {}
  foreach pair [lsort -index 0 $keyed] {
    lappend reordered {*}[dict get $groups [lindex $pair 1]]
  }
  if {[llength $reordered] != [llength $order]} {
    utl::error FLW 913 "a chain of [llength $order] flops was reordered to [llength $reordered]"
  }

  for {set index 1} {$index < [llength $order]} {incr index} {
    set apart [cells_apart [lindex $order [expr {$index - 1}]] [lindex $order $index]]
    if {$apart > 0} {
      incr boundaries_before
      incr cells_before $apart
    }
    set apart [cells_apart [lindex $reordered [expr {$index - 1}]] [lindex $reordered $index]]
    if {$apart > 0} {
      incr boundaries_after
      incr cells_after $apart
    }
  }
  lappend new_chains $reordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set reordered [lindex $new_chains $chain]
  set last_net [[[lindex $order end] findITerm QN] getNet]

  # the input, on the chain's end or behind its buffers, of the buffer
  # that drives scan_out
  set scan_out_input [scan_out_input $last_net "scan_out\[$chain\]"]
  if {$scan_out_input eq ""} {
    utl::error FLW 914 "chain $chain: no buffer to scan_out from [$last_net getName]"
  }

  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  $scan_out_input disconnect

  set previous [$block findNet "scan_in_buffered_$chain"]
  foreach flop $reordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $scan_out_input connect $previous

  puts $report "chain $chain length [llength $reordered]"
  foreach flop $reordered {
    puts $report "  [$flop getName]"
  }
}
close $report

# Buffers that only fed scan inputs now drive nothing
set removed 1
set buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr buffers_removed
    set removed 1
  }
}

utl::report "Scan restitch: $buffers_removed buffers without loads removed"
utl::report "Scan restitch: changes of leaf net along the chains $boundaries_before before, $boundaries_after after"
utl::report "Scan restitch: tree cells apart over those changes $cells_before before, $cells_after after"
