# ============================================================================
# mullan_rxe_func.sdc
# Functional mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 969.697 [get_ports clk]

# The ICG in u_clkrst passes every second pulse of clk, so ctl_clk is
# created on its output as clk divided by 2 (high for half a clk period).
set ctl_gate_output [get_pins -of_objects [get_cells u_clkrst/u_ctl_gate/*] -filter "direction == output"]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $ctl_gate_output

set_clock_uncertainty -setup 30 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ctl_clk}]

# The one clock-path slew limit holds at every corner, so it is the SS
# bound of sign-off's 60 ps at TT (specification section 12.3).
set_max_transition -clock_path 80 [get_clocks {clk ctl_clk}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] mullan_rxe_common.sdc]

set_load 5  [get_ports s_axis_tready]
set_load 15 [get_ports -filter "direction == output" m_axis_*]
set_load 10 [get_ports -filter "direction == output" {s_axil_* irq scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival clk]
set control_edge [at_mean_arrival ctl_clk]

# ----------------------------------------------------------------------------
# Ingress
# ----------------------------------------------------------------------------

set ingress_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]}]
set_input_delay  {*}$core_edge -max 390 $ingress_inputs
set_input_delay  {*}$core_edge -min 0   $ingress_inputs
set_output_delay {*}$core_edge -max 390 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Egress
# ----------------------------------------------------------------------------

set egress_outputs [get_ports {m_axis_tvalid m_axis_tlast m_axis_raw m_axis_tdata[*] m_axis_tkeep[*] m_axis_conn[*]
                               m_axis_pdu_type[*] m_axis_pdu_offset[*] m_axis_digest_status[*] m_axis_tag_status[*]}]
set_output_delay {*}$core_edge -max 480 $egress_outputs
set_output_delay {*}$core_edge -min 0   $egress_outputs
set_input_delay  {*}$core_edge -max 480 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# Control
# ----------------------------------------------------------------------------

set control_inputs  [get_ports {s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready
                                s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
                                s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*] irq}]
set_input_delay  {*}$control_edge -max 870 $control_inputs
set_input_delay  {*}$control_edge -min 0   $control_inputs
set_output_delay {*}$control_edge -max 870 $control_outputs
set_output_delay {*}$control_edge -min 0   $control_outputs

# ----------------------------------------------------------------------------
# Clock phase, test and scan
# ----------------------------------------------------------------------------

set core_inputs [get_ports {ctl_phase test_mode scan_en scan_in[*]}]
set_input_delay  {*}$core_edge -max 290 $core_inputs
set_input_delay  {*}$core_edge -min 0   $core_inputs
set_output_delay {*}$core_edge -max 290 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ctl_rst_n are asserted at any time and reach only the clear
# pins of their synchronisers' two flops. Their paths are bounded in length
# instead of being timed to a clock, and have no removal check. The readies
# that the synchronised resets clear keep the recovery and removal checks
# of their clear pins, timed to clk and ctl_clk like any register path.
set_max_delay 300 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
