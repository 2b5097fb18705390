014 Coarse clock gates, and make signoff from a clean checkout
==============================================================

The idle power report of run 013 left 971 registers clocked in every idle
cycle. Most sat in the record tracker, whose enables come out of the
stall logic late in the cycle, so synthesis keeps their multiplexers and
gives them no gate. The RTL change of commit 08c40e1 gates 196 tracker bits
that do not feed the stall on ``gate_valid | beat_valid``, and 178 bits of
the AXI4-Lite read path on their own busy and pending flags (section 11.1 of
the specification). Power recovery now takes cells with 50 ps of slack on
every pin, down from 100 ps.

The layout was built by ``make signoff`` on a clean checkout of commit
77ede9b, which synthesised, laid out to GDS, ran the whole sign-off with
``--record`` and then the project's checks. The same flow in the working
folder gave a byte-identical routed netlist and SPEF, so the project's
checks that ran there apply to this layout too.

1 Synthesis and layout
----------------------

Synthesis gave 66,625 cells::

    Note: [SEQ-011] module mullan_rxe: 648 clock gates for 12459 bits, of which 0 keep a multiplexer;
    no gate for 69 bits in small sets and 185 with a late or untimed enable; 122 register bits are kept

The registers on the free clock fell from 852 (run 011) to 531. Power
recovery swapped 58,798 cells to RVT and restored the rest in 12 passes::

    recover_power: before   setup WNS     31.50  TNS        0.00  hold WNS     9.94
    recover_power: after    setup WNS     10.07  TNS        0.00  hold WNS     8.88

Global routing ended with 28 tracks of overflow on 27 edges (9 in run 011),
which the detailed router cleared with no violation left. Cell area is
23,084 um2, 58% of the core.

2 Power
-------

The table compares the power runs at SS of run 011, run 013 and this run.

==============  =====================  =====================  =====================  =======
run             run 011                run 013                this run               limit
==============  =====================  =====================  =====================  =======
full load       24.74 mW               23.94 mW               23.44 mW
idle            4.02 mW, 16.3%         3.78 mW, 15.8%         3.09 mW, 13.2%         15%
quarter load    8.02 mW, 32.4%         7.69 mW, 32.1%         7.02 mW, 29.9%         40%
==============  =====================  =====================  =====================  =======

Read cell by cell, the idle window now clocks 205 tree buffers (1.70 mW
with their nets), 597 registers (0.61 mW) and the clock pins of 666 gates
(0.26 mW). The macros add 4.06 mW at full load, 0.29 to 0.46 mW each.

3 Project checks
----------------

Each check ran on this layout::

    PASS  insertion  clk      SS    335.4 ps  limit 350.0 ps  (12837 sinks)
    PASS  skew       clk      SS     54.4 ps  limit  80.0 ps
    PASS  insertion  ctl_clk  SS    339.3 ps  limit 420.0 ps  (1216 sinks)
    PASS  trunk  clk_trunk 159.74 um on M6,M7, 0.15 um elsewhere  limit 5.0 um
    PASS  SLVT share   0.8 %  limit 35.0 %  (671 of 81882 instances)
    scan_flush PASS  (16 chains of 877 to 878 flops)
    PASS  idle     cells        3.0879 mW   13.2 % of full load  limit 15 %
    PASS  quarter  cells        7.0189 mW   29.9 % of full load  limit 40 %

The insertion delay of ``clk`` rose from 308 ps in run 011 to 335 ps, of
which the trunk takes about 28 ps and the smaller leaf buffers the rest.

4 Sign-off
----------

The whole sign-off run took 34 minutes and passed every check that
applies::

    PASS  bench        15 of 15 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  slack        36 of 36 items passed, 496 s
    PASS  lvs          7 of 7 items passed, 671 s
    PASS  gatesim      24 of 24 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  mutants      2 of 2 items passed, 1529 s
    PASS  ir           2 of 2 items passed, 1555 s
    PASS  rtl          7 of 7 items passed, 1696 s
    PASS  clocks       13 of 13 items passed, 2060 s
    SIGNOFF PASS mullan_rxe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout had no locked copy of the limits beside it, so the lock
check was not applicable there. ``--only lock`` in the working checkout
passed (2 of 2 items). The table compares the main figures with those of
run 012.

==============================  ======================  ======================
figure                          run 012 (layout 011)    this run
==============================  ======================  ======================
setup / hold slack              +6.9 / +8.5 ps          +15.8 / +5.9 ps
clock slew at TT                28.5 ps                 39.3 ps
IR drop, VDD / VSS              1.55% / 1.47%           1.45% / 1.46%
line / branch coverage          99.4% / 99.1%           99.4% / 98.9%
mutants, all / control          27 of 30 / 17 of 20     27 of 30 / 17 of 20
cell area                       12,726 um2              12,467 um2
power with the macros' figures  47.96 mW                46.69 mW
==============================  ======================  ======================

``doc/ir_map.png`` holds the drop maps of this run, drawn by
``scripts/ir_map.py`` from the run's ``ir/`` folder. Both peaks lie in the
south-west, around clock buffers of the record tracker (9.1 mV and
9.2 mV).

5 Open
------

The small-record rate still misses the interface's figure
(``signoff/pending``). The RTL change was shown equal to the frozen RTL by
the bench alone (12 of 12 runs with the same figures); an equivalence run of
the new netlist against the frozen RTL ended undecided after its budget of
about 23 minutes, so that proof is missing. The scan chains are still
stitched before the tree, and hold repair put in about 8,700 buffers at the
tree stage.
