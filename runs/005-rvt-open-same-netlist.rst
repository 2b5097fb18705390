005 RVT open, on the netlist of run 004
=======================================

This run repeated run 004 with the settings of run 001 (RVT open, no hook
ahead of the floorplan), to see the effect of the threshold choice on one
netlist. The floorplan's repair moved 57,873 cells to RVT, and the placed
design missed by 208 ps with a TNS of -59.9 ns, against -57.1 ps and
-4.0 ns in run 004. The worst paths ran through RVT cells between the
record tracker and ingress (38 levels) and inside the GHASH multiplier::

    u_record  u_ingress  18 ends  -138.6 ps  38 levels
    u_hash    u_hash    128 ends  -133.1 ps  18 levels

The result confirms the choice of run 004.
