.. ============================================================================
.. 023-release-1-3-power.rst
.. Run 023: release 1.3, power recovery in a new layout
.. ============================================================================

=====================================================
Run 023: release 1.3, power recovery in a new layout
=====================================================

1 Start
=======

Release 1.3 lays out release 1.2's RTL anew, in its outline, pins, macro
row and grid, to bring standard-cell power at SS down to the targets of
specification section 14.1 (20.87, 2.48 and 5.92 mW at full load, in idle
and at quarter load). The bench and its cases are locked and were not
touched.

The breakdown ran on release 1.2's layout in the working build, whose
routed DEF has run 022's sha256 (``9197e41c...``): ``make power-ratio
VARIANT=release`` gave the three windows (23.189, 3.101 and 6.969 mW,
release 1.2's figures to the last digit), and ``make power-breakdown`` and
``make hold-classes`` sorted them. Specification section 14.2 holds the
tables. The main points:

- In idle 45% (1.40 mW) goes to the clock tree above the gates, most of it
  in switching the 1.41 pF of the 663 bank gates' clock pins and the clock
  pins of 607 registers clocked in idle (541 of them on the free tree).
- At full load the logic takes 11.8 mW (ring 5.4, GHASH 3.8), the
  registers 5.2 mW, the clock network 5.9 mW, of which 1.9 mW are the
  buffers behind the gates, mostly one ``BUFx12f`` root for each gated net.
- The 4,326 hold buffers take 0.14 mW at full load (0.6%). They serve SRAM
  input pins (1,923, on 717 pins), paths between registers behind
  different gates (1,102), scan shift (943) and input ports (356).

2 Plan and review
=================

Specification sections 12.1 and 14.3 give the plan, each item with its
cause and its saving derived before the run. The changed plan (sections
12 and 14) went to one review with only the requirements. Its three
findings are in the design review, section 5 (findings 23 to 25). Finding
24 showed, from the plan's own figures, that the derived savings do not
reach the targets; the trials below confirm it.

3 Trials
========

Each trial is a whole layout of the RTL in release 1.2's floorplan (``make
gds`` with its settings on the command line, four threads), judged by the
flow's final extraction and by the SS power of its routed database under
the windows of an earlier power run (``make stage-power``, placement
parasitics; an estimate for ranking, whose idle figure read 0.1 mW above
the power run on trial p4). p0 is the flow of release 1.2's run 021
unchanged; it repeats run 021's -10.38 ps.

