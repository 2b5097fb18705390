.. ============================================================================
.. 022-release-1-2-eco.rst
.. Run 022: release 1.2 as a functional ECO on release 1.1's layout
.. ============================================================================

===================================================================
Run 022: release 1.2 as a functional ECO on release 1.1's layout
===================================================================

1 Start
=======

The RTL is release 1.2's of run 021 (commit ``425f006`` for the context
manager), unchanged. Run 021 laid it out anew in release 1.1's outline
because every functional ECO on release 1.1's layout then missed setup at
SS (record 021, section 4). This run carries the same change into release
1.1's routed layout after all, by a patch of another form, and replaces
run 021's layout as release 1.2.

``make previous-layout`` rebuilds release 1.1 from commit ``3090f90`` at
four threads, checks its netlist and abstract against release 1.1's
committed views and its routed DEF against the checksum
``d1af6269e82c2cb3d41acab41b22fb0356ba37a7bca56fc01bbec255a6db9bec``
(section 5 gives the rebuild of this run).

2 Why the copied cones missed, and the other form
=================================================

``make eco-functional`` pairs the registers of the two syntheses, proves
which next-state functions differ, and copies each differing cone from the
new synthesis into the routed database. For this change the differing
cones include the eight ``entry_bad`` flags, the queue's push and its
storage, whose paths had 11 to 48 ps of slack at SS in release 1.1's
layout (OpenSTA on release 1.1's final SPEF: ``entry_bad[5]`` 11.0 ps,
the candidate queue's gate enables 21.4 to 46.0 ps, its storage 15.2 ps
and up). A copied cone is a new synthesis of the whole function, placed in
free sites, and lost 28 to 102 ps on those paths.

The RTL difference is small in each of those cones. Read against release
1.1's routed netlist:

- the flags' clear reaches the eight ``entry_bad`` cones through one
  inverter (``rebuffer2008``), whose input is the decode of SeqFinish and
  no update, and whose output reaches nothing else;
- ``report_valid`` reaches ``report_q``'s cone (``eco_133``, an OA331
  whose other inputs are ``report_q``, ``report_blocked`` and
  ``flag_post``) and the report slot's two clock gates through one
  inverter, and the queue's two push cones (``eco_157``, ``eco_81``)
  through a hold buffer;
- ``cand_overflow`` and ``pending_write[2]`` each take a new term that is
  false whenever their old next state is true, so the term can be ORed in
  at the data pin.

``scripts/eco_rewire.py`` writes the change as those edits (specification
section 11.5 has the table). The patch has 251 cells: 50 flops, 2 clock
gates, 65 XOR2, 46 inverters (40 of them between the input slot and the
report slot), 24 NAND2, 16 NOR4, 11 AND3, 10 buffers, 8 OR3, 7 AO22 (the
selection of ``entry_found[work_entry]``), a TIEHI and 11 others; 49 pins
move to new nets, and two hold buffers that the moves leave without a
load (``eco_914``, ``eco_1029``) are removed.

Before it writes the patch the script checks every cell and net that it
names (cell, pin, driver and, for the clear, the registers that the
inverter reaches), then compares the patched netlist with the new
synthesis by simulation: the next state of each paired register through
its clock gates, each macro input and each output port, over random
register states and inputs with three seeds and six scenarios that hold
the sequencer in SeqModify, SeqWrite and SeqFinish and the two report
slots full or moving, 2,048 vectors each. It reports 0 points that differ.
It was seen to fail on four wrong patches, one at a time:

.. table:: The comparison on wrong patches (one seed, 1,024 vectors)

   ============================================== ==========================================
   wrong patch                                    result
   ============================================== ==========================================
   ``record_confirm`` left out of the new branch  ``differs ... pending_write[2]``, 1 point
   ``report_lost`` left out of the overflow       ``differs ... cand_overflow``, 1 point
   XNOR for XOR in the SETUP/TEARDOWN decode      ``differs ... clear_flags_q``, 1 point
   report slot's gates left on ``report_valid``   40 points (``report_conn_q``, ``report_seq_q``)
   ============================================== ==========================================

