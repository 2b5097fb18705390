# ============================================================================
# mullan_rxe.toml
# Sign-off configuration of the flat mullan_rxe block
# ============================================================================

include  = "signoff/mullan_rxe.limits.toml"
design   = "design.json"
patience = 2

# The layout is read from the flow variant and the netlist from the
# synthesis folder that built it (-D variant=route -D synth=build/synth_route).
[vars]
variant = "release"
synth   = "build/synth"

[files]
synth = "$synth/mullan_rxe.v"
def   = "build/flow/results/asap7/mullan_rxe/$variant/6_final.def"
gds   = "build/flow/results/asap7/mullan_rxe/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# make views writes the views of the layout into build/views/VARIANT, and
# each committed copy must equal its view there. The GDS and the SPEF are
# not committed.
[[rebuilt]]
committed = "views/mullan_rxe.lef"
built     = "build/views/$variant/mullan_rxe.lef"

[[rebuilt]]
committed = "views/mullan_rxe.v"
built     = "build/views/$variant/mullan_rxe.v"

[[rebuilt]]
committed = "views/mullan_rxe_SS.lib"
built     = "build/views/$variant/mullan_rxe_SS.lib"

[[rebuilt]]
committed = "views/mullan_rxe_TT.lib"
built     = "build/views/$variant/mullan_rxe_TT.lib"

[[rebuilt]]
committed = "views/mullan_rxe_FF.lib"
built     = "build/views/$variant/mullan_rxe_FF.lib"

[[rebuilt]]
committed = "views/mullan_rxe_func.sdc"
built     = "build/views/$variant/mullan_rxe_func.sdc"

