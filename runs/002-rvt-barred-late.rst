002 RVT barred in the cell list
===============================

Run 001 left 51,239 of 71,051 cells in RVT, and the worst path ran
through them. This run placed the same netlist with ``*_ASAP7_75t_R``
added to the flow's cell list.

The floorplan log shows the same swap as before, because the flow's
repair at the floorplan runs ahead of the stage that applies the cell
list::

    [INFO RSZ-0051] Resized 59232 instances: 1251 up, 0 up match, 0 down, 57981 VT

The placed design still held 42,287 RVT cells, and the later stages, now
without RVT, sized fewer cells up. The table compares the two runs on one
netlist.

======  ==========  ===========  ===========
Run     WNS (ps)    TNS (ps)     RVT cells
======  ==========  ===========  ===========
001     -49.5       -162.7       51,239
002     -92.6       -1,332.0     42,287
======  ==========  ===========  ===========

The cell list has to be in force before the floorplan's repair (run 004).
