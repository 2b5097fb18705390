008 Trial route and the first power runs
========================================

The netlist of run 004 (66,179 cells, 13,555 registers) was taken through
the clock tree, routing and fill with the flow scripts of run 004 and the
stock clock-tree settings, as a stand-in on which the project's own checks
could first run. It is not the sign-off layout. The three activity runs of
the bench (``+test=idle``, ``+test=quarter``, ``+test=workload``) were then
simulated on the routed netlist, and power was computed at SS with the
extracted parasitics (``scripts/power_runs.tcl``, ``scripts/power_ratio.py``).

1 Result
--------

Standard-cell power is the total less the macros'. The first idle figure
came from a window that still carried traffic, a fault of the idle case
that the bench has since fixed (the later segments now wait behind a
gate). The second is the same layout with a clean window.

=============================  ==========  ===============
Run                            mW          share of full
=============================  ==========  ===============
full load (workload)           30.22       100%
idle, window with traffic      11.43       37.8%
idle, clean window             8.69        28.8%
quarter load                   12.77       42.3%
=============================  ==========  ===============

Both ratios miss their limits (15% and 40%). The clean idle run splits as
follows::

    clock-tree buffers toggling in idle     420     3.58 mW
    flops clocked every cycle             1,717     1.89 mW
    ICG clock pins                        1,793     0.79 mW
    logic leakage                        64,722     1.61 mW
    gated flops (leakage)                11,838     0.45 mW
    gated clock buffers                   1,979     0.38 mW

Of the 1,717 flops clocked in idle, 1,623 have an enable in the RTL, but
synthesis kept a multiplexer for 993 bits whose enables arrive late. The
clock tree to func-mode sinks measured 306.8 ps insertion and 29.6 ps skew
for ``clk`` and 310.7 ps and 26.3 ps for ``ctl_clk`` at SS, within 350,
420 and 80 ps. In shift mode the clock-tree check fails: with
``test_mode`` held at 1, the ICG's timing arcs pass no rising edge, so the
timer sees no clock at 11,848 of 13,565 sinks. SLVT was 11.2% of
instances.

2 Fixes that followed
---------------------

* The idle case holds its later traffic behind a gate (commit ``293e29a``).
* The largest late-enable banks got early enables or explicit gates
  (commit ``9b77020``): late bits fell from 1,060 to 380 in synthesis.
* Wider synthesis clock gates (up to 32 bits) and the recovery of cells
  with more than 100 ps of slack to RVT after routing
  (``flow/recover_power.tcl``) are estimated to bring idle to about 10%
  and quarter load to about 28%. On this layout the recovery alone cut
  leakage at SS from 2.76 to 2.14 mW and left setup slack at 20.3 ps
  (from 27.6 ps), with 65.6% of cells in RVT.

The power ratios stay open until the sign-off layout's runs.
