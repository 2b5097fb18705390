019 Closure run and release 1.0
===============================

This run builds the layout from the RTL with the faster GHASH unit (record
017) and the flow parasitics fitted to sign-off's extraction (record 018),
with sign-off's power taken over the full-load window of the workload run.
``make signoff`` ran once from a fresh clone of commit fce600a made beside
the working checkout, so that the lock check applied, and wrote the
sign-off figures to ``runs/signoff.csv``. A trial of the same commit's
flow in the working folder at eight threads (variant ``r17``) gave a
byte-identical routed DEF.

1 Steps
-------

``make signoff`` printed the time at which each step ended. The clone was
made at 06:19:30.

==========================================  ========  ==========
step                                        ended     took
==========================================  ========  ==========
synthesis and layout to GDS, four threads   06:20:02  6.2 min
sign-off run, 28 checks                     06:51:57  31.9 min
project checks                              07:28:31     36.6 min
==========================================  ========  ==========

The layout was built by a first ``make signoff`` in the same clone (on
commit f177e99, 06:06:18 to 06:12:29, synthesis and the layout at four
threads). That invocation asked for ``--record`` and ``--release``
together, which sign-off refuses, so it stopped at the sign-off step.
Commit fce600a changed only the Makefile (``make release``), the clone was
brought to it, and ``make signoff`` redid only the GDS merge before the
sign-off run. The routed DEF is byte-identical to the trial's.

The verdict lines of the sign-off run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  slack        36 of 36 items passed, 568 s
    PASS  lvs          7 of 7 items passed, 696 s
    PASS  gatesim      24 of 24 items passed, 1045 s
    PASS  power        3 of 3 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 1392 s
    PASS  drc          3 of 3 items passed, 1455 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  clocks       13 of 13 items passed, 1896 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mullan_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The signoff pending list is empty. The release run is described in
section 6.

2 Result
--------

The table compares the run with run 016, whose RTL had the slower GHASH
unit and whose flow used the platform's wire values and the router's own
extraction.

===================================  ======================  ======================
figure                               run 016                 this run
===================================  ======================  ======================
synthesised cells                    66,625                  68,035
placed instances (sign-off)          75,369                  75,512
cell area (sign-off)                 11,954 um2              12,044 um2
setup buffers at the tree stage      635                     464
hold buffers, tree / global route    2,363 / 1,446           3,095 / 1,231
global-route overflow, last          20 tracks               1 track
router violations                    0                       0
flow's final setup / hold slack      -7.2 / +9.6 ps          +2.8 / +10.6 ps
sign-off setup / hold slack          +15.4 / +9.4 ps         +3.3 / +10.6 ps
clock slew at TT                     39.5 ps                 44.6 ps
clock insertion / skew, clk, SS      330.5 / 53.5 ps         336.7 / 39.4 ps
SLVT share                           0.8%                    1.2%
workload / small records             4.176 / 5.275           4.160 / 4.211
===================================  ======================  ======================

The flow's own final slack is now that of sign-off within 0.5 ps. The
flow's final report reads OpenRCX's extraction, and ``make rc-compare`` on
this layout found the flow's SPEF equal to sign-off's on every net
(capacitance and resistance ratio 1.000 in every layer group). The
router's own extraction of the same layout, kept as
``6_final_router.spef``, reads 9.3% more capacitance on
the signal nets (26% on nets mostly on M2) and would have put the worst
setup slack at -20.5 ps (TNS -115.5 ps), 23.7 ps below sign-off's.

=====================================  ==================  ==================
200 worst ends, flow minus sign-off    router's SPEF       OpenRCX (flow now)
=====================================  ==================  ==================
setup at SS, mean / largest            -13.2 / -32.2 ps    0.0 / 0.0 ps
hold at FF, mean / largest             +0.5 / +1.7 ps      0.0 / 0.0 ps
setup WNS, flow / sign-off             -20.5 / +3.3 ps     +3.3 / +3.3 ps
=====================================  ==================  ==================

3 Worst paths
-------------

``scripts/worst_paths.py`` lists the worst paths of sign-off's reports.
The worst setup paths at SS in mode func:

=========  ======  =========  ==========  ===============================================================
slack ps   levels  from       to          path
=========  ======  =========  ==========  ===============================================================
3.3        15      ingress    GHASH       ``hash_read[1]`` to ``u_hash/op_block[103]``
6.8        12      GHASH      H macro     ``u_hash/pack_conn[1]`` to the clock gate of ``u_subkey``
9.9        8       ring       ring        S-box ``sum_q[3]`` to ``out_state[37]`` of round unit 0
11.4       15      ingress    GHASH       ``hash_read[3]`` to ``u_hash/op_block[111]``
11.7       27      ingress    context     ``crypt_read[3]`` to ``u_context/entry_bad[7]``
=========  ======  =========  ==========  ===============================================================

The worst hold paths at FF are shift paths between neighbours on one leaf
(scan output to scan input, no logic between), at +10.6 to +11.1 ps, for
example ``u_ingress/skid_user[3][1]`` to ``u_ingress/skid_user[2][9]``.

