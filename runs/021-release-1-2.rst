.. ============================================================================
.. 021-release-1-2.rst
.. Run 021: release 1.2, candidate report fixes
.. ============================================================================

=============================================
Run 021: release 1.2, candidate report fixes
=============================================

1 Start
=======

Release 1.2 starts from release 1.1. ``make previous-layout`` clones commit
``3090f90`` into ``build/release-1.1`` and runs its own ``make
release-layout`` there at four threads, which in turn rebuilds release 1.0
from ``c9201f6``. The netlist and abstract of the rebuilt layout's views
equal the views that release 1.1 committed, and its routed DEF has sha256
``d1af6269e82c2cb3d41acab41b22fb0356ba37a7bca56fc01bbec255a6db9bec``. That
checksum is the one of the first rebuild in this session, so it rests on
the views' equality and on repeats (section 5), not on a stored copy of
run 020's DEF.

2 The cases and the faults
==========================

The bench now empties the candidate queue itself and checks each
connection's reports in the model's stream order. Three suspected faults
of the candidate queue and a constrained-random run of ten connections
that resynchronise at once were written from the interface (design review
section 4, tb/README.rst section 3.2). On the release-1.1 RTL:

.. table:: Findings and their first failing lines on release 1.1

   ======= ===================================== ==============================================
   finding case                                  first failure
   ======= ===================================== ==============================================
   20      READ while the header after a flagged resync run, cycle 31603: ``read of 070 gave
           record is split over two segments     f4319f7f, expected f431a2ff``, and the CONFIRM
                                                 of that earlier candidate accepted
   21      READ, REKEY or rejected command       types run, cycle 51920: record-end beat with
           inside an open flagged tag            ``tag 1`` where ``tag 3`` is due
   18      a second connection's split header    resync run alone on this case, cycle 1367:
           right behind a waiting report         ``report 0 (connection 100, reason 2, ...)
                                                 missing``, then read out of order
   19      second report in the cycle of the     one position stops on the context manager's
           record report                         assertion of a lost report
   ======= ===================================== ==============================================

The first sweeps of findings 18 and 19 (a gap, a straddled tag or a whole
tag behind the flagged record, 915 positions, of which the bench keeps 252)
all passed: the tracker reaches
such a connection's next report only after decrypt has taken the beats
before it, and the second connection's report must come within those few
cycles, which needs its header split over its own segments. The random
run found that layout (seed 1) and finding 21 (seeds 1, 2, 9 and 10).

3 The change
============

The fourth change after the freeze touches only the context manager
(specification sections 9.3 and 11.1): an input slot in front of release
1.1's report slot, flags in the in-flight table of a tracker report since
the record was flagged, and a registered clear of the flags by SETUP and
TEARDOWN alone. Twelve runs pass with 4.160 and 4.211, resync-random
seeds 1 to 12 pass, coverage 99.5 and 99.1%, mutants 26 of 30 and 17 of 20.
The mutant check first drew a fault of the new flag in table place 7 that
no run reached (25 of 30). The bench gained the split-window, case-1 and
flagged-tag cases at every table place, and that fault now fails the
resync run at cycle 138037.

Synthesis gives 67,956 cells and 14,236 registers (50 added), and keeps
release 1.1's 653 clock gates over the same registers, with two new ones.

4 The functional ECO, not closed
================================

