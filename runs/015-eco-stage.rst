015 Repair round on the routed database
=======================================

A small miss after routing (setup, hold, slew or capacitance) can now be
mended on the routed database without running the layout again.
``make eco VARIANT=base`` runs ``flow/eco.tcl`` in the flow's environment
on the routed database of ``base`` and writes a new flow variant,
``base_eco``, whose report and GDS steps the flow then runs. Margins come
from ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` (ps, 0 by default), and
``ECO_SPEF`` can give per-corner parasitics to drive the repair, such as
those of the sign-off run.

1 The round
-----------

The round reads the routed database and its SDC with both corners loaded,
extracts it with the platform's rules and reads the result once for each
corner. It reports setup and hold WNS and TNS, and the slew and
capacitance violation counts. If nothing violates the targets, it copies
the database unchanged and stops. Otherwise it removes the fillers, opens
an incremental global route, runs ``repair_design``, ``repair_timing
-setup`` and ``repair_timing -hold`` as the figures ask, and legalises.
Every net on an instance that was added, removed, resized, moved or
connected anew loses its wires. The global route is then closed, the
clock trunk gets its layers again, and the router runs. If it stops on a
pin without an access point (DRT-1231), the nets on the instances that
the message names lose their wires too and the route is repeated, twice
at most. Fillers and supply connections follow, then the router's rule
check, the wiring check and a new extraction.

The round fails if any router violation or wiring fault is left, if a
net is unrouted, or if a figure ends further from its target than before.
Slack may give up 0.5 ps (``ECO_TOLERANCE``), and the counts may not grow.
Both sides of that comparison come from the same extraction, also when
``ECO_SPEF`` drives the repair.

2 Runs
------

Three runs were made on the layout of run 014 with four threads. The
table gives the figures that the round printed, from the flow's
extraction (sign-off's parasitics in the third column).

==================  ===========  ===========  ============  ==============
figure              before       base_eco     base_eco,     base_eco_test
                                              sign-off RC   (hold 15 ps)
==================  ===========  ===========  ============  ==============
setup WNS (ps)      -6.22        1.11         15.34         8.01
setup TNS (ps)      -6.22        0.00         0.00          0.00
hold WNS (ps)       5.01         5.01         6.33          17.42
slew, cap misses    0, 0         0, 0         0, 0          0, 0
cells added         \-           0            0             2,599
cells changed       \-           1            0             6,939
nets rerouted       \-           2            0             8,185
router violations   \-           0            not routed    0
round (s)           \-           44           18            62
report and GDS (s)  \-           56           54            46
==================  ===========  ===========  ============  ==============

With the real targets, the flow's extraction finds one setup miss of
6.2 ps at the slow corner (``u_pdu/record_state[54]``), which the stock
final report of run 014 shows as well. Read with sign-off's parasitics,
the same layout has +15.3 ps, so the flow's extraction is the more
pessimistic of the two here. The round swapped one cell to a faster flavour::

    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    eco: 0 instances added, 1 changed or moved, wires of 2 nets removed
    eco: after   setup WNS     1.11  TNS      0.00  hold WNS     5.01  TNS      0.00  slew    0  cap    0

With sign-off's parasitics given as ``ECO_SPEF`` the round found nothing
to do and copied the database::

    eco: given   setup WNS    15.34  TNS      0.00  hold WNS     6.33  TNS      0.00  slew    0  cap    0
    eco: nothing violates the targets, so the database is written unchanged

The variant ``base_eco`` holds the result of the run with the flow's
extraction. The test run into ``base_eco_test`` asked for 15 ps of hold
at every end, against 5.0 ps at the fast corner::

    [INFO RSZ-0046] Found 318 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2599 hold buffers.
    [INFO GRT-0752] Incremental routing of 8185 nets left an overflow of 41. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO DRT-0199]   Number of violations = 1161.
    [INFO DRT-0199]   Number of violations = 0.
    eco: after   setup WNS     8.01  TNS      0.00  hold WNS    17.42  TNS      0.00  slew    0  cap    0

The detailed route took 19 s, and cell area rose from 23,084 to
23,219 um2. The same run made twice gave the same figures. A separate
session on each variant's ``6_final.odb`` found no router violation, no
wiring fault and no unrouted net, and the trunk check passed on both
final DEFs.

3 Not checked
-------------

Neither variant has been through sign-off, so the figures above are the
flow's own. The retry on DRT-1231 never ran, because no route stopped on
it, and the names that it takes from the message are untested. The
router warns, as in run 014, that 159.7 um of one net with a
non-default rule is written as taper (DRT-9919). Equivalence of the
repaired netlists was not proved, and the scan chains, power and IR drop
were not looked at again.
