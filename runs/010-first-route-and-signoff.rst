010 First route to GDS and the first whole sign-off
===================================================

The netlist of run 009 was taken to GDS as flow variant ``route``, with
the wrapper gates sized up before the tree, detailed routing on M2 to M7,
RVT recovery after routing, filler cells and the GDS merge. The sign-off
configuration was then run once in full on the final DEF and GDS, and the
project's own checks were run on the routed netlist.

1 Layout
--------

The figures below are the flow's own, at the slow corner.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup WNS after placement       -35.5 ps (ideal clocks)
Tree latency at the registers   304 to 328 ps, 24 ps of skew, 1,146 buffers
Hold buffers                    13,384 after the tree, 2,306 at global route
Setup WNS at global route       +14.6 ps, TNS 0
Global route overflow           13 gcell edges, tightest gcell 105%
Router markers                  2 (M4 spacing)
Setup WNS, final extraction     +1.7 ps, TNS 0
Cell and macro area             23,630 um2, 60% of the core
Cells in RVT after recovery     60,070
==============================  ==========================================

The last buffers of the hold chains feed 6,947 scan inputs (``SI``), 724
flop data inputs, 336 SRAM inputs and 1,151 gate inputs. The chains are
stitched by location before the tree, so neighbouring flops of a chain
often hang on different leaves, and each such hop is a path of one
clock-to-output time against the skew between the leaves.

2 Power recovery
----------------

The recovery hook failed twice before it ran. The timer and the database
hand out different objects for one net, so clock nets are now matched by
name, and pins without a net are skipped. It then stopped on its own
guard, because the swaps change the loads of paths whose cells stay, and
the worst slack fell from 14.5 ps to 13.5 ps at the global-route
estimate, below its starting value. The guard is now 10 ps
(``RECOVER_GUARD``). The hook times with the global routes, because
extraction inside the routing step would drop the router's patches before
the routed database is written. That estimate is not always the slower
one, since the flow's final extraction read 1.7 ps after recovery, where
the estimate read 10.0 ps. Sign-off read 17.2 ps.