[[rebuilt]]
committed = "views/mullan_rxe_shift.sdc"
built     = "build/views/$variant/mullan_rxe_shift.sdc"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mullan_rxe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mullan_rxe_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power and drop are taken over the full-load part of the workload run,
# from its first to its last accepted ingress beat, as the bench prints them.
# Each rail is fed only at its bumps, 50 um apart with VDD and VSS 25 um
# apart: five points on the M9 strap under each bump's 16 um pad. The
# points follow flow/pdn.tcl for the 237.168 x 167.400 um outline
# (flow/floorplan.py writes them).
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
sources.VDD = [
  ["M9", 6.084, 8.7], ["M9", 6.084, 12.7], ["M9", 6.084, 16.7], ["M9", 6.084, 50.7],
  ["M9", 6.084, 54.7], ["M9", 6.084, 58.7], ["M9", 6.084, 62.7], ["M9", 6.084, 66.7],
  ["M9", 6.084, 100.7], ["M9", 6.084, 104.7], ["M9", 6.084, 108.7], ["M9", 6.084, 112.7],
  ["M9", 6.084, 116.7], ["M9", 6.084, 150.7], ["M9", 6.084, 154.7], ["M9", 6.084, 158.7],
  ["M9", 56.084, 8.7], ["M9", 56.084, 12.7], ["M9", 56.084, 16.7], ["M9", 56.084, 50.7],
  ["M9", 56.084, 54.7], ["M9", 56.084, 58.7], ["M9", 56.084, 62.7], ["M9", 56.084, 66.7],
  ["M9", 56.084, 100.7], ["M9", 56.084, 104.7], ["M9", 56.084, 108.7], ["M9", 56.084, 112.7],
  ["M9", 56.084, 116.7], ["M9", 56.084, 150.7], ["M9", 56.084, 154.7], ["M9", 56.084, 158.7],
  ["M9", 106.084, 8.7], ["M9", 106.084, 12.7], ["M9", 106.084, 16.7], ["M9", 106.084, 50.7],
  ["M9", 106.084, 54.7], ["M9", 106.084, 58.7], ["M9", 106.084, 62.7], ["M9", 106.084, 66.7],
  ["M9", 106.084, 100.7], ["M9", 106.084, 104.7], ["M9", 106.084, 108.7], ["M9", 106.084, 112.7],
  ["M9", 106.084, 116.7], ["M9", 106.084, 150.7], ["M9", 106.084, 154.7], ["M9", 106.084, 158.7],
  ["M9", 156.084, 8.7], ["M9", 156.084, 12.7], ["M9", 156.084, 16.7], ["M9", 156.084, 50.7],
  ["M9", 156.084, 54.7], ["M9", 156.084, 58.7], ["M9", 156.084, 62.7], ["M9", 156.084, 66.7],
  ["M9", 156.084, 100.7], ["M9", 156.084, 104.7], ["M9", 156.084, 108.7], ["M9", 156.084, 112.7],
  ["M9", 156.084, 116.7], ["M9", 156.084, 150.7], ["M9", 156.084, 154.7], ["M9", 156.084, 158.7],
  ["M9", 206.084, 8.7], ["M9", 206.084, 12.7], ["M9", 206.084, 16.7], ["M9", 206.084, 50.7],
  ["M9", 206.084, 54.7], ["M9", 206.084, 58.7], ["M9", 206.084, 62.7], ["M9", 206.084, 66.7],
  ["M9", 206.084, 100.7], ["M9", 206.084, 104.7], ["M9", 206.084, 108.7], ["M9", 206.084, 112.7],
  ["M9", 206.084, 116.7], ["M9", 206.084, 150.7], ["M9", 206.084, 154.7], ["M9", 206.084, 158.7],
]
sources.VSS = [
  ["M9", 31.084, 33.7], ["M9", 31.084, 37.7], ["M9", 31.084, 41.7], ["M9", 31.084, 75.7],
  ["M9", 31.084, 79.7], ["M9", 31.084, 83.7], ["M9", 31.084, 87.7], ["M9", 31.084, 91.7],
  ["M9", 31.084, 125.7], ["M9", 31.084, 129.7], ["M9", 31.084, 133.7], ["M9", 81.084, 33.7],
  ["M9", 81.084, 37.7], ["M9", 81.084, 41.7], ["M9", 81.084, 75.7], ["M9", 81.084, 79.7],
  ["M9", 81.084, 83.7], ["M9", 81.084, 87.7], ["M9", 81.084, 91.7], ["M9", 81.084, 125.7],
  ["M9", 81.084, 129.7], ["M9", 81.084, 133.7], ["M9", 131.084, 33.7], ["M9", 131.084, 37.7],
  ["M9", 131.084, 41.7], ["M9", 131.084, 75.7], ["M9", 131.084, 79.7], ["M9", 131.084, 83.7],
  ["M9", 131.084, 87.7], ["M9", 131.084, 91.7], ["M9", 131.084, 125.7], ["M9", 131.084, 129.7],
  ["M9", 131.084, 133.7], ["M9", 181.084, 33.7], ["M9", 181.084, 37.7], ["M9", 181.084, 41.7],
  ["M9", 181.084, 75.7], ["M9", 181.084, 79.7], ["M9", 181.084, 83.7], ["M9", 181.084, 87.7],
  ["M9", 181.084, 91.7], ["M9", 181.084, 125.7], ["M9", 181.084, 129.7], ["M9", 181.084, 133.7],
  ["M9", 231.084, 33.7], ["M9", 231.084, 37.7], ["M9", 231.084, 41.7], ["M9", 231.084, 75.7],
  ["M9", 231.084, 79.7], ["M9", 231.084, 83.7], ["M9", 231.084, 87.7], ["M9", 231.084, 91.7],
  ["M9", 231.084, 125.7], ["M9", 231.084, 129.7], ["M9", 231.084, 133.7],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# test_mode is held too, because the scan step ties every synthesised
# clock gate's test enable to it, and a gate held open differs from the
# register enable that it replaced.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the sixteen chains and the clock gates' test enables are added after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "resets asserted asynchronously at the pins, which clear only the two flops of their synchronisers, and released through those two stages in their own domain"

# Shift mode has no entry. Sign-off does not search a mode that only
# shifts the scan chains, so an entry there matches nothing and fails.

# ----------------------------------------------------------------------------
# Release 1.3, drop-in for release 1.2
# ----------------------------------------------------------------------------

# Release 1.3 is a new layout of release 1.2's function, in its outline,
# pins, pin order, ports, macro row, bumps and grid. What the chip sees of
# it is the abstract LEF (outline, pins and blockages), and the rebuilt
# check above holds the new one equal, byte for byte, to the committed
# view, which release 1.2 committed (views/README.rst).

# Standard-cell power at full load, at SS over the workload window: the
# specification's power section sets it 10% below release 1.2's 23.19 mW.
# Sign-off reports the SRAMs' power apart (macro_power_mw).
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 20.87
