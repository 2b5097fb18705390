# ----------------------------------------------------------------------------
# mullan_rxe.limits.toml
# Sign-off limits of the Mullan-RXE specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9697
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 1.9394
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Ingress, from the abutting TCP offload engine
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Egress, to the DMA engine a channel away
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 15

# AXI4-Lite control, on ctl_clk
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.870]
output_ns = [0.0, 0.870]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.870]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Other ports, 30% of the core period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# 3% at 1.25 times full load, held as 2.4% at full load
[limits]
ir_drop_pct = 2.4

[power]
corner   = "SS"
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.5 }

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# One 16-byte block every 5 cycles, from the bench's full-load run
[[goal]]
figure = "bench_cycles_per_block"
max    = 5.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: 237.168 x 167.400 um, 1.4:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 39701.0
max    = 39703.0