The comparison of release 1.1's routed netlist with the release 1.2
synthesis before any patch lists only the points that the change touches
(the input slot, ``entry_found``, ``clear_flags_q``, ``report_conn_q``,
``report_seq_q``, ``entry_bad``, the candidate queue's count, write pointer
and storage). No tracker point differs; the twelve ``u_record/rseq`` points
of record 021 came with a form of the change that is not used and stay
unexplained. Sign-off's ``equiv`` is the proof (section 6).

3 Trials in the working tree
============================

Each trial is ``make eco-rewire`` on release 1.1's rebuilt layout, eight
threads unless stated; slack at SS from the round's own extraction, which
equals sign-off's (record 018).

.. table:: Trials of the rewiring patch

   ================================ ========== ============ =========== ======================================
   trial                            after      after route, after       worst path after the round
                                    placement  before       flavour
                                    repair     flavours     passes
   ================================ ========== ============ =========== ======================================
   1: cells at their pins' centre   +1.57      -22.17       -1.12       ``entry_conn[4][5]`` to
                                                                        ``u_record/aux[11]``
   2: XORs beside the registers     +1.94      -4.95        +3.36       ``u_pdu/slot[0][89]``, a path of
                                                                        release 1.1's own
   3: inverter by each register     +1.95      -8.16        +3.14       42 slew violations on the
                                                                        inverters' long nets
   2 at four threads                +1.94      -4.95        +3.36       DEF equal to trial 2's
                                                                        (sha256 ``2b4a7d83...``)
   2 with escaped names, 4 threads  +1.94      -4.95        +3.36       DEF sha256 ``9197e41c...``, the one
                                                                        of run 022
   ================================ ========== ============ =========== ======================================

In trial 1 the XORs of the comparators stood half way between the entry
registers and the tracker. ``entry_conn[4][5]``'s output went from 0.63 to
4.03 fF and its clock-to-output from 80.5 to 111.6 ps, and the tracker
path through it from +46.8 to -1.1 ps. Trial 2 places each XOR beside its
register (a ``near`` line of the patch, which the layout round honours
before legalisation) and the report connection's buffers at the centre of
the entry registers. Trial 3 put a minimum inverter beside every register
that the new logic reads; the inverters then drove the new logic's long
nets, with 42 slew violations and worse setup, and was dropped. Trial 2's
form is the patch of release 1.2.

The round of trial 2: 252 cells added (the patch's 251, as the repair of
new cells left them), 2 removed, 0 moved, 65 existing cells changed to
a faster flavour in place, 164 nets rerouted and 264 new, 0 router
violations and 0 wiring faults. Sign-off ``--only`` runs on it passed
``equiv`` (6 of 6), ``rtl``, ``frozen`` (7 of 7, placement and clock tree
kept with 2 and 52 exceptions), ``structure``, ``placement``, ``slack`` (36
of 36) and ``electrical`` (13 of 13), and the project's clock-tree check
gave ``clk`` insertion 337.6 ps at SS. Those runs were made before the
names' fault of section 5 was found: the nets that reach a new register
had no parasitics in them, so their timing and that insertion figure were
too good. Run 022 gives the figures of the corrected layout (section 5).

4 Slack before and after
========================

The ECO round reads its own extraction of the routed database before and
after the patch (slow and fast corners, as the flow repairs them); the
sign-off figures of release 1.1 are those of run 020 and of release 1.2
those of section 5.

.. table:: Slack before and after the ECO

   ============================ ================= =================
   figure                       release 1.1       release 1.2
   ============================ ================= =================
   setup SS, ECO round          +3.66 ps          +3.36 ps
   setup FF, ECO round          +261.37 ps        +261.29 ps
   hold FF, ECO round           +10.66 ps         +8.97 ps
   hold SS, ECO round           +29.91 ps         +30.04 ps
   setup SS, sign-off           +3.6 ps (020)     +3.9 ps
   setup TT, sign-off           +191.3 ps (020)   +190.9 ps
   setup FF, sign-off           +261.6 ps (020)   +260.8 ps
   hold FF, sign-off            +10.7 ps (020)    +9.0 ps
   hold TT, sign-off            +18.2 ps (020)    +18.2 ps
   hold SS, sign-off            +29.9 ps (020)    +30.0 ps
   ============================ ================= =================

