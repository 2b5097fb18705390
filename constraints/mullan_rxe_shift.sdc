# ============================================================================
# mullan_rxe_shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# The same tree as in functional mode, so the same SS bound of sign-off's
# 60 ps at TT (specification section 12.3).
set_max_transition -clock_path 80 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects the scan inputs of every flip-flop.
set_case_analysis 1 [get_ports scan_en]

# test_mode holds every clock gate open for shift but is left free here.
# Set to 1 by case analysis, the kit's clock gate keeps only its falling
# arc from CLK to GCLK in the timer, so no gated register is clocked. Free,
# every gate passes scan_clk and the enables into the gates are timed too.

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] mullan_rxe_common.sdc]

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set shift_inputs [get_ports {ctl_phase test_mode scan_en scan_in[*]
                              s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] m_axis_tready
                              s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready
                              s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]}]
set_input_delay  {*}$shift_edge -max 3000 $shift_inputs
set_input_delay  {*}$shift_edge -min 0    $shift_inputs
set_output_delay {*}$shift_edge -max 3000 [all_outputs]
set_output_delay {*}$shift_edge -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets stay asynchronous in shift mode. Their paths are bounded in
# length instead of being timed to scan_clk, and have no hold check.
set_max_delay 300 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
