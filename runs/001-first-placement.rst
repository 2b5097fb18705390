001 First placement of the full netlist
=======================================

The first full synthesis of the RTL gave 65,782 cells, of which 13,625 are
registers and 1,868 are clock gates, in 10,114 um2 of cells beside
10,534 um2 of macros. The outline derived from it at 52% and 1.4:1 is
237.168 x 167.400 um. The netlist was placed through detailed placement
with scan flops, sixteen chains and the clock gates' test enables on
``test_mode``.

1 Result
--------

Timing below is at the slow corner with ideal clocks, placement
parasitics, 5% derates and the specification's uncertainties.

=====================  ==========
Figure                 Value
=====================  ==========
Setup WNS, clk         -49.5 ps
Setup TNS              -162.7 ps
Failing endpoints      17
Hold WNS (ideal)       9.7 ps
Global route overflow  0
Cell area              22,123 um2
Utilisation            56%
=====================  ==========

The worst path runs inside the record tracker, 26 levels from
``u_record/rseq[9]`` to ``u_record/continuing``::

    u_record/rseq[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   84.67
    _113422_/Y (AND2x2_ASAP7_75t_R)  fanout 20           374.45
    _115378_/Y (AO32x1_ASAP7_75t_R)                      440.45
    ...
    u_record/continuing$_DFFE_PP_/D                      959.65
    slack (VIOLATED)                                     -49.47

2 Cause
-------

The flow's repair at the floorplan, run before any wire exists, swapped
57,981 cells to another threshold (RSZ-0051), which left 51,239 RVT,
11,322 LVT and 8,490 SLVT cells after placement. The late half of the
worst path is RVT, and an RVT AO32 takes 66 ps where the LVT one takes
about 50.

3 Fix
-----

RVT is barred in the layout flow until power recovery after closure, as
the plan intends (run 002).
