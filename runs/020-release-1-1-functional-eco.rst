.. ============================================================================
.. 020-release-1-1-functional-eco.rst
.. Run 020: release 1.1 by functional ECO
.. ============================================================================

=============================================
Run 020: release 1.1 by functional ECO
=============================================

1 Start
=======

Release 1.1 starts from the routed layout of release 1.0. ``make
base-layout`` unpacks commit ``c9201f6`` into ``build/release-1.0`` and
lays it out there with its own Makefile at four threads. Its routed DEF has
sha256 ``f5648d2dd8c2ff23718ae92c4553d0dc805886561866daabd39219e86c7710c1``,
the checksum of the eight-thread trial that record 019 found byte-identical
to run 019's DEF. Run 019's own DEF is no longer on the machine. The base
was built three times in this session (a clone at ``c9201f6``, the working
checkout, and the clone of run 020), each with that checksum, in 5.1 to 6
minutes.

2 The case and the change
=========================

The types run gained 28 cases from the reference model: records of inner
type 21, 22 and padded records followed by ``00 17 03 03 00 40`` in six
placements, and ten cases in which the flagged record's tag straddles two
segments and a plausible header follows the implausible one at once, with
``m_axis_tready`` held low. On the release-1.0 RTL the run fails::

    ERROR at 16287.270 ns, cycle 16791: read of 068 gave 00000001, expected 00000000 under mask ffffffff
    ERROR at 16302.790 ns, cycle 16807: read of 070 gave 607336af, expected 607336f4 under mask ffffffff
    ERROR at 16310.550 ns, cycle 16815: read of 018 gave 8000013c, expected 8000023c under mask c00003ff
    ERROR at 16318.310 ns, cycle 16823: read of 01c gave 607336af, expected 607336ae under mask ffffffff
    BENCH FAIL after 8 errors, 4269 beats checked

The reason-1 candidate at S+1 comes first (``CAND_INFO`` reason 1, then 2),
the search starts at the 00 and a CONFIRM of S is rejected. The model
already followed the interface and was not changed.

The fix (specification section 9.3 and the third change of section 11.1)
went through five versions in this session, each judged by the number of
points at which its synthesis differs in function from release 1.0's, since
that is what a functional ECO must carry.

.. table:: Versions of the fix

   ========= ================================================ ======== =========== ======
   commit    form                                             runs     clock gates points
   ========= ================================================ ======== =========== ======
   (trial)   waits in the tracker's stall                     12 of 12 433         -
   13bc9c0   gap wait at the gate, open beat released on its  12 of 12 653         1,126
             patch
   1c765fe   gap wait in the tracker's first region           12 of 12 653         421
   af00718   release 1.0's open-beat rule, report hold        12 of 12 653         232
   0ce6a4a   open flag as in release 1.0                      12 of 12 653         216
   31043df   continuing flag as in release 1.0                12 of 12 653         215
   ========= ================================================ ======== =========== ======

The trial in the stall lost 219 clock gates of synthesis (2,728 register
bits behind late enables), which an ECO cannot follow without a new clock
tree, so the waits moved out of the stall. Releasing an open beat on its
patch moved 16 registers off their clock gate, so release 1.0's rule came
back with a report hold in its place. The last version changes the candidate
queue (181 points), the tracker's ``aux``, ``state`` and ``rseq`` (20), the
context sequencer and its override flags (13) and the report flag, and
removes one register, ``u_context/work_report``. Synthesis gives 68,903
cells and release 1.0's 653 clock gates over its 12,602 bits. All twelve
runs pass with the figures of release 1.0 (workload 4.160, small 4.211
cycles per 16 bytes), ``make record-rate`` passes, coverage passes, and
the mutants check passes with survivors 17, 26 and 28 (all) and 90, 99 and
101 (control), argued in ``tb/README.rst`` section 7.

3 The ECO stage
===============

