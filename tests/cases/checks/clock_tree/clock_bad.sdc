# ============================================================================
# clock_bad.sdc
# Clock and clock-path slew limit of clock_bad
# ============================================================================

create_clock -name clk -period 969.697 [get_ports clk]
set_max_transition -clock_path 60 [get_clocks clk]
