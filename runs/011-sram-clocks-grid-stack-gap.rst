011 SRAM clocks on their gates, a denser grid and a gap in the stacked pairs
============================================================================

The netlist of run 009 (``build/synth_route``) was taken to GDS again as
flow variant ``route2``. Three changes were made against run 010. The SRAMs
stay on their wrapper gates through the tree, the power grid gets more M7
and M8 straps, and the lower macro of each stacked pair stands two M4
pitches below the upper one. Sign-off was run with ``--only`` on
``routing,clocks,slack`` and on ``power,ir``, and the project's clock-tree
check was run on the routed layout.

1 SRAM clocks
-------------

In run 010 the SRAM clock pins were taken off their gates before the tree
and joined again after it, so each wrapper gate was balanced as a leaf.
The gate's own delay and the wire up to the macro then came on top, and
the macros were clocked 375 to 393 ps after the source, against 306 to
341 ps at the registers.

The clock hook now leaves every macro on its gate and only sizes the gate
up to an LVT ``ICGx4``. The tree builder treats each macro clock pin as a
sink behind a gate and put one ``BUFx12f`` between each gate and its
macro.

The builder again reported a largest slew of 113 ps, as in the placement
trial of run 010. It is the clock pin of ``u_stage0/u_macro``, the upper
macro of a stacked pair. The channel west of the column is blocked for
cells, so the buffer stands below the macro row at (81.8, 81.5 um) and
drives a wire of about 45 um up to the pin. With the placement estimate
of the hook the pin reads 85 ps, and with the final parasitics at the slow
corner it reads 49 ps, against 105 ps in run 010, where the ``ICGx4``
drove the same wire. The library's limit at that pin is 227 ps. The other
macro clock pins read 27 to 37 ps.

2 Power grid
------------

Both peaks of run 010 lie west of x = 80 um, where the drop stays above
12 mV as far up as the first row of VSS bumps (y = 33.7 um). Below that
row no VSS strap on M8 existed, so the M9 straps ended there, and the
current of the south band reached the bumps over the M5 and M7 straps
alone. The VDD peak lies midway between the VDD rows at 8.7 and 58.7 um.

A strip model of the band was used to estimate the gain before the run.
The vertical conductance of one rail over a column of 50 um is the sum of
width over sheet resistance of its straps (M5 0.463, M7 0.401 and M9
0.401 ohm per square, as sign-off reads them). The table below gives the
model's figures.

==================================  ==============  ==============
Figure                              Run 010         This run
==================================  ==============  ==============
M7 pitch                            10.8 um         5.4 um
M8 rows of each rail, per 50 um     1               2
Vertical conductance, south band    8.7 um/ohm      19.0 um/ohm
Rise above the VSS row, estimate    5.5 mV          2.5 mV
VSS peak, estimate                  17.9 mV         about 14.9 mV
VDD peak, estimate                  15.3 mV         about 11 mV
VDD span between its rows           50 um           37.5 um
==================================  ==============  ==============

The VSS rise from the row to the south edge was 5.5 mV in run 010, and it
falls with the conductance of the band. A strap that joins the band's far
end to the bumps counts in full at that end, so the M9 straps add their
4.0 um/ohm through the new strap on the south edge.

The M7 straps now stand every 5.4 um. A second set of M8 straps lies
halfway between the rows of bumps, ground first, and one VSS strap runs
along the south edge at 3.95 um. Each M9 strap still lies under its
column of bumps, and the feed points of the sign-off configuration are
unchanged.

3 Stacked macros
----------------

The two router markers of run 010 lie on the wire to ``rd_out[0]`` of the
lower macro of each stacked pair (``u_stage1``, ``u_pdu1``). With the
macros mirrored, that pin lies at the top of the lower macro, 48 nm from
the M4 obstruction of the upper one, and the M4 spacing table asks 72 nm
between a wide shape and a minimum wire. Every wire onto that pin breaks
it, so a routing blockage at the corner cannot help. The floorplan script
now places the lower macro of a pair 96 nm lower (two M4 pitches, so its
pins stay on track), and the floorplan check expects that gap. The west
pins are spread up to the lowest macro edge, so 86 of them moved by
one or two M4 pitches.