``make eco-functional`` (``tools/eco.mk``) compares the two synthesis
netlists register by register with the equivalence tool, with a stand-in
for the removed register, and lists the points that differ. The patch
(``scripts/eco_patch.py``) copies the new cones of those points into the
routed netlist, reusing every existing net that simulation and a solver
prove equal, behind a tap buffer where new cells load it. It deletes the
removed register with its dead logic, bypasses it in scan chain 5 (887 to
886 flops), and sweeps the dead cells. The layout round
(``flow/eco_functional.tcl``) locks every existing cell, places the new
cells in free sites near their pins, adds the spare cells
(``flow/spares.tcl``), repairs only new cells and nets with a 25 ps guard,
removes the wires of the touched nets, routes incrementally, fills,
extracts with OpenRCX, and swaps cells of paths left late for their faster
flavour in place. Run 020 gave the figures below. A trial in a worktree
with the same RTL, base and scripts before it wrote the same patch and a
byte-identical routed DEF.

.. table:: Patch and layout of run 020

   ====================================== ==========================
   figure                                 value
   ====================================== ==========================
   endpoints differing in function        215
   cells in the patch                     1,144 (374 tap buffers)
   existing nets reused                   481
   cells removed                          262 (one register)
   cells added in the layout              4,189 (2,808 spares)
   existing cells resized (flavour only)  80
   existing cells moved                   0
   nets rerouted                          455, and 2,215 new nets
   router violations, wiring faults       0, 0
   ====================================== ==========================

The round reads the flow's two corners with OpenRCX parasitics before and
after. The table gives the worst slack in ps.

.. table:: Slack of the ECO round, before and after

   ======= ============== ============== ============= =============
   corner  setup before   setup after    hold before   hold after
   ======= ============== ============== ============= =============
   SS      2.81           3.66           28.74         29.91
   FF      261.56         261.37         10.56         10.66
   ======= ============== ============== ============= =============

At placement, with estimated parasitics, the new cells read -455.8 ps at
SS, and the repair of new cells and nets brought that to -9.6 ps. After
routing, an earlier trial without the flavour step read -13.0 ps on the
copied cone of the tracker's ``aux`` and -4.9 ps on existing paths into
``beat_class_q`` whose nets the new cells had loaded. In run 020 one pass
swapped 123 cells of late paths (80 of them cells of release 1.0, all in
place) and brought the slack to +3.66 ps.

The stage took 15.9 minutes in the clone of run 020: release 1.0's layout
6 minutes, synthesis and the comparison of the netlists 0.6, the patch 3.5,
the layout round 3.3 and the report and GDS 1.7.

4 Sign-off
==========

``make signoff`` ran in a fresh clone of commit ``998b45e`` beside the
working checkout, so that the lock applied, at four threads. The step
times were: release 1.0's layout and the synthesis of the new RTL to
12:55:01 (6.9 minutes from the start), the ECO stage to 13:04:02, the views
to 13:04:54 and the sign-off run to 13:33:27 (28.6 minutes). The verdict
lines of the checks that this release adds or leans on were::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  slack        36 of 36 items passed, 507 s
    PASS  frozen       7 of 7 items passed, 546 s
    PASS  rtl          7 of 7 items passed, 1560 s
    PASS  ir           2 of 2 items passed, 1595 s
    SIGNOFF PASS mullan_rxe: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found 0 changes in placement, pins, pin order, outline, clock
tree and ports, with its except list allowing the 262 removed cells and
the 216 spare flops and the removed register in the clock tree. Its
figures are 4,189 cells added, 262 removed, 80 resized, 0 moved and 3,436
nets whose routing differs. That count is larger than the 455 nets whose
wires the round removed, because the router also moves neighbouring wires
(the closing notes of the sign-off command say so). ``equiv`` compared the
layout with the new synthesis netlist, and ``rtl`` with the RTL.

The table compares the main figures with release 1.0 (run 019).