The SRAM reads that limited earlier layouts are no longer the worst. The
limit is now the ingress read pointer of the hash queue, which selects the
beat bytes that the GHASH packer turns into an operation, and the new
preload path from the packer's connection to the clock-gate enable of the
H macro. Both lie in the GHASH unit's input after the change of record
017. Margin would come next from a register between the ingress queue's
read data and the packer (one cycle more of GHASH latency, which the
record rate has room for), and from registering the H macro's enable one
cycle ahead. The S-box paths of the ring follow at 10 ps.

4 Power and drop
----------------

Sign-off's power is now taken from 601.4 to 15,632.5 ns of the workload
run, the full-load part from its first to its last accepted ingress beat.
On the layout of run 016 the window moved power from 46.50 to 47.13 mW and
the drop from 1.45% to 1.51% (``signoff run --only power,ir``). The
figures of this run reconcile with the power runs as follows.

===========================================  ==============  ===========================
part                                         sign-off        power runs (``make checks``)
===========================================  ==============  ===========================
standard cells, full load                    23.01 mW        22.99 mW
macros, by their Liberty                     4.22 mW         4.07 mW
macros, fixed figure for the drop (est.)     20.00 mW        not counted
total                                        47.23 mW        27.07 mW
===========================================  ==============  ===========================

Both are at SS with the routed netlist and its parasitics. Sign-off adds
2.5 mW for each 256x128 macro and 1.5 mW for each 256x64 macro to the
Liberty figure for the drop, which the power runs leave out. The
standard-cell figures differ by 0.02 mW (0.1%) because the two simulations are
separate runs of the same bench on the same netlist, each with its own
activity count.

At that power the static drop is 1.52% on VDD and 1.50% on VSS (9.6 mV of
0.63 V), against the specification's 2.4% at full load. Drop scales with
current, so at 1.25 times full load it is 1.90% and 1.88%, against the
3% of the specification, which leaves 1.10% for the levels above the
block. The drop and every macro figure rest on the typical-only model of
the SRAM macros and are estimates.

The power runs (``make checks``) give the shares of the specification,
standard cells only:

==============  ==============  ==============  ==========  ==========
window          standard cells  macros (est.)   total       share
==============  ==============  ==============  ==========  ==========
full load       22.99 mW        4.07 mW         27.07 mW
idle            3.00 mW         1.29 mW         4.29 mW     13.1%
quarter load    6.86 mW         1.54 mW         8.39 mW     29.8%
==============  ==============  ==============  ==========  ==========

``doc/ir_map.png`` shows the drop of both rails of this run (``make
ir-map``). The worst drop is 9.6 mV on VDD near (40, 36) um and 9.4 mV on
VSS near (46, 21) um, both in the southwest of the logic band.

5 Project checks
----------------

Every project check of ``make signoff`` passed on this layout:

- clock tree at SS, TT and FF in modes func and shift: ``clk`` 336.7 ps
  insertion and 39.4 ps skew at SS (limits 350 and 80), ``ctl_clk`` 339.3
  and 34.1 ps (limits 420 and 80),
- clock trunk: 158.3 um on M6 and M7 with its rule, 0.18 um elsewhere,
- SLVT share: 1.2% (875 of 75,522 instances),
- power ratios: idle 13.1%, quarter load 29.8%,
- scan flush: 16 chains of 886 and 887 flops, every bit out in order,
- four-state run: every control output known in all 4,000 cycles.

``make views`` in the same clone built and read back every hand-off view
in 64 s (65 PASS lines): the GDS outline, the netlist, SPEF and SDC on the
block, the abstract placed and routed in a test top, and the port budgets
at SS, TT and FF. The tightest budget is the egress input at SS, with
75.2 ps of slack. ``make integration-tables HANDOFF_RUN=019`` wrote the
tables of the integration notes from this run.

6 Release run
-------------

The record of the sign-off run was committed (aeda77b), the clone was
brought to that commit, and ``make release`` ran sign-off with
``--release`` on the same layout from 07:34 to 08:08 (33.8 min). Every
figure matched the record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 626 s
    PASS  drc          3 of 3 items passed, 1569 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mullan_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` (64 s) and ``make integration-tables HANDOFF_RUN=019
HANDOFF_SIGNOFF=build/signoff/mullan_rxe_release`` then ran in the same
clone. This layout is release 1.0.

7 Not checked
-------------

- The RTL has changed twice since the freeze. Each netlist is proved
  equivalent to the RTL that it was built from, but no proof ties the
  final RTL to the frozen RTL, and none can, because the GHASH change
  alters timing at the ports on purpose.
- Six mutants survive (tb/README.rst, section 7), each argued there. None
  has a killing test.
- The setup margin at SS is 3.3 ps. The flow now repairs to the same
  parasitics as sign-off with no setup margin.
- ROUND_UNITS = 2 was not run at the top level.
