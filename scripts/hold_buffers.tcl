# ============================================================================
# hold_buffers.tcl
# Hold buffers by the class of path they serve, and flavours by setup slack
# ============================================================================
# MULLAN_MODE=hold (FF Liberty): each cell named hold* is followed through
# the chain of hold cells that it belongs to, and the worst min path
# through the chain's last cell is classed by its end and start:
#   scan shift     the path ends on a scan flop's SI pin
#   SRAM pins      the path ends on an SRAM pin
#   output ports   the path ends on an output port
#   input ports    the path starts at an input port
#   across gates   register to register, launch and capture clocked from
#                  different clock-gate outputs (or one from a gate, one
#                  from the free tree)
#   same leaf      register to register under the same gate or free leaf
# MULLAN_MODE=vt (SS Liberty): every standard cell's flavour and the least
# setup slack over its pins, in bins.
#
# Settings (environment): MULLAN_MODE, MULLAN_LIBS, MULLAN_LEFS,
# MULLAN_NETLIST, MULLAN_TOP, MULLAN_SPEF, MULLAN_SDC, MULLAN_TABLE.

proc stop {message} {
  puts "FAIL  $message"
  puts "hold_buffers FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

# The clock-net search hands out database nets, the timer its own.
proc net_name {net} {
  if {[catch {get_full_name $net} name]} {
    set name [$net getName]
  }
  return $name
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "file $path not found"
  }
  return $path
}

set mode [setting MULLAN_MODE]
set table [setting MULLAN_TABLE]
file delete -force $table
foreach library [setting MULLAN_LIBS] {
  if {[catch {read_liberty [readable $library]} message]} {
    stop "Liberty $library: $message"
  }
}
foreach lef [setting MULLAN_LEFS] {
  read_lef [readable $lef]
}
read_verilog [readable [setting MULLAN_NETLIST]]
link_design [setting MULLAN_TOP]
if {[catch {read_spef [readable [setting MULLAN_SPEF]]} message]} {
  stop "SPEF: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc [readable [setting MULLAN_SDC]]} message]} {
  stop "SDC: $message"
}
set_propagated_clock [all_clocks]

# The clock-gate output or free tree net that clocks a register: the net
# on its clock pin, followed up through buffers to a gate's output or the
# trunk.
proc leaf_source {cell} {
  set pin [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
  if {$pin eq ""} {
    return "-"
  }
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return "port:[get_full_name $net]"
    }
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
      return "gate:[get_full_name $inst]"
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "cell:[get_full_name $inst]"
    }
    set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    set net [get_nets -of_objects $input]
  }
  return "deep"
}

# The instance of a path's start or end by name, or an empty string for
# a port
proc pin_instance {name} {
  if {[llength [get_ports -quiet $name]] > 0} {
    return ""
  }
  set cut [string last "/" $name]
  if {$cut < 0} {
    return ""
  }
  return [lindex [get_cells -quiet [string range $name 0 [expr {$cut - 1}]]] 0]
}

set channel [open $table w]

if {$mode eq "hold"} {
  set hold_cells [get_cells hold*]
  if {[llength $hold_cells] == 0} {
    stop "no hold cell found"
  }
  puts $channel "buffer\tcell\tclass\tstart\tend\tslack_ps"
  foreach cell $hold_cells {
    # follow the chain to its last hold cell
    set last $cell
    for {set depth 0} {$depth < 50} {incr depth} {
      set out [lindex [get_pins -of_objects $last -filter "direction == output"] 0]
      set net [get_nets -of_objects $out]
      set next ""
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$load instance]
        if {[string match hold* [get_full_name $inst]]} {
          set next $inst
          break
        }
      }
      if {$next eq ""} {
        break
      }
      set last $next
    }
    set out [lindex [get_pins -of_objects $last -filter "direction == output"] 0]
    set path [lindex [find_timing_paths -through $out -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      puts $channel "[get_full_name $cell]\t[get_property $cell ref_name]\tunconstrained\t-\t-\t-"
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set class ""
    set end_inst [pin_instance $end_name]
    set start_inst [pin_instance $start_name]
    if {$end_inst eq ""} {
      set class "output ports"
    } elseif {[string match fakeram* [get_property $end_inst ref_name]]} {
      set class "SRAM pins"
    } elseif {[regexp {/SI$} $end_name]} {
      set class "scan shift"
    } elseif {$start_inst eq ""} {
      set class "input ports"
    } elseif {[string match fakeram* [get_property $start_inst ref_name]]} {
      set class "from SRAMs"
    } elseif {[leaf_source $start_inst] ne [leaf_source $end_inst]} {
      set class "across gates"
    } else {
      set class "same leaf"
    }
    puts $channel "[get_full_name $cell]\t[get_property $cell ref_name]\t$class\t$start_name\t$end_name\t$slack"
  }
} elseif {$mode eq "vt"} {
  puts $channel "cell\tmaster\tflavour\tworst_setup_slack_ps\tclock"
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [net_name $net] 1
  }
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      continue
    }
    set worst ""
    set clock 0
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {$pin in {"" NULL}} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      if {[get_property $pin direction] eq "output" && [dict exists $clock_nets [get_full_name $net]]} {
        set clock 1
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < 1e29 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      set worst "-"
    }
    puts $channel "[get_full_name $cell]\t$master\t$flavour\t$worst\t$clock"
  }
} else {
  stop "MULLAN_MODE is $mode, not hold or vt"
}
close $channel
puts "hold_buffers: $table written"
exit 0