4 Results
---------

The table below compares the two layouts. The first eight rows are the
flow's own figures at the slow corner, and the rest come from sign-off
and from the clock-tree check.

==============================  ====================  ====================
Figure                          Run 010               This run
==============================  ====================  ====================
Tree latency (builder)          304 to 328 ps         264 to 304 ps
Tree skew (builder)             24 ps                 40 ps
Clock buffers                   1,146                 1,112
Hold buffers, tree and route    13,384 and 2,306      9,901 and 2,151
Setup WNS at global route       +14.6 ps              +19.7 ps
Global route overflow           13                    9
Setup WNS, final extraction     +1.7 ps               -6.8 ps (TNS -9.2)
Cell and macro area             23,630 um2            23,343 um2
Setup slack, sign-off           +17.2 ps              +6.9 ps
Hold slack, sign-off            +8.8 ps               +8.5 ps
Router markers, sign-off        2 (M4 spacing)        0
Power at full load, SS          48.3 mW               48.0 mW
Static drop, VSS                2.84% (17.9 mV)       1.47% (9.25 mV)
Static drop, VDD                2.43% (15.3 mV)       1.55% (9.76 mV)
Clock latency, skew (sign-off)  302 ps, 29 ps         273 ps, 24 ps
Wire length, vias               703,308 um, 856,064   690,614 um, 836,049
Clock insertion, SS             392.5 ps              308.3 ps
Clock skew, SS                  86.5 ps               45.2 ps
SRAM clock arrival, SS          375 to 393 ps         263 to 286 ps
==============================  ====================  ====================

The drop came out well below the estimate, because the denser M7 also
lowered the drop along the rows of bumps, which the strip model held
fixed. Sign-off ended as below. Each failure is only a pending row under
which nothing fails any more, and those rows are now removed::

    PASS  slack        36 of 36 items passed, 386 s
    PASS  clocks       13 of 13 items passed, 1375 s
    FAIL  routing      6 of 7 items passed, 542 s
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row mullan_rxe:routing:rules/Metal_Spacing/M4: remove the row
    PASS  power        3 of 3 items passed, 604 s
    FAIL  ir           2 of 4 items passed, 855 s
            fail pending/drop/VSS: nothing fails under the pending row mullan_rxe:ir:drop/VSS: remove the row
            fail pending/drop/VDD: nothing fails under the pending row mullan_rxe:ir:drop/VDD: remove the row

The drop items read::

    drop/VDD  1.5492 % (at most 2.4), 9.76 mV at clkbuf_6_0__f_clk (41.418, 29.97)
    drop/VSS  1.4676 % (at most 2.4), 9.25 mV at clkbuf_0__015343_ (46.548, 2.16)

The last three rows come from the project's clock-tree check, which
counts the SRAM clock pins as sinks. It passed at all three corners in
both modes::

    PASS  insertion  clk      SS    308.3 ps  limit 350.0 ps  (12837 sinks, latest u_hash/op_block[114]$_DFFE_PP_/CLK)
    PASS  skew       clk      SS     45.2 ps  limit  80.0 ps  (earliest 263.1 ps at u_record0/u_macro/clk)
    PASS  skew       scan_clk SS     45.2 ps  limit  80.0 ps  (earliest 263.1 ps at u_record0/u_macro/clk)

The SRAMs are now clocked before the registers, so the skew is set by
``u_record0`` at the early end.

5 Open
------

Setup slack at sign-off fell from 17.2 ps to 6.9 ps, on the path from
``u_ingress/hash_read[1]`` to ``u_hash/partial[1]``, and the flow's own
final extraction misses by 6.8 ps. The builder's skew rose from 24 ps to
40 ps with the macros as sinks. Equivalence, the RTL check, DRC,
LVS, the bench and the project's power-ratio and scan checks were not run
on this layout, and the whole sign-off was not repeated.

The full-load drop maps of this run, VDD left and VSS right, are kept as
``doc/ir_map.png``, drawn by ``scripts/ir_map.py`` from the ``ir/`` output
of the sign-off run of ``ir`` alone.
