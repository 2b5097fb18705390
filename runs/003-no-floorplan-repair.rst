003 No timing repair at the floorplan
=====================================

This run removed the synthesis buffers at the floorplan in place of the
flow's timing repair there (``REMOVE_ABC_BUFFERS = 1``), so that no cell
changes threshold before placement. The netlist was a newer synthesis of
the RTL (65,296 cells), so only the cell mix compares directly with run
001.

All cells stayed LVT but for 9,313 SLVT cells that timing-driven global
placement and port buffering chose. Without the sizing that the
floorplan's repair does, the deep paths of the record tracker, the PDU
unit and ingress missed by up to 106 ps::

    u_ingress  u_context   8 ends  -106.4 ps  26 levels
    u_record   u_record   99 ends   -86.3 ps  28 levels
    u_pdu      u_pdu       9 ends   -83.6 ps  34 levels

The floorplan's repair is kept, with the cell list in force ahead of it
(run 004).
