# ============================================================================
# views_budget.tcl
# Port budgets of the block's timing model at one corner
# ============================================================================

set corner $::env(MULLAN_CORNER)
set failures 0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(MULLAN_LEFS) {
  read_lef $lef
}
read_lef $::env(MULLAN_BLOCK_LEF)
foreach library $::env(MULLAN_LIBS) {
  read_liberty $library
}
if {[catch {read_liberty $::env(MULLAN_BLOCK_LIB)} message]} {
  puts "FAIL  lib    $corner: $message"
  exit 1
}
read_verilog $::env(MULLAN_TOP_NETLIST)
link_design mullan_rxe_top

set model [get_lib_cells mullan_rxe_$corner/mullan_rxe]
if {[llength $model] != 1} {
  puts "FAIL  lib    $corner: no cell mullan_rxe in library mullan_rxe_$corner"
  exit 1
}
source $::env(MULLAN_CLOCKS)

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clock is propagated, so that it reaches the block's pin at the edge
# and the model's arcs count from there. An ideal clock would take the
# model's clock tree delay off the pin's arrival instead.
set period 969.697
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [get_ports s_axis_tready]
set_load 15 [get_ports -filter "direction == output" m_axis_*]
set_load 10 [get_ports -filter "direction == output" {s_axil_* irq scan_out[*]}]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# A budget B counts from the mean clock arrival at the block's registers,
# which the block's constraints give as delays relative to the register
# nearest that mean: inputs arrive at most B and at least 0 after it, and
# outputs must be valid B before its next edge and hold until it. That
# register's arrival is early for capture and late for launch, so at the
# top an input's delay is B + late (max) and early (min), and an output's
# B - early (max) and -late (min). ctl_clk rises on every second clk edge
# and the model relates its ports to clk, so its paths take two cycles.
set interfaces {
  ingress {clk     390 {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]}
                       {s_axis_tready}}
  egress  {clk     480 {m_axis_tready}
                       {m_axis_tvalid m_axis_tlast m_axis_raw m_axis_tdata[*] m_axis_tkeep[*] m_axis_conn[*]
                        m_axis_pdu_type[*] m_axis_pdu_offset[*] m_axis_digest_status[*] m_axis_tag_status[*]}}
  control {ctl_clk 870 {s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready
                        s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]}
                       {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
                        s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*] irq}}
  phase   {clk     290 {ctl_phase} {}}
}

dict for {interface spec} $interfaces {
  lassign $spec clock budget inputs outputs
  set early [dict get $clock_arrival $clock early]
  set late  [dict get $clock_arrival $clock late]
  if {[llength $inputs]} {
    set ports [get_ports $inputs]
    set_input_delay -clock clk -max [expr {$budget + $late}] $ports
    set_input_delay -clock clk -min $early $ports
    if {$clock eq "ctl_clk"} {
      set_multicycle_path 2 -setup -from $ports
      set_multicycle_path 1 -hold  -from $ports
    }
  }
  if {[llength $outputs]} {
    set ports [get_ports $outputs]
    set_output_delay -clock clk -max [expr {$budget - $early}] $ports
    set_output_delay -clock clk -min [expr {-$late}] $ports
    if {$clock eq "ctl_clk"} {
      set_multicycle_path 2 -setup -to $ports
      set_multicycle_path 1 -hold  -to $ports
    }
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

dict for {interface spec} $interfaces {
  lassign $spec clock budget inputs outputs
  set cycle [expr {$clock eq "ctl_clk" ? 2 * $period : $period}]
  foreach direction {input output} ports [list $inputs $outputs] {
    if {![llength $ports]} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set ports [get_ports $ports]
    foreach check {setup hold} delay {max min} {
      set slack [worst_slack $side $ports -path_delay $delay]
      if {$slack eq ""} {
        puts "FAIL  budget $corner $interface $direction $check: no timed path"
        incr failures
        continue
      }
      set label [format "budget %s %-7s %-6s %-5s" $corner $interface $direction $check]
      if {$check eq "setup"} {
        set own [expr {$cycle - 30 - $budget - $slack}]
        set what [expr {$direction eq "input" ? "setup" : "clock to output"}]
        set detail [format "slack %7.1f ps, %s %6.1f ps of %.0f ps left by the budget of %d ps" \
          $slack $what $own [expr {$cycle - 30 - $budget}] $budget]
      } else {
        set detail [format "slack %7.1f ps" $slack]
      }
      if {$slack >= 0} {
        puts "PASS  $label $detail"
      } else {
        puts "FAIL  $label $detail"
        incr failures
      }
    }
  }
}

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

if {$failures} {
  exit 1
}
