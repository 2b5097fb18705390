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
scheme = "synchroniser"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "resets asserted asynchronously at the pins, each through a two-stage synchroniser in its own domain"

# Shift mode has no entry. Sign-off does not search a mode that only
# shifts the scan chains, so an entry there matches nothing and fails.

# ----------------------------------------------------------------------------
# Release 1.2 against release 1.1
# ----------------------------------------------------------------------------

# Release 1.2 is a functional ECO on release 1.1's routed layout, rebuilt
# from its commit (specification section 11.5). make release-layout copies
# release 1.1's routed DEF to the start path. Every cell of release 1.1
# keeps its place and the clock tree its cells and nets; the registers and
# the two clock gates that the change adds join existing clock nets, and
# two hold buffers that the change leaves without a load are removed. The
# list below is what scripts/eco_frozen_except.py writes from the patch.
[frozen]
start  = "build/eco/start/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
reason = "a functional ECO keeps every cell, pin and clock net of release 1.1 in place; the patch adds registers, two clock gates and their logic in free sites and removes only two hold buffers that it leaves without a load"
except = [
  "u_context/clockgate$_33", "u_context/clockgate$_34", "u_context/clear_flags_q$_SDFF_PP0_",
  "u_context/entry_found[0]$_SDFF_PP0_", "u_context/entry_found[1]$_SDFF_PP0_",
  "u_context/entry_found[2]$_SDFF_PP0_", "u_context/entry_found[3]$_SDFF_PP0_",
  "u_context/entry_found[4]$_SDFF_PP0_", "u_context/entry_found[5]$_SDFF_PP0_",
  "u_context/entry_found[6]$_SDFF_PP0_", "u_context/entry_found[7]$_SDFF_PP0_",
  "u_context/report_in_conn_q[0]$_DFFE_PP_", "u_context/report_in_conn_q[1]$_DFFE_PP_",
  "u_context/report_in_conn_q[2]$_DFFE_PP_", "u_context/report_in_conn_q[3]$_DFFE_PP_",
  "u_context/report_in_conn_q[4]$_DFFE_PP_", "u_context/report_in_conn_q[5]$_DFFE_PP_",
  "u_context/report_in_conn_q[6]$_DFFE_PP_", "u_context/report_in_conn_q[7]$_DFFE_PP_",
  "u_context/report_in_q$_SDFF_PP0_", "u_context/report_in_seq_q[0]$_DFFE_PP_",
  "u_context/report_in_seq_q[10]$_DFFE_PP_", "u_context/report_in_seq_q[11]$_DFFE_PP_",
  "u_context/report_in_seq_q[12]$_DFFE_PP_", "u_context/report_in_seq_q[13]$_DFFE_PP_",
  "u_context/report_in_seq_q[14]$_DFFE_PP_", "u_context/report_in_seq_q[15]$_DFFE_PP_",
  "u_context/report_in_seq_q[16]$_DFFE_PP_", "u_context/report_in_seq_q[17]$_DFFE_PP_",
  "u_context/report_in_seq_q[18]$_DFFE_PP_", "u_context/report_in_seq_q[19]$_DFFE_PP_",
  "u_context/report_in_seq_q[1]$_DFFE_PP_", "u_context/report_in_seq_q[20]$_DFFE_PP_",
  "u_context/report_in_seq_q[21]$_DFFE_PP_", "u_context/report_in_seq_q[22]$_DFFE_PP_",
  "u_context/report_in_seq_q[23]$_DFFE_PP_", "u_context/report_in_seq_q[24]$_DFFE_PP_",
  "u_context/report_in_seq_q[25]$_DFFE_PP_", "u_context/report_in_seq_q[26]$_DFFE_PP_",
  "u_context/report_in_seq_q[27]$_DFFE_PP_", "u_context/report_in_seq_q[28]$_DFFE_PP_",
  "u_context/report_in_seq_q[29]$_DFFE_PP_", "u_context/report_in_seq_q[2]$_DFFE_PP_",
  "u_context/report_in_seq_q[30]$_DFFE_PP_", "u_context/report_in_seq_q[31]$_DFFE_PP_",
  "u_context/report_in_seq_q[3]$_DFFE_PP_", "u_context/report_in_seq_q[4]$_DFFE_PP_",
  "u_context/report_in_seq_q[5]$_DFFE_PP_", "u_context/report_in_seq_q[6]$_DFFE_PP_",
  "u_context/report_in_seq_q[7]$_DFFE_PP_", "u_context/report_in_seq_q[8]$_DFFE_PP_",
  "u_context/report_in_seq_q[9]$_DFFE_PP_", "eco_1029", "eco_914"
]
