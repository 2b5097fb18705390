006 Trial netlist through detailed placement
============================================

The RTL as it stood at 19:47 synthesised to 67,187 cells and 13,642
registers, in 10,283 um2 of cells, which fills the outline of the first
synthesis to 52.4%. The synthesis estimate missed the clock by 172 ps, on
a path from ``u_record/count[1]`` to ``u_record/rseq[63]``. The netlist was
placed with the settings of run 004.

1 Result
--------

The figures below are at the slow corner with ideal clocks and placement
parasitics.

========================  ============
Figure                    Value
========================  ============
Setup WNS, clk            -72.7 ps
Setup TNS                 -4,875.5 ps
Failing endpoints         168
Hold WNS (ideal)          6.6 ps
Cells after placement     72,961
SLVT share                13.8%
Cell area, utilisation    22,327 um2, 56%
Global route overflow     9 (tightest gcell 105%)
Scan chains               16 of 851 to 853 flops
========================  ============

The target for the trial netlist, -48 ps, is missed by 25 ps. The failing
endpoints are grouped below by the units that their paths join::

    from       to          ends  worst ps  levels
    u_record   u_record      98     -72.7      38
    u_pdu      u_pdu          3     -71.4      31
    u_ingress  u_context      8     -70.1      31
    u_record1  u_record       3     -60.2      18   macro read
    u_ingress  u_ingress      7     -44.6      33
    u_context  u_context      2     -42.7      35
    u_record   u_ingress      4     -14.9      36
    u_hash     u_hash         1     -11.4      23
    u_ingress  u_hash        42     -10.8      28

2 Cause
-------

Every failing path is one cycle of deep logic in the RTL, with no wire
or placement fault behind it. The worst runs 38 levels from the record
tracker's ``pointer`` through a ripple of AOI21 and OAI21 cells into a
select that fans out to all 64 bits of ``rseq`` through two BUFx12f
stages. The other record tracker paths (``aux``, ``remain``,
``position``) and ``u_pdu/seek_distance`` are of the same kind, and
``u_record/position`` also takes the read data of ``u_record1`` in the
same cycle.

3 Fix
-----

The paths above need a register stage or a select computed a cycle
earlier in the RTL, the record tracker's first. The flow settings stay
as they are. Clock tree, routing and hold repair were not run.