.. table:: Release 1.1 against release 1.0

   ================================ ============== ==============
   figure                           run 019        run 020
   ================================ ============== ==============
   setup slack at SS                +3.3 ps        +3.6 ps
   hold slack at FF                 +10.6 ps       +10.7 ps
   clock slew at TT                 44.6 ps        44.7 ps
   clock insertion, skew (clk, SS)  336.7, 39.4 ps 337.5, 39.8 ps
   IR drop VDD / VSS                1.52 / 1.50 %  1.56 / 1.50 %
   sign-off power                   47.23 mW       47.39 mW
   placed instances                 75,512         79,439
   SLVT share                       1.2%           2.0%
   coverage lines / branches        99.4 / 98.9 %  99.2 / 98.9 %
   mutants all / control            27/30, 17/20   27/30, 17/20
   ================================ ============== ==============

Setup slack did not fall against release 1.0. The worst path at SS is now
a patched one, from the tracker's ``aux[1]`` to the context's
``entry_override[6]`` (+3.6 ps). The flavour step aims every path at 3 ps,
so it also swapped cells on release 1.0's worst path, the GHASH input,
which the flow read at +2.81 ps before the round. Hold is unchanged at FF
(+10.7 ps, ``u_hash/partial`` along a scan chain). The placed instances grew by the 2,808 spares, the patch
and its repair buffers, less the removed cells.

The release run (``make release``, sign-off with ``--release``) ran in the
same clone once the record was committed (``d9032e8``), beside the project
checks, from 13:37:31::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 503 s
    PASS  rtl          7 of 7 items passed, 1376 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mullan_rxe: 31 passed; not applicable: antenna, levels, faults

5 Views
=======

``make views`` built the views of run 020 inside ``make signoff`` and read
each back (``views PASS``, 52 s). The seven committed views in ``views/``
had been built from the trial's byte-identical layout, and sign-off's
``rebuilt`` check found them equal to run 020's. The abstract LEF is byte
for byte the one of release 1.0. The Liberty files, the netlist and the
shift SDC are new, and the func SDC is unchanged.

6 Project checks
================

The project checks of ``make signoff`` ran from 13:33:27 to 14:03:10. The
clock tree passed at every corner and mode (clk at SS: insertion 337.5 ps,
skew 39.8 ps), the trunk held 158.26 um on M6 and M7 with 0.18 um
elsewhere, the SLVT share was 2.0% (1,590 of 79,449 instances), the power
runs gave idle 3.07 mW (13.2% of 23.15 mW at full load) and quarter load
6.93 mW (30.0%), and the four-state run passed. The scan flush failed::

    FAIL  scan flop spare_x02y00_flop is in no chain
    FAIL  216 mismatches between the chain report and the netlist

The check took every scan flop outside the chains for a fault, and the
spare flops are scan flops left out of them on purpose. ``make signoff``
therefore ended with exit status 2. The check now accepts a scan flop
outside the chains only where a tie-low cell holds its CLK, SE and SI, and
a copy of the netlist with one spare flop's clock on a clock net still
fails it (``scan flop spare_x02y00_flop is in no chain``). Rerun in the
same clone on the same layout (``make scan-flush VARIANT=release``,
commit ``023dc53``), the flush passed 16 of 16 chains, with chain 5 one
flop shorter than in release 1.0 (886), and the note ``216 spare scan
flops with clock, scan enable and scan input tied low, outside the
chains``.

All project checks then ran again together in the same clone at
``b92cd5b`` (``make -k checks scan-flush xprop VARIANT=release``, 14:21 to
14:55) and passed: clock tree, trunk, SLVT share 2.0%, idle 13.2% and
quarter 30.0%, scan flush 16 of 16, four-state run. ``make signoff`` was
not rerun as one command.

7 Not checked and open
======================

- The window in which an implausible header after a flagged record is
  split across two segments, where a READ finds TRACK with the tracker's
  previous candidate, has no test (specification section 9.3).
- A waiting tracker report is lost if a second one comes in the cycle in
  which decrypt reports the flagged record. An assertion watches for it,
  and it never fired in the twelve runs.
- The 80 cells of release 1.0 that changed flavour in place keep their
  footprint and wires, and sign-off's ``frozen`` counts them as resized.
- The integration tables were written from the release run of run 020
  (``make integration-tables HANDOFF_RUN=020 HANDOFF_VARIANT=release``).
