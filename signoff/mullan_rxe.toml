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
# Functional ECO of release 1.1
# ----------------------------------------------------------------------------

# Release 1.1 is the routed layout of release 1.0 with a functional patch
# and spare cells. make eco-functional copies release 1.0's routed DEF to
# the start path. Added cells need no entry. The spare flops are listed
# because the clock-tree part counts them as added sinks, although their
# clock pins are tied low. The other names are the cells that the patch
# removes (patch.json of the ECO run, key removed): the register
# u_context/work_report, which the change drops, and the logic that only
# fed the replaced cones. They change with every fix.
[frozen]
start  = "build/eco/start/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
reason = "a functional ECO keeps every cell, pin and the outline of release 1.0 in place; the patch adds cells and spares and removes only the register that the change drops and the logic that fed nothing else but the replaced cones"
except = [
  "spare_*_flop",
  "u_context/work_report$_SDFFE_PP0P_", "_075432_", "_084129_", "_084468_", "_084469_", "_084470_",
  "_084471_", "_084472_", "_084473_", "_087054_", "_087055_", "_087056_", "_087057_", "_087058_",
  "_087059_", "_087060_", "_087061_", "_087062_", "_087190_", "_087568_", "_087569_", "_087570_",
  "_087571_", "_087572_", "_087573_", "_087574_", "_087575_", "_087576_", "_087577_", "_087578_",
  "_087579_", "_087580_", "_087581_", "_087582_", "_087583_", "_087584_", "_087585_", "_087586_",
  "_087587_", "_087588_", "_087589_", "_087590_", "_087591_", "_094185_", "_094188_", "_094189_",
  "_094190_", "_094285_", "_094288_", "_094312_", "_094313_", "_094314_", "_095126_", "_101600_",
  "_117521_", "_117522_", "_117595_", "_121631_", "_121632_", "_121760_", "_121796_", "_121799_",
  "_121920_", "_121953_", "_123868_", "_123871_", "_123887_", "_123891_", "_123897_", "_123986_",
  "_124058_", "_124132_", "_124157_", "_124865_", "_124905_", "rebuffer1484", "remap7199",
  "remap7217", "remap7226", "remap7227", "remap7229", "remap7230", "remap7238", "remap7239",
  "remap7240", "remap7241", "remap7242", "remap7245", "_077462_", "_081394_", "_081403_",
  "_094187_", "_094287_", "_095125_", "_098253_", "_098256_", "_098257_", "_098260_", "_098261_",
  "_098263_", "_101599_", "_117520_", "_117565_", "_120436_", "_121373_", "_121396_", "_121528_",
  "_121798_", "_123502_", "_123504_", "_123506_", "_123508_", "_123510_", "_123512_", "_123807_",
  "_123808_", "_123831_", "_123859_", "_123870_", "_123872_", "_123885_", "_123890_", "_123921_",
  "_124057_", "_124308_", "_124355_", "remap7220", "_094186_", "_094286_", "_094295_", "_098252_",
  "_098254_", "_098255_", "_098259_", "_098262_", "_101593_", "_117519_", "_120433_", "_120435_",
  "_121212_", "_121395_", "_121530_", "_122054_", "_122464_", "_122821_", "_123511_", "_123828_",
  "_123846_", "_123858_", "_123860_", "_123861_", "_123867_", "_123920_", "remap6554", "remap7178",
  "remap7180", "remap7182", "remap7184", "remap7186", "remap7216", "_076764_", "_076873_",
  "_087189_", "_098258_", "_112015_", "_116778_", "_120154_", "_120155_", "_120158_", "_120161_",
  "_120432_", "_120434_", "_121202_", "_121206_", "_121342_", "_121577_", "_122504_", "_122668_",
  "_122670_", "_123827_", "rebuffer1589", "remap6608", "remap7162", "_087188_", "_092309_",
  "_092312_", "_101606_", "_111955_", "_114656_", "_117496_", "_120147_", "_120152_", "_120156_",
  "_120159_", "_121200_", "_121204_", "_121341_", "_121576_", "_122503_", "_122667_", "_122669_",
  "_123825_", "_123826_", "remap6607", "_084783_", "_087187_", "_095137_", "_114653_", "_114654_",
  "_114655_", "_114657_", "_114658_", "_114659_", "_115638_", "_117495_", "_118853_", "_118854_",
  "_120146_", "_120148_", "_120149_", "_120162_", "_120163_", "_120964_", "_121338_", "_121340_",
  "_121575_", "_122517_", "_122662_", "_122664_", "_094622_", "_094685_", "_094723_", "_095124_",
  "_111087_", "_115636_", "_115637_", "_115639_", "_115640_", "_115641_", "_120145_", "_121339_",
  "_121564_", "_122661_", "_122663_", "rebuffer1483", "_081597_", "_087679_", "_094293_",
  "_096680_", "_096747_", "_112245_", "_115635_", "_120960_", "_121337_", "_121343_", "_121344_",
  "rebuffer1348", "rebuffer3389", "_081243_", "_120151_", "remap6965", "_115634_"
]
