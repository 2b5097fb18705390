# ============================================================================
# synth.tcl
# Synthesis of mullan_rxe at the slow corner
# ============================================================================

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT cells at SS first, since the first library sets the units, and the
# macros last. RVT and SLVT are left to repair in the layout flow. The RVT
# sequential cells are read only for the clock gates that the RTL places.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFASRHQNx1, the kit's one flop with an asynchronous clear, stays open
# for the reset synchronisers and the readies, which alone need one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_flatten_separator /
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
set_reset_inputs {rst_n ctl_rst_n}

# Registers keep their names and polarity, so the equivalence and RTL
# checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register enables become kit ICGs of up to 128 bits each; the layout
# builds a small tree behind the wider ones. Every gate's clock pin toggles
# in every window, and 32 bits a gate left 655 of them, 0.3 mW in idle with
# their share of the tree above. Their test enable is tied low here and is
# joined to test_mode by the scan step. The egress registers that drive the
# m_axis ports are gated too, since the tree balances gated branches
# against the free ones and their launch is not later for it.
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 128

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist $out_dir/$::env(SYNTH_TOP).v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
