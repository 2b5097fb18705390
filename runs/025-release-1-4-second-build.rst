.. ============================================================================
.. 025-release-1-4-second-build.rst
.. Run 025: release 1.4, second build (slew margin in the repair round, the
.. tree built to its own aim)
.. ============================================================================

=================================================================
Run 025: release 1.4, second build, slew margin and the builder
=================================================================

1 Start
=======

Run 024 built release 1.4 and ended SIGNOFF FAIL on one pin: sign-off's
``electrical`` check read 320.05 ps at SS at ``scan_out_buffer_11/A``
against the Liberty's 320 ps, where the repair round, on the flow's own
extraction, had read it under the limit. Its power runs gave 21.69, 2.62
and 6.22 mW at full load, in idle and at quarter load, none of the three
targets (20.87, 2.48 and 5.92 mW), and the class tables put the idle and
quarter-load loss against release 1.3 in the tree above the gates, which
the tree builder had built deeper under the SDC's clock-path limit of
80 ps (specification section 14.10). The RTL, the bench, the constraints,
the floorplan and the placement flow are run 024's and were not touched.

2 Changes
=========

- The repair round holds every pin of the design to 310 ps during the
  round (``RELEASE_MAX_TRANSITION``, a ``set_max_transition`` on the design
  in the round's session only), 10 ps under the libraries' 320 ps. The
  SDC written with the database is the source's. Clock paths keep the
  SDC's 80 ps.
- The step before the tree lifts the clock-path limit to 320 ps for the
  builder, which then builds to its own ``-max_slew`` of 72 ps at the
  leaves; the step after the tree reads the SDC again, which restores
  80 ps before the sizing of nets above the leaves and before every later
  repair (specification section 12.3).

3 Trials
========

Trial tBs is the repair round alone at 310 ps on run 024's routed base
layout (trial tB of record 024, whose routed DEF run 024 reproduced). Trial
tC builds the tree anew from the same placement with the builder's limit
lifted, then routes and runs the repair round at 310 ps (tCe). Trial tD is
tC with the leaves aimed at 76 ps; it was judged at the tree stage and not
routed. The stage estimate (``make stage-power``) times the stage's
database at SS with placement parasitics under the activity of run 024's
routed power runs; its totals include the macros and serve only to rank
trees from the same placement.

.. list-table:: Trials of run 025 (four threads for placement, eight for the tree and routing of tC, four for tD, three for tE and tF)
   :header-rows: 1
   :widths: 6 30 14 14 36

   * - trial
     - change
     - tree (builder)
     - stage estimate, idle / quarter
     - after routing and the repair round
   * - tB
     - run 024's release (reference)
     - 847 buffers, 681 leaves, depth 7 to 10
     - 4.720 / 8.687 mW
     - setup +8.80 ps, hold 10.30 ps (flow); 3,439 hold buffers;
       2.617 / 6.216 / 21.69 mW
   * - tBs
     - tB's routed base, repair round at 310 ps
     - as tB
     -
     - 7 pins between 310 and 320 ps repaired (2 cells added, 9 changed,
       151 nets rerouted); setup +8.86 ps; sign-off ``electrical`` 13 of
       13 and ``timing`` passed (``--only electrical,timing``)
   * - tC
     - tB's placement, builder without the SDC limit, repair round at
       310 ps
     - 922 buffers, 788 leaves, depth 7 to 9
     - 4.515 / 8.477 mW
     - setup -1.44 ps before the round, +11.85 ps after; hold 9.61 ps;
       3,877 hold buffers; ``clk`` insertion 342.0 ps, skew 44.2 ps,
       slew 76.2 ps at SS; 2.449 / 6.048 / 21.53 mW
   * - tD
     - tC with the leaves aimed at 76 ps
     - 974 buffers, 809 leaves, depth up to 9
     - 4.615 / 8.589 mW
     - not routed (worse than tC at the tree stage)
   * - tE
     - tC with ``-distance_between_buffers 150``, after run 025
     - 922 buffers, 788 leaves, depth up to 9, latency and skew as tC's
     -
     - not routed (the builder reported tC's tree)
   * - tF
     - tC with ``BUFx16f`` among the builder's cells, after run 025
     - 1,049 buffers, 819 leaves, depth up to 10
     - 4.846 / 8.821 mW
     - not routed (0.33 mW over tC at the tree stage)

The builder without the limit built more leaf buffers than with it (788
against 681) and more buffers in all, but the stage estimate put tC's
clock power 0.18 mW under tB's in idle and at quarter load, and the
routed power runs confirm it: idle 2.449 mW against 2.617 mW, quarter load
6.048 mW against 6.216 mW, full load 21.53 mW against 21.69 mW. A looser
leaf aim (tD) built still more buffers and cost 0.10 mW of tC's saving.
Trials tE and tF, made while run 025 ran, looked for a shallower tree
above the gates for the quarter-load target (0.13 mW short): a longer
distance between the builder's cells left the builder's figures as
tC's (buffers, latency, skew and slack), and a larger cell
in its list built 127 more buffers and cost 0.33 mW.
The class tables (``make power-breakdown`` on the power runs of each
routed trial) place the saving above the gates:

.. table:: Power by class, trial tB (run 024's release) against trial tCe (mW at SS)

   ============================== =============== =============== ================
   class                          idle            quarter         full load
                                  tB / tCe        tB / tCe        tB / tCe
   ============================== =============== =============== ================
   tree above the gates           1.143 / 1.003   1.143 / 1.003   1.143 / 1.003
   (buffers)                      186 / 155       186 / 155       186 / 155
   trunk                          0.041 / 0.044   0.041 / 0.044   0.041 / 0.044
   bank clock gates               0.138 / 0.144   0.161 / 0.167   0.221 / 0.228
   SRAM wrapper gates             0.005 / 0.004   0.005 / 0.005   0.008 / 0.007
   buffers behind the gates       0.158 / 0.125   0.433 / 0.403   1.565 / 1.549
   (buffers)                      661 / 767       661 / 767       661 / 767
   register clock pins            0.289 / 0.289   0.611 / 0.610   1.921 / 1.918
   registers, rest                0.433 / 0.427   1.307 / 1.299   5.146 / 5.132
   logic                          0.393 / 0.396   2.468 / 2.465   11.441 / 11.421
   hold buffers                   0.015 / 0.015   0.028 / 0.032   0.109 / 0.136
   other (ports, ties)            0.002 / 0.002   0.020 / 0.020   0.097 / 0.097
   total                          2.617 / 2.449   6.216 / 6.048   21.691 / 21.534
   ============================== =============== =============== ================

Without the limit the builder put 31 fewer buffers above the gates, the
part of the tree that switches in every cycle, and 106 more
behind them: 0.140 mW less above the gates in every window, and 0.03 mW
less behind them in idle and at quarter load. The 438 more hold buffers
cost 0.027 mW at full load.

The tree of tC meets the clock-path limit at every corner and mode by
``make clock-tree``: at SS its worst pin is a buffer input below the
trunk (76.2 ps), its registers read 71.1 ps, and at TT the sinks read
51.9 ps (limit 60 ps). Its ``clk`` insertion delay is 342.0 ps at SS and
its skew 44.2 ps, against 341.1 and 57.7 ps on tB. Setup before the round
was 8.7 ps lower than on tB (-1.44 against +7.29 ps by the flow's final
extraction), which the round repaired; the hold buffers rose from 3,439 to
3,877, under the target of 4,326.

``make hold-classes`` on tCe (the routed netlist that run 025 rebuilt)
sorts the 3,877 hold buffers by the class of path they serve at FF:

.. table:: Hold buffers by class, release 1.3 (record 024) against release 1.4 (tCe)

   ============== =============== ===============
   class          release 1.3     release 1.4
   ============== =============== ===============
   SRAM pins      1,889           1,624
   across gates   1,159           1,431
   scan shift     1,143           284
   input ports    586             538
   total          4,777           3,877
   ============== =============== ===============

The scan order along the tree (specification section 12.2) took the
scan-shift class from 1,143 to 284; the class across gates grew by 272.
71.5% of the cells are RVT, 27.6% LVT and 0.9% SLVT (cells by flavour,
clock cells apart).

4 Release
=========

``make signoff THREADS=4`` ran in a fresh clone of ``7f4e22f`` beside the
working checkout, from 14:19:00 (UTC). The layout ended at 14:31:57, the
views at 14:32:57, sign-off at 15:06:08 and the project checks at
15:41:44, after 83 minutes; ``make signoff`` ended with exit status
0. Its placement and tree databases equal those of trials tB and tC
(sha1 ``8f891ce5...`` and ``8697db5f...``), and its routed DEF (sha256
``1b285f43...``) is trial tCe's byte for byte; the committed views, made
from tCe, equal the built ones (``rebuilt`` 7 of 7). The repair round
held the same seven pins to 310 ps and ended with setup at +11.85 ps by
the flow's extraction.

Sign-off gave **SIGNOFF OPEN**: 28 checks passed, and ``goals`` is open on
``cell_power_mw`` alone (21.551 mW against 20.87 mW, listed in
``signoff/pending``)::

    PASS  electrical   13 of 13 items passed, 537 s
    PASS  slack        36 of 36 items passed, 563 s
    PASS  rtl          7 of 7 items passed, 1817 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN mullan_rxe (not signed off): 28 passed; open: goals;
      not applicable: frozen, antenna, levels, faults, record

.. table:: Release 1.4, first build (run 024) against the second (run 025)

   ================================ ================== ==================
   figure                           run 024            run 025
   ================================ ================== ==================
   setup at SS / TT / FF            +8.9 / +187.7 /    +12.3 / +180.1 /
                                    +261.2 ps          +255.4 ps
   hold at FF / TT / SS             +10.6 / +17.3 /    +9.4 / +18.9 /
                                    +25.9 ps           +29.7 ps
   data pin slew at SS              320.05 ps, 1 pin   0 pins over
                                    over
   ``clk`` insertion, skew at SS    341.1, 57.7 ps     342.0, 44.2 ps
   clock slew at SS (every pin)     77.9 ps            76.2 ps
   clock slew at TT (sinks)         53.2 ps            51.9 ps
   hold buffers                     3,439              3,877
   cell area (sign-off)             11,947 um2         11,988 um2
   power runs, full / idle /        21.69 / 2.62 /     21.53 / 2.45 /
   quarter                          6.22 mW            6.05 mW
   sign-off cell power              21.71 mW           21.55 mW
   sign-off power, all              45.93 mW           45.77 mW
   IR drop VDD / VSS                1.29 / 1.45%       1.23 / 1.43%
   ``rtl`` registers proved         14,212 of 14,249   14,198 of 14,249
   mutants, all / control           27 / 30, 17 / 20   27 / 30, 17 / 20
   ================================ ================== ==================

Setup at SS keeps release 1.3's +11.2 ps, and hold at FF keeps 9.4 ps
over its 8 ps uncertainty (release 1.3: +9.0 ps). Every project check of
the same command passed: the clock tree at every
corner and mode (``clk`` insertion 342.0 ps and skew 44.2 ps at SS, slew
76.2 ps at SS below the trunk, 51.9 ps at TT at the sinks), the trunk
(157.94 um on M6 and M7, 0.14 um elsewhere), the SLVT share (0.9%), the
power check (2.449, 6.048 and 21.534 mW, equal to trial tCe's; idle met,
full and quarter load printed OPEN from the pending list), the scan flush
(16 of 16 chains, 889 to 890 flops) and the four-state run.

The idle target is met and its row was taken out of ``signoff/pending``
before the run; the full-load and quarter-load targets stay listed with
run 025's layout's figures.

``make release`` ran in the same clone after the record was committed
(``738a6bb``, 15:47 to 16:23): **SIGNOFF FAIL**, 29 checks passed,
``record`` 25 of 25 against the committed figures, and ``goals`` failed
on ``cell_power_mw`` alone (21.551 mW against 20.87 mW), which the
release bars do not allow open.

``make rc-compare`` in the same clone after the run: the flow's final
SPEF equals sign-off's net by net (every quantile of the capacitance and
resistance ratios 1.00, on all 76,560 nets) and on the 200 worst paths at
SS and at FF (0.00 ps apart; setup +12.30 and hold +9.41 ps on both
sides). The final extraction is therefore not where run 024's 0.05 ps
arose: the repair round extracts its own database and times both corners
in one session, and its reading of that pin differed from sign-off's.

5 Not checked
=============

- ``make load-census`` was run on release 1.3's layout (record 024), not
  on this one.
- The power runs leave out glitch power (specification section 14.9).
- The repair round's margin of 10 ps rests on one pin of run 024 (0.05 ps
  over at sign-off, under the limit in the round's session).
