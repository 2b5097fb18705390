004 Cell list in force at the floorplan's repair
================================================

A hook ahead of the floorplan (``flow/dont_use.tcl``) applies the flow's
cell list, RVT included, before the floorplan's repair. That repair then
sizes cells up and moves the latest ones to SLVT, and no cell to RVT. The
netlist is the synthesis of the RTL at 66,179 cells and 13,555 registers,
whose synthesis timing estimate was already 115 ps short of the clock.

Run 005 placed the same netlist with RVT open, as in run 001, to compare
the two settings on one netlist.

======  ====================  ==========  ===========  ======  ======
Run     RVT                   WNS (ps)    TNS (ps)     RVT     SLVT
======  ====================  ==========  ===========  ======  ======
005     open                  -208.4      -59,888.5    57,873  9,673
004     barred from the       -57.1       -4,035.6     11      9,313
        floorplan on
======  ====================  ==========  ===========  ======  ======

The 11 RVT cells are the clock gates that the RTL places. SLVT is 13% of
the instances, under the limit of 35%. Global routing of the placed design
shows no overflow, with M6 the fullest layer at 36%.

The worst paths of run 004 are set by the RTL, listed by the units that
they join::

    u_record   u_record     98 ends  -57.1 ps  42 levels
    u_record1  u_record      5 ends  -55.5 ps  21 levels  (macro read)
    u_context  u_ctl_bridge  3 ends  -35.8 ps  27 levels
    u_ingress  u_ingress     6 ends  -31.0 ps  32 levels
    u_context  u_context     3 ends  -29.0 ps  32 levels
    u_ingress  u_hash      151 ends  -26.7 ps  27 levels

This setting is the flow's from now on. Power recovery to RVT is left for
after closure. Clock tree, routing and hold were not run.