==========================  ============  ============
Figure (SS, flow's report)  Before        After
==========================  ============  ============
Cells swapped to RVT        0             60,070
Setup WNS                   14.5 ps       10.0 ps
Hold WNS                    9.9 ps        9.1 ps
Cell leakage                1.12 mW       0.52 mW
==========================  ============  ============

3 Sign-off
----------

The whole run took 29 minutes and ended as below::

    PASS  slack        36 of 36 items passed, 526 s
    FAIL  equiv        5 of 6 items passed, 667 s
            fail registers: 12068 of 14053 registers' next states differ from the synthesised netlist
    FAIL  rtl          5 of 6 items passed, 1093 s
            fail registers: 11941 of 13926 registers' next states differ from the RTL
    FAIL  crossings    3 of 4 items passed, 279 s
            fail other/rst_n: rst_n, ctl_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  ir           0 of 2 items passed, 1417 s
            fail drop/VDD: 2.4292 % (at most 2.4), 15.3 mV at clkbuf_0__015348_ (46.44, 33.75)
            fail drop/VSS: 2.8408 % (at most 2.4), 17.9 mV at clkbuf_0__015387_ (39.69, 3.24)
    FAIL  routing      5 of 6 items passed, 1442 s
            fail rules/Metal_Spacing/M4: 2 ... _014108_ and inst:u_pdu0/u_macro at 156.504 125.376 um,
                 _014684_ and inst:u_stage0/u_macro at 82.308 125.376 um
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mullan_rxe
    SIGNOFF FAIL mullan_rxe (not signed off): 23 passed; failed: equiv, rtl, crossings, routing, ir, record

Timing, clocks, electrical, DRC, LVS, the gate-level bench, power and
placement passed. The sign-off figures are given in the table below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack                     +17.2 ps
Hold slack                      +8.8 ps
Clock latency, skew             302 ps, 29 ps (registers only)
Power at full load, SS          48.3 mW, of which 24.4 mW in the macros
Leakage                         1.83 mW
Worst static drop               2.84% on VSS, 2.43% on VDD
Wire length, vias               703,308 um, 856,064
==============================  ==========================================

The equivalence checks hold only ``scan_en`` at 0. The scan step ties the
test enable of every synthesised clock gate to ``test_mode``, so with
``test_mode`` free a gate can stay open and the registers behind it load
every cycle. The registers that differ are nearly all the 12,334 bits
behind such gates. The configuration now holds ``test_mode`` at 0 too.

The shift-mode crossing entry for the resets matches nothing, because
sign-off does not search shift mode.

Both drop peaks lie in the south-west, where ingress and the record
tracker sit under the clock entry. The maps of both nets at full load are
drawn by ``scripts/ir_map.py`` from the run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. The VSS peak is at the south edge,
about 30 um below the first row of VSS bumps, and the VDD peak lies
between two rows of VDD bumps.

The two router markers are M4 wires that meet the lower corner of the
upper macro of a stacked pair (``u_stage0``, ``u_pdu0``) in its channel.

4 Project checks
----------------

The clock-tree check counts the SRAM clock pins as sinks. At the slow
corner the macros are clocked 375 to 393 ps after the source, against
306 to 341 ps at the registers, because each wrapper gate is balanced as
a leaf and its own delay and the wire to the macro come on top::

    FAIL  insertion  clk      SS    392.5 ps  limit 350.0 ps  (12837 sinks, latest u_stage0/u_macro/clk)
    FAIL  skew       clk      SS     86.5 ps  limit  80.0 ps  (earliest 306.0 ps at u_ingress/beat_class_q[5][11]$_DFFE_PP_/CLK)
    FAIL  skew       scan_clk SS     86.5 ps  limit  80.0 ps
    PASS  insertion  clk      TT    292.3 ps  limit 350.0 ps
    PASS  insertion  clk      FF    237.1 ps  limit 350.0 ps

A placement trial repeated the tree on the same placement with the upsized
gates and the macros left on them, so that the builder balances each
macro pin through its gate. The table compares the two at the slow corner
with placement parasitics.

==========================  =====================  ======================
Figure                      Gates built as leaves  Macros left on gates
==========================  =====================  ======================
SRAM clock pins             390 to 429 ps          320 to 333 ps
Registers                   319 to 344 ps          318 to 342 ps
Largest slew at a register  40 ps                  113 ps
==========================  =====================  ======================

The power ratios of the bench's three runs on the routed netlist are given
below, against those of the trial route of run 008.

==============  ======================  ======================  =======
Run             Run 008                 This run                Limit
==============  ======================  ======================  =======
Full load       30.22 mW                25.09 mW                
Idle            8.69 mW, 28.8%          4.20 mW, 16.7%          15%
Quarter load    12.77 mW, 42.3%         8.24 mW, 32.8%          40%
==============  ======================  ======================  =======

In idle the clock network takes 2.57 mW and the sequential cells 1.14 mW,
so the tree of ``BUFx12f`` buffers is now the largest part of the idle
figure. The SLVT share is 0.8% (676 of 87,632 instances), and the scan
flush passed on all sixteen chains.

5 Open
------

The macros should stay on their upsized gates through the tree, as in
the trial above, once the slew of 113 ps that it showed is traced. The
trunk on M6 and M7 with a
non-default rule was not built. The scan chains should be stitched again
after the tree, by leaf, to save most of the hold buffers. The routing
markers need a blockage under the lower edge of each upper macro in its
channel. The drop needs more feed on the south-west corner or less
current there. Idle power needs smaller buffers at the leaves of the
tree. The configuration now holds ``test_mode`` at 0 in the equivalence
checks and has no shift-mode crossing entry. Sign-off run with
``--only`` on the same layout confirmed each change, but the whole run
was not repeated.