.. list-table:: Layout trials of run 023 (setup at SS and hold at FF by the flow's final extraction, in ps; hold buffers in the routed netlist; power in mW with the SRAMs, estimate)
   :header-rows: 1
   :widths: 6 40 10 8 10 10 10

   * - trial
     - change against the row named, or p0
     - SS setup
     - FF hold
     - hold buffers
     - idle, est.
     - full, est.
   * - p0
     - flow of release 1.2 (run 021)
     - -10.38
     - 8.06
     - 3,928
     - 4.511
     - 29.231
   * - p1a
     - root cells by load behind the gates
     - +4.52
     - 9.53
     - 3,649
     - 4.390
     - 28.721
   * - p1
     - p1a, hold margin 2 ps, RVT floor 20 ps
     - stopped at routing: the recovery left 8.0 ps, under its guard
     - 
     - 
     - 
     - 
   * - p3
     - p1, RVT recovery in tiers 150/80/50/30/20 ps
     - stopped at routing: 6.2 ps, under the guard
     - 
     - 
     - 
     - 
   * - p4
     - p1a, gates of 128 bits, hold margin 2 ps
     - -4.33
     - 8.87
     - 4,385
     - 3.915
     - 27.379
   * - p5
     - p4, the flow's own power recovery at global route
     - stopped: the flow's report needs one scene
     - 
     - 
     - 
     - 
   * - p6
     - p4, HB1xp67 free for hold repair
     - -0.47
     - 8.73
     - 4,522
     - 
     - 
   * - p7
     - p4, SLVT to LVT at 15 ps
     - -3.94
     - 8.79
     - 4,385
     - 
     - 
   * - p8
     - p4, hold margin 0 ps
     - -3.77
     - 7.01
     - 4,032
     - 4.045
     - 26.700
   * - p9
     - p8, gates of 64 bits
     - stopped at routing: the recovery left 2.0 ps
     - 
     - 
     - 
     - 
   * - p10
     - p8, downsizing after the tree's repair
     - -23.86
     - 8.03
     - 4,033
     - 
     - 
   * - p12
     - p8, leaves aimed at 72 ps at SS
     - +1.54
     - 8.94
     - 4,777
     - 3.761
     - 26.465
   * - p13
     - p8, no BUFx12f in the tree
     - +2.98
     - 6.85
     - 3,836
     - 3.917
     - 26.958
   * - p14
     - p8, leaves aimed at 66 ps
     - -11.14
     - 6.45
     - 4,341
     - 3.829
     - 26.527
   * - p15
     - p12, placement density 0.72
     - -11.83
     - 7.84
     - 4,091
     - 3.893
     - 26.662
   * - p16
     - p12, placement density 0.80
     - -25.28
     - 6.13
     - 4,312
     - 3.868
     - 26.952

The power runs on the routed
netlist of p4 (``make power-ratio VARIANT=p4``) gave 22.41, 2.67 and
6.46 mW at full load, in idle and at quarter load, and its breakdown
(``make power-breakdown``) the table below against release 1.2.

.. table:: Power by class, release 1.2 against trial p4 (mW at SS)

   ============================== =============== =============== ===============
   class                          idle            quarter         full load
                                  1.2 / p4        1.2 / p4        1.2 / p4
   ============================== =============== =============== ===============
   clock tree above the gates     1.395 / 1.198   1.395 / 1.198   1.395 / 1.198
   trunk                          0.031 / 0.038   0.031 / 0.038   0.031 / 0.038
   bank clock gates               0.296 / 0.161   0.372 / 0.200   0.575 / 0.284
   buffers behind the gates       0.163 / 0.145   0.511 / 0.444   1.932 / 1.673
   register clock pins            0.287 / 0.290   0.614 / 0.618   1.943 / 1.955
   registers, rest                0.423 / 0.430   1.311 / 1.305   5.219 / 5.167
   logic                          0.480 / 0.380   2.672 / 2.589   11.844 / 11.799
   hold buffers                   0.017 / 0.017   0.034 / 0.042   0.140 / 0.184
   total                          3.101 / 2.666   6.969 / 6.460   23.189 / 22.406
   ============================== =============== =============== ===============

What each item gained, and why some gained nothing:

- Root cells by load (p1a) took 0.5 mW off full load in the estimate and
  moved the routed slack from -10.4 to +4.5 ps, since the gates now drive
  a small root.
- Wider gates took the bank gates from 663 to 411 and their power from
  0.30 to 0.16 mW in idle. The tree above them needed more buffers (190
  against 108) to balance the gated branches, so it fell only from 1.40 to
  1.20 mW.
- The hold margin saved hold buffers (4,385 to 4,032) but no power that
  counts: the class is under 1%.
- RVT recovery below 50 ps: at SS an RVT cell is so much slower than its
  LVT twin that the tiers gave back most of what they swapped (tier 80:
  17,367 swapped, 5,046 given back), kept 1,191 more RVT cells in all,
  about 8 uW, and left the routed slack under the recovery's guard. The
  floor stays at 50 ps.
- SLVT to LVT found 109 cells with 15 ps to spare after the RVT recovery,
  about 5 uW; downsizing at the tree stage found no cell to make smaller
  (the logic is at its smallest sizes); the flow's own power recovery at
  global routing stops on this flow's two corners. None was kept.
- A slower leaf slew aim lets the tree builder use fewer and smaller
  buffers (921 clock buffers at 72 ps against 1,002 at 60): 0.28 mW less
  in idle in the estimate, at the cost of more skew, and so of more hold
  buffers (4,777). A denser placement shortened the global routes by 5
  to 8% and cut the hold buffers again, but did not lower the estimate,
  and it left the routed slack at -12 to -25 ps.


4 Release 1.3
=============

Release 1.3 takes trial p12's settings: gates of up to 128 bits, root
cells by load behind them, leaves aimed at 72 ps at SS, hold repaired to
the uncertainty (specification section 12.1). ``make release-layout`` lays
the RTL out as variant ``release_base`` and runs the repair round on the
routed database into variant ``release``. In the fresh clone of run 023
(section 5) the flow ended at +1.54 ps of setup at SS and +8.94 ps of hold
at FF, exactly as trial p12 at four threads, and the round took setup to
+11.13 ps with no cell added for hold:

::

    eco: before    slow  setup WNS     1.54  hold WNS    23.80
    eco: after   setup WNS    11.13  TNS      0.00  hold WNS     8.94  TNS      0.00  slew    0  cap    0
    eco: every target met

The routed netlist holds 77,403 cells (release 1.2: 79,689), 421 clock
gates (663 bank and 10 SRAM gates in release 1.2, now 411 and 10), 921
clock buffers and 4,777 hold buffers (release 1.2: 4,326). The flow's
design area is 22,728 um2 with the macros (release 1.2: 23,076 um2). The
abstract LEF of ``make views`` is byte for byte the committed one, which
release 1.2 committed.

The power runs of ``make signoff`` (section 5) give 22.07, 2.40 and
6.18 mW at full load, in idle and at quarter load; ``make
power-breakdown``, run on the first clone's layout (the same routed DEF),
gives the classes against release 1.2:

.. table:: Power by class, release 1.2 against release 1.3 (mW at SS)

   ============================== =============== =============== ================
   class                          idle            quarter         full load
                                  1.2 / 1.3       1.2 / 1.3       1.2 / 1.3
   ============================== =============== =============== ================
   clock tree above the gates     1.395 / 0.953   1.395 / 0.953   1.395 / 0.953
   trunk                          0.031 / 0.032   0.031 / 0.032   0.031 / 0.032
   bank clock gates               0.296 / 0.177   0.372 / 0.217   0.575 / 0.303
   SRAM wrapper gates             0.005 / 0.005   0.006 / 0.005   0.009 / 0.008
   buffers behind the gates       0.163 / 0.121   0.511 / 0.411   1.932 / 1.604
   register clock pins            0.287 / 0.291   0.614 / 0.618   1.943 / 1.947
   registers, rest                0.423 / 0.428   1.311 / 1.305   5.219 / 5.175
   logic                          0.480 / 0.376   2.672 / 2.589   11.844 / 11.807
   hold buffers                   0.017 / 0.015   0.034 / 0.034   0.140 / 0.146
   other (ports, spares, ties)    0.004 / 0.002   0.023 / 0.021   0.101 / 0.100
   total                          3.101 / 2.400   6.969 / 6.184   23.189 / 22.074
   ============================== =============== =============== ================

``make hold-classes`` on the same layout classes the hold buffers and the
cells' flavours against release 1.2:

.. table:: Hold buffers by class, release 1.2 against release 1.3

   ============== ============ ============
   class          release 1.2  release 1.3
   ============== ============ ============
   SRAM pins      1,923        1,889
   across gates   1,102        1,159
   scan shift     943          1,143
   input ports    356          586
   same leaf      2            0
   total          4,326        4,777
   ============== ============ ============

The classes that grew are those that pad skew: between the branches of
different gates, along the scan chains across leaves, and from the inputs,
whose minimum delay counts from the mean arrival. The slower leaf edges
widen the spread of the leaves' arrivals. SLVT cells fell from 1,660
(2.1%) to 340 (0.4%); LVT cells are 29.7% of the 77,403, RVT 69.9%.



5 Sign-off
==========

``make signoff THREADS=4`` ran four times, each in a fresh clone of main
beside the working checkout, so that the lock applies. The first three
were stopped or failed on the configuration, not on the layout:

.. table:: make signoff runs of run 023

   ======== ============ ============================================================
   clone    commit       end
   ======== ============ ============================================================
   first    ``82191ae``  sign-off's ``rebuilt`` failed 6 of 7: the committed views
                         were release 1.2's. Stopped; the views of this layout were
                         committed with their generator (``6469683``)
   second   ``6469683``  ``rebuilt`` 7 of 7; sign-off's ``power`` failed on the
                         project's rows ``mullan_rxe:power:target_*``, which it read
                         as its own items. Stopped; rows renamed (``54db86b``)
   third    ``54db86b``  SIGNOFF ERROR at the start of sign-off: a row named
                         ``mullan_rxe:power_ratio:...`` names no check of the
                         configuration. Rows renamed to ``power_ratio:targets:*``
                         (``aa86aad``)
   fourth   ``aa86aad``  SIGNOFF OPEN, 28 checks passed, the goal ``cell_power_mw``
                         open (listed); project checks below
   ======== ============ ============================================================

All four built the same routed DEF (sha256 ``9fd61665...``) and views.

The fourth run, its steps:

.. table:: Steps of make signoff, run 023

   ==================================== ========
   step                                 ended
   ==================================== ========
   start                                05:15
   new layout and repair round          05:26:30
   views                                05:27:11
   sign-off                             06:04:33
   project checks                       06:46:09
   ==================================== ========

Sign-off ended with::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  slack        36 of 36 items passed, 524 s
    PASS  power        3 of 3 items passed, 1284 s
    PASS  rtl          7 of 7 items passed, 1468 s
    PASS  clocks       13 of 13 items passed, 2223 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail cell_power_mw: 22.09 (at most 20.87) [open: ...]
    SIGNOFF OPEN mullan_rxe (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

.. table:: Sign-off figures, run 022 (release 1.2) against run 023 (release 1.3)

   =============================== ================== ==================
   figure                          run 022            run 023
   =============================== ================== ==================
   setup slack SS / TT / FF        +3.9 / +190.9 /    +11.2 / +188.6 /
                                   +260.8 ps          +254.7 ps
   hold slack FF / TT / SS         +9.0 / +18.2 /     +9.0 / +15.7 /
                                   +30.0 ps           +23.8 ps
   clock slew at TT                55.8 ps            53.9 ps
   clock latency (sign-off)        not kept           303.9 ps
   IR drop VDD / VSS (est.)        1.56 / 1.50%       1.36 / 1.44%
   power over the workload window  47.42 mW           46.31 mW
   of which standard cells         23.20 mW           22.09 mW
   cell area                       12,459 um2         12,112 um2
   synthesised cells               67,946             69,137
   placed cells                    79,689             77,403
   wire length                     711,088 um         693,613 um
   coverage, lines / branches      99.5 / 99.1%       99.5 / 99.1%
   mutants, all / control          26/30, 17/20       26/30, 17/20
   rtl points on random cycles     35 of 43,960       44 of 43,960
   =============================== ================== ==================

``make gate-enables`` on this sign-off's SS table gives the least setup
slack at the enables of the 123 gates of more than 32 registers as
+46.9 ps (median +190.6 ps) and at the 288 others +26.2 ps (design
review, finding 23).

The project checks of the same command all passed: clock tree at every
corner and mode (``clk`` at SS: insertion 345.1 ps, skew 48.3 ps against
350 and 80; release 1.2: 346.0 and 48.2), the trunk 158.29 um on M6 and
M7 with 0.14 um elsewhere, SLVT 0.4% (340 of 77,413 instances), the
power runs (idle 2.3995 mW, 10.9% of 22.0734 mW at full load; quarter
load 6.1843 mW, 28.0%; the idle target met, the full-load and
quarter-load targets printed OPEN from the pending list), the scan flush
(16 chains of 889 to 890 flops) and the four-state run. ``make signoff``
ended with exit status 0 after 5,458 s.

``make release`` in the same clone, after the record was committed at
``02b6cab``, ran for 41 minutes beside the project checks and gave
``SIGNOFF FAIL mullan_rxe (not signed off): 29 passed; failed: goals``,
with ``record 25 of 25`` and ``rebuilt 7 of 7``: the release bars count
the open goal as failed. ``make integration-tables HANDOFF_RUN=023
HANDOFF_VARIANT=release`` and ``make ir-map`` wrote the integration tables
and the drop map from this run.


6 Not checked and open
======================

- Open targets, listed in ``signoff/pending`` with their figures and
  causes: full-load power (22.07 mW against 20.87 mW, also sign-off's goal
  ``cell_power_mw``), quarter-load power (6.18 against 5.92 mW) and the
  hold buffer count (4,777 against 4,326). Each had at least three
  attempts in section 3. The idle target is met.
- The RTL changes that the breakdown points to (gates for the registers
  clocked in idle, a second gating level over the ring and GHASH) were not
  made: the synthesis judged those enables late, and each gate would need
  its enable timed one level higher in the tree (design review, finding
  23). A synthesis with a weight of power gave 2,229 small gates and was
  not laid out.
- The leaves are aimed at 72 ps at SS; the clock slew at SS is judged by
  no check (design review, finding 26).
- The breakdown's clock-pin share of the registers is an estimate from the
  Liberty's mean clock-pin energy; the power estimates of the trials use
  placement parasitics and, for new cells, propagated activity.
- The power runs, the breakdown and the hold classes of release 1.3 that
  section 4 cites ran on the layout of the first clone, whose routed DEF
  is byte for byte the fourth's; the fourth's own power runs are in its
  project checks.
- Release 1.3 has no spare cells.