The paths that the patch touches, at SS on each layout's final SPEF
(OpenSTA, release 1.1 from its rebuild, release 1.2 from the working-tree
trial whose DEF equals run 022's):

.. table:: Endpoints of the edited cones, setup slack at SS

   ================================================ =========== ==============
   endpoint                                         release 1.1 release 1.2
   ================================================ =========== ==============
   report slot's clock gates (``$_31``, ``$_32``)   +640.4 ps   +56.8 ps
   ``report_q`` data                                +71.3 ps    +28.5 ps
   ``cand_overflow`` data                           +75.9 ps    +45.7 ps
   ``pending_write[2]`` data                        +170.1 ps   +139.0 ps
   ``entry_bad[5]`` data (the worst flag)           +11.0 ps    +22.2 ps
   candidate queue gate ``$_9``                     +21.4 ps    +22.1 ps
   ``u_record/aux[11]`` data                        +11.4 ps    +5.3 ps
   new ``report_in_q`` data                         none        +80.1 ps
   new ``clear_flags_q`` data                       none        +293.2 ps
   new ``entry_found[0]`` data                      none        +193.0 ps
   ================================================ =========== ==============

Changes of the round: 252 cells added, 2 removed, 65 existing cells
changed to a faster flavour in place (no size changed), 0 moved, no spare
cell used, 164 nets rerouted and 264 new nets routed, 0 router violations
and 0 wiring faults.


5 Sign-off
==========

The first ``make signoff`` in a fresh clone (``7601f45``) rebuilt release
1.1 (checksum ``d1af6269...`` again) and the ECO, whose routed DEF was
byte for byte the trials' (``2b4a7d83...``), and then failed sign-off on
the new cells' names::

    FAIL  parasitics   0 of 3 items passed, 510 s
            fail SS: 108 of 78644 loaded nets have no or partial parasitics (unrouted or open?): _004410_, _011549_, ...
    ERROR power        ... the parasitics do not fit the layout (net u_context/report_in_seq_q\[0\]$_DFFE_PP_ not found)
    SIGNOFF FAIL mullan_rxe (not signed off): 27 passed; failed: power, ir, parasitics

The layout round created the new registers as ``u_context/report_in_q$...``
with a plain ``/`` and brackets, where the database holds the synthesis
registers as ``u_context\/...\[0\]``; sign-off's timing read their pins as
hierarchical, and the 108 nets were those that reach a new register. The
round now creates new cells in the escaped form (``59012d1``). The routed
geometry and the round's own figures did not change, the DEF only in the
names (``9197e41c...``), and of the views only the netlist. That run's
sign-off ended ``SIGNOFF FAIL ... 27 passed; failed: power, ir,
parasitics``, and the run was stopped during its project checks.

``make signoff THREADS=4`` then ran in a new fresh clone of ``59012d1``
beside the working checkout, as one command:

.. table:: Steps of make signoff, run 022

   ==================================== ========
   step                                 ended
   ==================================== ========
   start                                22:59:31
   release 1.1 rebuilt, views compared  23:18:20
   ECO round, report and GDS            23:27:05
   views                                23:28:06
   sign-off                             23:57:51
   project checks                       00:25:27
   ==================================== ========

The rebuild of release 1.1 gave its views' netlist and abstract and the DEF
checksum ``d1af6269...`` for the fifth time in runs 021 and 022. The
patch script reported 0 differing points, and the ECO's routed DEF
(``9197e41c...``) is byte for byte the working tree's trial. Sign-off
ended with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  parasitics   3 of 3 items passed, 499 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  slack        36 of 36 items passed, 527 s
    PASS  frozen       7 of 7 items passed, 561 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 52 changes
    PASS  gatesim      24 of 24 items passed, 1135 s
    PASS  rtl          7 of 7 items passed, 1628 s
    PASS  clocks       13 of 13 items passed, 1770 s
    SIGNOFF PASS mullan_rxe: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` reports 0 changes of placement, pins, pin order, outline, clock
tree and ports beyond its exceptions, and counts 252 cells added, 2
removed, 65 resized (flavour), 0 moved and 1,027 nets whose wires differ
from release 1.1's (the 164 rerouted nets and the neighbours that the
router moved).

.. table:: Sign-off figures, run 020 (1.1), run 021 (1.2 new layout) and run 022 (1.2 ECO)

   =============================== ============== ============== ==============
   figure                          run 020        run 021        run 022
   =============================== ============== ============== ==============
   setup slack SS                  +3.6 ps        +11.4 ps       +3.9 ps
   setup slack TT / FF             +191.3 /       +200.8 /       +190.9 /
                                   +261.6 ps      +270.3 ps      +260.8 ps
   hold slack FF                   +10.7 ps       +8.1 ps        +9.0 ps
   hold slack TT / SS              +18.2 /        +16.6 /        +18.2 /
                                   +29.9 ps       +27.0 ps       +30.0 ps
   clock slew at TT                44.7 ps        43.0 ps        55.8 ps
   IR drop VDD / VSS (est.)        1.56 / 1.50%   1.38 / 1.49%   1.56 / 1.50%
   power over the workload window  47.39 mW       47.51 mW       47.42 mW
   synthesised cells               68,893         67,946         67,946
   placed cells                    79,449         75,776         79,689
   wire length                     707,230 um     695,005 um     711,088 um
   coverage, lines / branches      99.2 / 98.9%   99.5 / 99.1%   99.5 / 99.1%
   mutants, all / control          27/30, 17/20   26/30, 17/20   26/30, 17/20
   =============================== ============== ============== ==============

The clock slew of 55.8 ps (limit 60) and the largest port skew of the
``clk`` registers, 31.8 ps at SS (limit 48.5), are both at
``u_context/entry_found[6]``: the round hangs each new register on the
leaf net of a register of its own kind nearby (``entry_bad``), but places
it at the centre of its logic, so the leaf's wire grew. The project's
clock-tree check gives ``clk`` insertion 346.0 ps at SS (limit 350), also
at ``entry_found[6]``.

The project checks of the same command all passed: clock tree at every
corner and mode (``clk`` at SS: insertion 346.0 ps, skew 48.2 ps against
350 and 80), the trunk 158.26 um on M6 and M7 with 0.18 um elsewhere, SLVT
2.1% (1,660 of 79,699 instances), idle 3.10 mW (13.4% of 23.19 mW at full
load, limit 15%) and quarter load 6.97 mW (30.1%, limit 40%), scan flush
16 of 16 chains (14,236 flops, the 216 spare flops tied outside the
chains), and the four-state run. ``make signoff`` exited with status 0
after 85.9 minutes (5,155 s). The integration tables and the drop map were
written from this run (``make integration-tables HANDOFF_RUN=022
HANDOFF_VARIANT=release`` and ``make ir-map``, in the clone).

The record of the run was committed (``3471a30``) and pulled into the
clone, and ``make release`` there gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mullan_rxe: 31 passed; not applicable: antenna, levels, faults

in 29.8 minutes.


6 Not checked and open
======================

- The patch's own comparison with the new synthesis is by simulation
  (random states and six scenarios); the proof is sign-off's ``equiv``
  of the final netlist against the synthesis, and ``rtl`` against the
  RTL. The patch names cells and nets of release 1.1's routed netlist and
  holds only for a rebuild with release 1.1's checksum.
- ``rtl`` passed with the note ``not a full proof: 35 of 43960 compare
  points rest on 20000 random cycles`` (bits of ``u_pdu.beat_data_crc``);
  earlier runs had 27 to 43 such points. ``equiv`` proves every point,
  with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out.
- The new ``entry_found`` registers sit away from the leaf nets that clock
  them (clock slew 55.8 of 60 ps, insertion 346.0 of 350 ps at SS).
  Placing them beside the ``entry_bad`` registers was not tried.
- Setup at SS is 3.9 ps; the ECO took 6 ps from the tracker path through
  ``entry_conn`` (``u_record/aux[11]``, 11.4 to 5.3 ps) and 43 ps from
  ``report_q``'s data pin (71.3 to 28.5 ps).
- The twelve ``rseq`` points of record 021 remain unexplained; they came
  with a form of the change that is not used.
- Unchanged from run 021: finding 22 (a report lost between the read and
  the write of CAND_INFO leaves no overflow flag), the earlier candidate
  that waits in the report slot behind a later flagged record of its
  connection (by reasoning), cross-connection report order within the
  engine's depth, no proof of the final RTL against the frozen RTL, six
  surviving mutants and mutant 6 judged differently from run to run, the
  SRAM estimates, and ROUND_UNITS = 2 not run at the top.
