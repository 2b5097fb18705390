.. ============================================================================
.. 026-release-1-5.rst
.. Run 026: release 1.5, four RTL mends and the shift-mode constraints
.. ============================================================================

======================================================
Run 026: release 1.5, RTL mends and shift constraints
======================================================

1 Start
=======

Release 1.4 (run 025) had four faults in its RTL and one in its shift-mode
constraints:

1. At ROUND_UNITS = 2 (four GHASH folds) a tag taken behind a lengths fold
   and the next segment's tag could complete in one cycle, and the result
   queue took one of them. The records after it took the wrong results,
   and the last record end waited for ever.
2. In both configurations a record whose last tag byte was byte 0 of an
   ingress beat, followed in the same beat by an empty record (L = 17),
   failed its tag: the tracker kept one tag rotation per beat.
3. The bytes of an implausible record header that arrived in an earlier
   segment than the byte that decided it left as header bytes, which
   carry no beat, and were lost.
4. ``s_axis_tready`` and the AXI4-Lite readies were registers cleared by
   the synchronised resets, so they were still high at the edge that
   cleared their domain, and a beat or write could be accepted and lost.
5. The shift SDC set ``test_mode`` to 1 by case analysis, and OpenSTA then
   passed no rising edge through the clock gates: 13,680 scan inputs were
   unconstrained, which CI's endpoint check did not see, since it was off
   for that mode.

The locked testbench now judges the readies from the edge before the one
that clears their domain, so its resets and random runs failed on release
1.4's RTL.

2 Changes
=========

- GHASH (``mrx_ghash``): at four folds a tag waits while a tag taken behind
  a fold is pending; the term is built for FOLDS > 3 only, and at three
  round units synthesis gives the same netlist with and without it. The
  last byte of a tag is placed at offset 15 by its class, so a second
  record ending in the same beat no longer moves it. In the cycle of the
  two completions the hash memory's write port gives a pending write
  priority over the operation's own write-back of Y; a monitor in a scratch
  build (not committed) over the twelve runs and the fault's cases at both
  configurations found no write-back that carried other data and was lost.
- Tracker (``mrx_record``): an implausible header decided in a later
  segment than its first byte sends the 1 to 4 bytes held from earlier
  segments as one raw beat of their own, ahead of the deciding segment's
  beats (interface section 5.5). Two flip-flops hold the step; the bytes
  come from the type, the version and the kept first length byte.
- Resets: both synchronisers are cleared by their pin (``DFFASRHQNx1``, off
  the scan chains), ``s_axis_tready`` and the AXI4-Lite readies are cleared
  asynchronously by their own domain's synchronised reset, and a core
  reset reaches the AXI4-Lite readies at the first ``ctl_clk`` edge. Seven
  flip-flops have an asynchronous clear. Synthesis and the flow allow that
  cell, the scan swap leaves it out, the floorplan check asks that each
  reset pin reach exactly its synchroniser's two clear pins, and
  sign-off's crossing entry for the resets is of scheme ``reset``.
- Shift SDC: ``scan_en`` alone is set by case analysis; ``test_mode`` is an
  input with the mode's port delays. CI's endpoint check runs for both
  SDCs, in the router's timer on the database and in OpenSTA on the
  placed netlist, since only OpenSTA showed the fault.
- Tests: regression cases ``paired_tags``, ``empty_record`` and
  ``split_header`` (``model/gen_regress.py``), a reset testbench with an
  AXI4-Lite master that no reset clears (runs ``write``, ``read`` and
  ``ingress``), and a build of the testbench at ROUND_UNITS = 2 with the
  twelve runs and the regression cases. All are in ``make ci``.
- Clock trunk: three tracks wide, where it was two (section 3).

3 Trials
========

Each trial is a whole ``make release-layout THREADS=4`` in a clone of the
working branch: synthesis, a new layout in release 1.4's outline, pins,
macro row and grid (variant ``release_base``), and the repair round on the
routed database (variant ``release``). Slack is the flow's, by its own
extraction at SS; hold is at FF. On this machine a whole layout took about
six minutes, and the first one rebuilt release 1.4's routed DEF (sha256
``1b285f43...``) byte for byte from its commit.

