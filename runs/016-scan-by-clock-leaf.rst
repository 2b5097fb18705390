016 Scan chains stitched again by clock leaf
============================================

In run 014 hold repair put about 8,700 buffers in at the tree stage, almost
all on shift paths. A count on its routed database traced each scan input
back to the flop before it:

=========================================  ========  =============
neighbours in a chain                      pairs     hold buffers
=========================================  ========  =============
on the same leaf clock net                 3,471     3
on different leaf clock nets               10,529    8,001
=========================================  ========  =============

The chains were stitched by location after global placement, before the
tree existed, so most neighbours hung on different leaf nets and saw up to
the whole skew of the tree on their shift path.

1 Fix
-----

``flow/scan_restitch.tcl`` runs in the hook after the tree, ahead of
repair. It traces each chain from its ``scan_in`` buffer through the scan
inputs, keeps the chain's flops, and orders them leaf net by leaf net, the
leaf nets in the order in which the old chain first reached them. A
synchroniser's first stage keeps its own second stage behind it. The scan
inputs and the ``scan_out`` buffer are then joined in the new order, and
the report of the chains that the scan flush reads is written again::

    Scan restitch: 4 buffers without loads removed
    Scan restitch: changes of leaf net along the chains 10549 before, 1565 after
    [INFO RSZ-0046] Found 1421 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2363 hold buffers.

2 Result
--------

The layout was built by ``make signoff`` from a clean checkout of commit
7a74f7d, and a trial of the same flow in the working folder gave a
byte-identical routed netlist and SPEF. The table compares it with run 014.

==============================  ======================  ======================
figure                          run 014                 this run
==============================  ======================  ======================
hold buffers at the tree stage  8,701                   2,363
cell area after routing         23,084 um2              22,571 um2
global-route overflow, last     28 tracks               20 tracks
router violations               0                       0
setup / hold slack, sign-off    +15.8 / +5.9 ps         +15.4 / +9.4 ps
clock insertion / skew, SS      335.4 / 54.4 ps         330.5 / 53.5 ps
idle, share of full load        13.2%                   13.2%
quarter load, share of full     29.9%                   30.0%
scan flush                      16 of 16                16 of 16
==============================  ======================  ======================

The whole sign-off run passed every check that applies, in 37 minutes::

    PASS  equiv        6 of 6 items passed, 504 s
    PASS  slack        36 of 36 items passed, 583 s
    PASS  lvs          7 of 7 items passed, 774 s
    PASS  gatesim      24 of 24 items passed, 1071 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 1704 s
    PASS  rtl          7 of 7 items passed, 1720 s
    PASS  ir           2 of 2 items passed, 1812 s
    PASS  clocks       13 of 13 items passed, 2217 s
    SIGNOFF PASS mullan_rxe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The crossings check passed too (3 of 3 items), so no chain ends on a
synchroniser's first stage. Placed instances fell from 81,872 to 75,369
and cell area from 12,467 to 11,954 um2 by sign-off's count. Clock slew at
TT is 39.5 ps, IR drop 1.44% on VDD and 1.45% on VSS, and power with the
macros' figures 46.50 mW. The power runs give 23.25 mW of standard-cell
power at full load, 3.07 mW in idle and 6.98 mW at quarter load. The SLVT
share is 0.8% (640 of 75,379 instances) and the trunk has 158.6 um on M6
and M7.

The project's checks of ``make signoff`` ran after the sign-off command in
the clean checkout, and the power ratios and scan flush were also run on
the trial in the working folder. ``doc/layout.png`` and ``doc/ir_map.png``
show this run. The lock check was not applicable in the clean checkout,
which had no locked copy of the limits beside it.
