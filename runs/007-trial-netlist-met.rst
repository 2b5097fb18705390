007 Trial netlist after the record tracker changes
==================================================

The RTL as it stood at 21:14 synthesised to 69,527 cells and 14,043
registers, in 10,556 um2 of cells, which fills the fixed outline to 53.1%.
The synthesis estimate met the clock with 11 ps to spare, against a miss
of 172 ps in run 006. The settings are those of run 004.

1 Result
--------

The table compares the placed design with run 006, both at the slow corner
with ideal clocks and placement parasitics.

========================  ============  ============
Figure                    Run 006       Run 007
========================  ============  ============
Setup WNS, clk            -72.7 ps      0.2 ps
Setup TNS                 -4,875.5 ps   0
Failing endpoints         168           0
Hold WNS (ideal)          6.6 ps        6.2 ps
Cells after placement     72,961        73,469
SLVT share                13.8%         10.4%
Cell area, utilisation    22,327 um2    22,524 um2, 57%
Global route overflow     9             13 (tightest gcell 105%)
========================  ============  ============

The placed design meets the target of -48 ps. The worst path is now the
read of ``u_record1`` into ``u_record/position``, 19 levels after the
macro's clock-to-output::

    Startpoint: u_record1/u_macro (clocked by clk)
    Endpoint: u_record/position[14]$_DFFE_PP_
      915.37   data arrival time
      -30.00   clock uncertainty
      -24.13   library setup time
        0.19   slack (MET)

2 Risks
-------

The clock is ideal here. The macro's clock passes a clock gate in its
wrapper, so the tree may clock it later than the flops of the record
tracker, and this path then loses what the macro's clock gains. The
equivalence check of this netlist through global placement passed
(``make ci-flow``). Clock tree, routing and hold repair were not run.