.. table:: Trials of run 026

   ====== ================================== ================== ================== ====================================
   trial  RTL and flow                       base layout        after the round    result
   ====== ================================== ================== ================== ====================================
   t1     faults 1 to 3 mended               setup -8.11 ps,    setup +8.29 ps,    every target met
                                             hold 7.75 ps       hold 7.75 ps
   t2     faults 1 to 4 mended               setup -14.80 ps,   setup +7.97 ps,    one clock pin over 80 ps at SS
                                             hold 8.37 ps,      hold 8.38 ps,      (``clk_trunk_centre/A``, 80.62 ps)
                                             1 slew miss        1 slew miss
   t2w    t2 with the trunk three tracks     setup +5.56 ps,    setup +8.09 ps,    every target met; release 1.5
          wide, from the tree stage          hold 8.53 ps       hold 8.53 ps
   ====== ================================== ================== ================== ====================================

On t2 the router laid the trunk's vertical leg on M7 at the entry and the
M6 run after it, so most of the trunk's 2.08 kohm lay near the centre
buffer, whose input read 80.62 ps at SS against the SDC's clock-path
limit of 80 ps; on release 1.4 the same 158 um of trunk had its M6 run in
the middle and read 74.8 ps. The repair round does not touch the trunk.
At three tracks, with the same two buffers, the trunk's end is no longer
the tree's worst pin at SS: ``make clock-tree`` on t2w gave ``clk``
insertion 339.7 ps and skew 54.1 ps at SS (limits 350 and 80 ps), the
worst pin of the tree 77.0 ps at SS (a leaf buffer input) and 71.4 ps at
TT (the trunk's end), and the registers' clock pins 55.0 ps at TT (limit
60 ps). ``make clock-trunk`` read 157.89 um on M6 and M7 and ``make
slvt-share`` 1.0%.

The power runs (``make power-ratio`` on t2w) gave 21.76 mW at full load,
2.46 mW in idle (11.3%) and 6.09 mW at quarter load (28.0%), against
21.53, 2.45 and 6.05 mW on release 1.4: the idle target (2.48 mW) stays
met, and the full-load and quarter-load targets stay open. A whole
sign-off run on t2w (``signoff run -j 8``, without ``--record``) passed
28 checks; ``goals`` was open on ``cell_power_mw`` (listed), and
``record`` failed on three figures against release 1.4's committed record
(exceptions, excepted endpoints and wire length), as a run without
``--record`` compares with the last committed one.

4 Tests against release 1.4
===========================

Each new test was run on release 1.4's RTL and on release 1.5's. The
regression cases and the testbench at two round units ran on builds of the
locked testbench with release 1.4's RTL from its commit; the reset
testbench ran in its final form on both.

.. table:: New tests on release 1.4 and release 1.5 RTL

   ============================== ==================================================== ============
   test                           release 1.4                                          release 1.5
   ============================== ==================================================== ============
   ``paired_tags``, 3 units       pass (the fault needs four folds)                    pass
   ``paired_tags``, 2 units       FAIL, egress beat 376 (tag status 2 on a right tag)  pass
   ``empty_record``, 3 and 2      FAIL with 7 errors, first at egress beat 3           pass
   ``split_header``, 3 and 2      FAIL, egress beat 40 (the held bytes' beat missing)  pass
   reset ``write``                FAIL, AW and W taken while ``ctl_rst_n`` is low      pass
   reset ``read``                 FAIL, AR taken while ``ctl_rst_n`` is low            pass
   reset ``ingress``              FAIL, beats taken while ``rst_n`` is low             pass
   locked ``resets``, ``random``  FAIL, ``s_axis_tready`` high in reset                pass
   locked ``split``, 2 units      FAIL, watchdog (fault 1)                             pass
   locked ``small``, 2 units      FAIL, tag status 2 (fault 1)                         rate only
   shift endpoint check (CI)      FAIL, 18,645 unconstrained on the old shift SDC      pass
   ============================== ==================================================== ============

At two round units the workload and small runs miss only the throughput
limit (6.241 and 5.802 cycles per 16 bytes against 5.0), as specification
section 4.4 predicts for two units; ``make sim-two-units`` lists them as
misses and fails if they pass or show any other error, which was seen
with the idle run put in the list. The twelve runs at three round units
give the figures of release 1.4: workload 4.160 and small 4.211 cycles
per 16 bytes, first-beat latency 29 cycles, a held command done 54 cycles
after its segment, and ``make record-rate`` 4.803 at worst (16 bytes of
content).

5 Release
=========

``make signoff THREADS=4`` ran in a fresh clone of ``42a88c2`` beside the
working checkout, from 00:16:36 (UTC). The layout ended at 00:23:21, the
views at 00:23:54, sign-off at 00:43:55 and the project checks at
01:05:10, after 49 minutes; ``make signoff`` ended with exit status
0. Its routed DEF (sha256 ``1a7b7e5c...``) is trial t2w's byte for
byte, and the committed views, made from t2w, equal the built ones
(``rebuilt`` 7 of 7).

Sign-off gave **SIGNOFF OPEN**: 28 checks passed, and ``goals`` is open on
``cell_power_mw`` alone (21.776 mW against 20.87 mW, listed in
``signoff/pending``)::

    PASS  crossings    3 of 3 items passed, 235 s
    PASS  electrical   13 of 13 items passed, 383 s
    PASS  slack        48 of 48 items passed, 394 s
    PASS  rtl          7 of 7 items passed, 1036 s
    PASS  mutants      2 of 2 items passed, 1044 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN mullan_rxe (not signed off): 28 passed; open: goals;
      not applicable: frozen, antenna, levels, faults, record

.. table:: Release 1.4 (run 025) against release 1.5 (run 026)

   ================================ ================== ==================
   figure                           run 025            run 026
   ================================ ================== ==================
   setup at SS / TT / FF            +12.3 / +180.1 /   +8.1 / +189.8 /
                                    +255.4 ps          +233.9 ps
   hold at FF / TT / SS             +9.4 / +18.9 /     +8.2 / +12.8 /
                                    +29.7 ps           +18.6 ps
   clock slew at TT (sign-off)      51.9 ps            55.0 ps
   ``clk`` insertion / skew at SS   342.0 / 44.2 ps    339.7 / 54.1 ps
   worst tree pin at SS             76.2 ps            77.0 ps
   data pin slew at SS, worst       under 310 ps       284.8 ps
   IR drop VDD / VSS                1.23 / 1.43%       1.36 / 1.53%
   cells synthesised                67,781             68,448
   cell area                        11,988 um2         11,969 um2
   hold buffers                     3,877              3,091
   power, full / idle / quarter     21.53 / 2.45 /     21.76 / 2.46 /
                                    6.05 mW            6.09 mW
   sign-off power, cells            21.55 mW           21.78 mW
   coverage, lines / branches       99.5 / 99.1%       99.4 / 98.7%
   mutants, all / control           27 / 30, 17 / 20   27 / 30, 17 / 20
   register next states proved      14,198 of 14,249   14,208 of 14,251
   ================================ ================== ==================

``make release`` ran in the same clone after the record commit
``52e3ee5``, from 01:08:17 to 01:28:22, and ended SIGNOFF FAIL: 29 checks
passed, ``record`` 25 of 25 against the committed figures, and ``goals``
failed on ``cell_power_mw``, since the release bars allow nothing open.

The hold in shift mode is now timed through the clock gates at every scan
input; the worst hold at FF (+8.2 ps) is a shift-mode path from
``s_axis_tdata[6]``, which has the same slack in the functional mode
(+8.4 ps). The new asynchronous paths pass: recovery +157.8 ps and
removal +76.3 ps at SS. Coverage fell by 0.1 and 0.4 points: five of the
13 lines and 14 branches that sign-off's coverage does not reach are the
tracker's new lines for the held-bytes beat, which no locked run
exercises. The regression case ``split_header`` runs them, but sign-off
counts coverage over the locked runs only.

6 Not checked
=============

- No layout was built at ROUND_UNITS = 2; its runs are RTL only.
- The synchronously reset flip-flops take the asynchronously asserted
  reset at the first edge after the fall, so a fall just before that edge
  can leave them unsettled for one cycle before the second edge clears
  them. This is known by reasoning and was not simulated with delays.
- The power class tables, the load census and the integration tables were
  not made for this layout; the hold-buffer count is from ``make
  hold-classes`` on trial t2w, whose routed DEF run 026 rebuilt.