``make eco-functional`` on release 1.1's rebuilt layout was extended for
added registers and clock gates (scan stitching, clock leaves, frozen
exceptions) and run on each form of the change. Every form routed with no
router violation and none met setup at SS, as listed below (slack at SS
from the round's own extraction).

.. table:: ECO trials on release 1.1's layout

   ====================================== ====== ====== ========= ================= ==========================================
   form of the change                     points cells  after     after routing     worst path
                                                        placement
   ====================================== ====== ====== ========= ================= ==========================================
   mark in the tracker's rseq[63]         67     1,757  -33.9     not routed        rseq[5] to rseq[63] (increment)
   mark in the table, clear decoded       66     1,580  -47.1     -102.0            ingress crypt_read to entry_bad[0]
   second slot with its own comparators   189    1,681  +7.2      -7.2 (23 flavour  entry_conn to tracker aux and queue gate
   (no flag fix)                                                  passes)           enables; clk insertion 375.9 ps at SS
   clear registered at the finish         66     1,649  -33.5     -46.0             ingress skid_valid to clear_flags_q
   final form                             66     1,757  -28.3     not routed        ingress crypt_read[2] to entry_bad[3]
   ====================================== ====== ====== ========= ================= ==========================================

Three more forms could not be patched at all: synthesis moved the report
registers between its clock gates, or gated three ingress registers
(``crypt_segment_read``) anew, which a logic patch cannot follow, and one
gave twelve tracker ``rseq`` points that the comparison could not explain.
The cause is the same in each: the patch rebuilds every differing cone from
the new synthesis, and the cones that the fix must touch (``entry_bad``,
the queue's push) end paths with 15 to 48 ps of slack in release 1.1's
layout. Section 11.5 of the specification gives why the fix cannot be made
in the metal layers alone either.

5 The layout
============

Release 1.2 is therefore laid out anew in release 1.1's outline, floorplan
and pins (``make gds`` with variant ``release_base``), and the repair round
on the routed database (``make eco``, variant ``release``) closes the rest
with 8 ps of setup and 5 ps of hold margin. In the trial before the commit
(working tree, four threads): setup at SS -10.38 ps (TNS -75.19 ps) after
the flow, on ``u_ingress/beat_aux_q`` paths, and +10.10 ps after the round,
which changed 26 cells and rerouted 78 nets; hold +8.07 ps at FF. Sign-off's
``frozen`` (pins, pin order, outline, ports against release 1.1's routed
DEF) passed 4 of 4 on it. The abstract LEF equals release 1.1's; the
netlist, Liberty and SDC views changed with the layout.

6 Sign-off
==========

``make signoff`` ran in a fresh clone of main beside the working checkout,
first at ``8d59049``. That run was stopped once sign-off's ``crossings``
check failed: the edit of the configuration's frozen section had removed
the reset crossing entry (``2 crossings with no [[crossing]] entry: ctl_rst_n
(asynchronous) to u_clkrst.u_ctl_sync.first_n``). The entry was restored
(``7fd20dc``), and ``make signoff`` ran again in the same clone, as one
command, at four threads. Its steps:

.. table:: Steps of make signoff, run 021

   ==================================== ========
   step                                 ended
   ==================================== ========
   start                                19:01:45
   release 1.1 rebuilt, views compared  19:12
   new layout and repair round          19:15:31
   views                                19:16:15
   sign-off                             19:51:20
   project checks                       20:30:52
   ==================================== ========

The rebuild of release 1.1 gave its views' netlist and abstract and the
DEF checksum ``d1af6269...`` for the third time, and the new layout's
routed DEF (sha256 ``72214fd7...``) is byte for byte the working tree's
trial. The repair round gave setup -10.38 ps before and +10.10 ps after at
SS, hold +8.07 ps at FF, with every target met.

Sign-off ended with::

    PASS  frozen       4 of 4 items passed, 520 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  rtl          7 of 7 items passed, 1777 s
    SIGNOFF PASS mullan_rxe: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Sign-off figures, run 020 against run 021

   =============================== ============== ==============
   figure                          run 020 (1.1)  run 021 (1.2)
   =============================== ============== ==============
   setup slack SS / TT / FF        +3.6 / +191.3  +11.4 / +200.8
                                   / +261.6 ps    / +270.3 ps
   hold slack FF / TT / SS         +10.7 / +18.2  +8.1 / +16.6
                                   / +29.9 ps     / +27.0 ps
   clock slew at TT                44.7 ps        43.0 ps
   IR drop VDD / VSS (est.)        1.56 / 1.50%   1.38 / 1.49%
   power over the workload window  47.39 mW       47.51 mW
   synthesised cells               68,893         67,946
   placed cells                    79,449         75,776
   wire length                     707,230 um     695,005 um
   coverage, lines / branches      99.2 / 98.9%   99.5 / 99.1%
   mutants, all / control          27/30, 17/20   26/30, 17/20
   =============================== ============== ==============

Frozen reported 0 changes of pins, pin order, outline and ports against
release 1.1's routed DEF. Its placement figures (cells moved and resized)
are those of a new layout and are not kept.

The project checks of the same command all passed: clock tree at every
corner and mode (``clk`` at SS: insertion 338.1 ps, skew 48.4 ps against
350 and 80), the trunk 158.48 um on M6 and M7 with 0.14 um elsewhere, SLVT
1.2% (900 of 75,786 instances), idle 3.26 mW (14.0% of 23.27 mW at full
load, limit 15%) and quarter load 7.12 mW (30.6%), scan flush 16 of 16
chains, and the four-state run. ``make signoff`` exited with status 0
after 5,347 s. The release run (``make release`` in the same clone, after
the record was committed at ``584b772``) gave ``SIGNOFF PASS mullan_rxe:
31 passed``, record 24 of 24, in 36 minutes. The integration tables were
written from this run (``make integration-tables HANDOFF_RUN=021
HANDOFF_VARIANT=release``).

7 Not checked and open
======================

- The ECO on release 1.1's layout was not closed (section 4). Release 1.2
  is a new layout and has no spare cells.
- The twelve ``rseq`` points that some ECO comparisons listed have no
  explanation.
- A report lost between the read of CAND_INFO and its write leaves no
  overflow flag (design review finding 22, stated in the interface).
- By reasoning: an earlier candidate's report that still waits in the
  report slot when a later record of the same connection is flagged
  enters the queue after that record's report.
