012 Whole sign-off on the layout of run 011
===========================================

The layout of run 011 (flow variant ``route2``, netlist of run 009) was
signed off in one whole run with ``--record``, which wrote the main
figures into ``runs/signoff.csv``. It took 28 minutes. Every check of the
sign-off command passed::

    PASS  slack        36 of 36 items passed, 580 s
    PASS  clocks       13 of 13 items passed, 1684 s
    PASS  ir           2 of 2 items passed, 1354 s
    PASS  routing      6 of 6 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  lvs          7 of 7 items passed, 711 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  rtl          7 of 7 items passed, 1423 s
    PASS  gatesim      24 of 24 items passed, 961 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mullan_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are 67,327 synthesised cells, 12,726 um2 of cell
area in a die of 39,702 um2, setup slack +6.9 ps and hold slack +8.5 ps,
47.96 mW at full load with the macros' added power, and 4.176 cycles per
16 bytes from the bench.

The block is still not signed off as a whole, because the project's own
idle power check misses (16.7% of full load on run 010, against 15%) and
was not repeated on this layout, and the small-record rate misses the
interface's figure. Both stand in ``signoff/pending``. The power-ratio,
scan-flush and SLVT checks were not run on this layout.
