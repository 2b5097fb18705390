017 Rate of short records
=========================

The interface promises 16 bytes every 5 cycles for records of 7 bytes of
content and more, but the small run gave 5.275 cycles per 16 bytes, and an
unbroken run of records with 7 bytes of content gave 5.98. The GHASH bound
of the specification was 4.97 at that length, so cycles were lost beside
the folds.

1 Account
---------

A scratch copy of the testbench in ``build/rtl_rate/scratch`` counted, in
the measured window of the record-rate cases, what every unit did in each
cycle. The counts per record on commit 789f379 are below, with the same
counts after the third attempt.

=============================================  ==========  ==========  ==========  ==========
cycles per record                              7 bytes     7 bytes     16 bytes    16 bytes
                                               789f379     attempt 3   789f379     attempt 3
=============================================  ==========  ==========  ==========  ==========
whole record                                   11.23       8.44        14.92       11.71
ingress, ``s_axis_tready`` low                 7.47        4.66        10.05       6.84
record tracker, header and body regions        5.52        5.56        6.76        6.77
record tracker, held by a keystream request    4.02        2.33        7.54        4.33
record tracker, held by a full beat FIFO       1.21        0.08        0.00        0.00
keystream ring, entries                        2.17        2.19        3.31        3.32
keystream ring, busy cycles                    7.23        7.30        11.03       11.07
GHASH, header folds                            3.02        1.01        3.02        1.01
GHASH, ciphertext and lengths folds            6.03        6.08        8.93        8.95
GHASH, idle while H and Y are read             0.90        0.41        1.17        0.64
GHASH, idle at a stage read                    0.43        0.08        0.65        0.04
GHASH, idle while the packer gathers           0.51        0.45        0.79        0.49
GHASH, idle on a lone tag or write-back        0.34        0.42        0.36        0.58
GHASH packer, held by the operation register   2.58        0.18        3.87        1.20
decrypt, held for keystream or tag result      1.87        2.35        2.08        3.90
=============================================  ==========  ==========  ==========  ==========

The GHASH unit was binding. Three of its folds per record went to the
header block, whose 40 bits fit one chunk of 43, and it stood idle for 2.2
to 3.0 cycles per record. Most of that came at segment starts, where every
segment of the two-connection pattern changes connection. There the stage
read waited for the previous segment's stage write, the packer needed two
more cycles before its first operation, and only that operation started the
read of H and Y. Within a segment the packer, with one operation register, could
not gather the next block while an operation waited for the multiplier. The
record tracker was not the cause. Its waits on keystream requests are
back-pressure, because decrypt trails GHASH and the requested blocks stay
reserved in the decrypt FIFO (keystream room 0 in 3.9 of the 4.0 cycles at
7 bytes).

A trace of one segment start at 16 bytes on commit 789f379 shows the
multiplier idle from cycle 952 to 956. In it ``seg``, ``ld`` and ``st`` mark
the segment start, the load of the partial block and the stage read, ``op``
and ``k`` the operation register and its kind (0 none, 1 header, 4 tag),
``lnow`` and ``lw`` the read of H and Y, ``ex``, ``bh`` and ``ms`` an
operation taken, one taken behind a fold and a multiply start, and ``by``,
``dn`` and ``wn`` the multiplier busy, done and writing Y back::

    T   950 seg1 ld0 st0 | op1 k0 | lnow0 lw0 ex0 bh1 ms0 by1 dn0 wn0
    T   951 seg1 ld0 st1 | op0 k0 | lnow0 lw0 ex0 bh0 ms0 by1 dn0 wn0
    T   952 seg0 ld1 st0 | op0 k0 | lnow0 lw0 ex0 bh0 ms0 by0 dn1 wn1
    T   953 seg0 ld0 st0 | op0 k0 | lnow0 lw0 ex0 bh0 ms0 by0 dn0 wn0
    T   954 seg0 ld0 st0 | op1 k4 | lnow1 lw0 ex0 bh0 ms0 by0 dn0 wn0
    T   955 seg0 ld0 st0 | op1 k4 | lnow0 lw1 ex0 bh0 ms0 by0 dn0 wn0
    T   956 seg0 ld0 st0 | op1 k4 | lnow0 lw0 ex1 bh0 ms0 by0 dn0 wn0
    T   957 seg0 ld0 st0 | op1 k1 | lnow0 lw0 ex1 bh0 ms1 by0 dn0 wn0

2 Attempts
----------

All three attempts change ``rtl/mrx_ghash.sv``, and the first also
``rtl/mrx_clmul.sv``. A copy of each attempt's RTL was kept in
``build/rtl_rate/a1_rtl`` to ``a3_rtl``. Each attempt was run with ``make
sim`` (twelve runs, ``SIM_DIR=build/rtl_rate/tb`` while ``rtl/`` held it,
or another ``SIM_DIR`` with ``RTL_FILES`` set to its copy), ``make -f
Makefile -f scripts/rate.mk record-rate SIM_DIR=build/rtl_rate/tb`` while
``rtl/`` held it, ``signoff run signoff/mullan_rxe.toml -j 4 --only
lock,design,bench,coverage,mutants``, the lint command below and ``make
synth THREADS=4`` on its copy.

1. Header block in one fold. ``mrx_clmul`` takes a ``single`` input that
   stops it after the first fold, and the folder moves the header's 40 bits
   up by 86 degrees into the highest chunk. This applies when W >= 40, so
   at F = 4 the header keeps four folds. The input defaults to 0, which
   keeps the unit bench of ``mrx_clmul`` as it is. Effect: the 16-byte
   records went from 6.12 only to 5.96, because the two folds saved were
   spent waiting for the packer.
2. Segment starts. The stage read of a new segment goes ahead of the
   previous segment's stage write, which waits a cycle in ``partial`` (the
   old order holds for the same connection), and H and Y of the new segment
   are read as soon as the operation register is empty. Effect: 5.38 at 16
   bytes and 5.22 at 17, every other length below 5.0.
3. Spare operation register. The packer writes a second operation while
   the first waits, and the operation register loads from the spare. The
   register's compare of its connection with the folder's is kept as a
   register as before. Effect: every length passes, 4.80 at 16 bytes being
   the highest.

Attempt 3 is kept. With it the ring is busy for 11.07 of the 11.71 cycles of
a 16-byte record, so the ring and not GHASH now sets the rate there.

3 Sweep
-------

``make -f Makefile -f scripts/rate.mk record-rate SIM_DIR=build/rtl_rate/tb
RATE_DIR=build/rtl_rate/rate_N`` gave the cycles per 16 bytes below, for
commit 789f379 (``rate_base``) and the three attempts (``rate_a1`` to
``rate_a3``).

=======  ========  =========  =========  =========
content  789f379   attempt 1  attempt 2  attempt 3
=======  ========  =========  =========  =========
7        5.979     5.295      4.712      4.467
8        5.814     5.159      4.588      4.297
9        5.687     5.133      4.530      4.292
10       5.098     4.132      3.655      3.655
11       5.422     5.011      4.402      4.160
12       5.273     4.914      4.306      4.040
13       5.180     4.875      4.280      4.049
14       4.978     4.632      4.084      3.741
15       4.993     4.801      4.211      3.998
16       6.120     5.960      5.380      4.803
17       5.988     5.811      5.224      4.684
18       5.676     5.429      4.828      4.436
19       5.741     5.553      4.964      4.491
20       5.637     5.488      4.899      4.433
21       5.515     5.407      4.788      4.340
22       5.380     5.226      4.637      4.214
23       5.351     5.204      4.577      4.217
24       5.237     5.114      4.502      4.120
25       5.151     4.988      4.371      4.046
26       4.740     4.463      4.024      3.706
27       4.971     4.849      4.231      3.931
28       4.861     4.770      4.159      3.892
29       4.811     4.682      4.093      3.868
30       4.720     4.607      4.030      3.751
31       4.712     4.579      3.963      3.810
32       5.518     5.425      4.817      4.434
33       5.461     5.384      4.747      4.355
34       5.205     5.047      4.475      4.273
35       5.291     5.205      4.557      4.227
36       5.178     5.088      4.483      4.173
37       5.101     5.014      4.397      4.096
38       5.030     4.922      4.341      4.064
39       4.950     4.850      4.229      4.063
40       4.922     4.815      4.245      4.037
48       5.211     5.138      4.519      4.324
64       5.037     5.013      4.370      4.303
100      4.591     4.568      4.173      4.173
300      4.219     4.219      4.010      4.010
=======  ========  =========  =========  =========

Lengths above 5.0 were 26 on commit 789f379, 21 after attempt 1, 2 after
attempt 2 and none after attempt 3. Every run of the sweep passed its
output check. The sweep takes about 15 s.

4 Bench, coverage and mutants
-----------------------------

All twelve runs passed on each attempt. The measured figures were:

================================  ========  =========  =========  =========
figure                            789f379   attempt 1  attempt 2  attempt 3
================================  ========  =========  =========  =========
``cycles_per_block`` (workload)   4.176     4.176      4.160      4.160
``small_cycles_per_block``        5.275     5.055      4.526      4.211
================================  ========  =========  =========  =========

The sign-off command passed its function checks on every attempt, with
``--out build/rtl_rate/so_1`` to ``so_3``. Attempts 1 and 2 were run from
copies of the working folder that held their RTL
(``build/rtl_rate/tree_a1`` and ``tree_a2``), where the lock check had no
locked copy to compare and was not applicable. Attempt 3 ran in the working
folder and passed the lock check too.

============================  =====================  =====================  =====================
check                         attempt 1              attempt 2              attempt 3
============================  =====================  =====================  =====================
design                        14 of 14               14 of 14               14 of 14
bench                         15 of 15               15 of 15               15 of 15
line coverage                 99.37% (1906 of 1918)  99.43% (1910 of 1921)  99.43% (1931 of 1942)
branch coverage               98.91% (998 of 1009)   98.91% (1002 of 1013)  98.92% (1003 of 1014)
mutants, all (bar 85%)        27 of 30, 90%          26 of 30, 86.7%        27 of 30, 90%
mutants, control (bar 70%)    18 of 20, 90%          17 of 20, 85%          17 of 20, 85%
============================  =====================  =====================  =====================

One survivor of the control draw lies in the new logic::

    note: survivor 90 (control): rtl/mrx_ghash.sv:476: u_hash.pack_loading stuck at 1 in
    'pack_started | pack_loading', in the logic of u_hash.preload

With it a preload may also start while no segment is in the packer. That
only adds reads of H and Y, so no output of the bench can show it. The one
new branch that the runs do not reach is the stage read that waits for a
write-back of the same connection (``mrx_ghash.sv`` line 269), which needs
two segments of one connection in a row with the packer's forwarding
cleared by a command. The unit benches of ``mrx_clmul`` (``make
unit-clmul-3 unit-clmul-4 UNIT_BUILD=build/rtl_rate/unit``) still pass,
since they leave ``single`` at its default. A scratch count over the whole
idle run gave the same GHASH macro accesses with attempt 3 as on commit
789f379 (45 reads of H and Y, 87 stage reads and writes). The clock gates of
``mrx_record.sv`` and ``mrx_axil.sv`` are not touched.

5 Synthesis and lint
--------------------

``make synth SYNTH_DIR=build/rtl_rate/synth_N THREADS=4`` on commit
789f379 (``synth_base``) and on each attempt (``synth_a1``, ``synth_a2``,
and ``synth`` for attempt 3) gave the figures below. The estimate lines are
the worst internal path and the worst path to an output port of
``estimate.txt``.

===============================  ==========  ==========  ==========  ==========
figure                           789f379     attempt 1   attempt 2   attempt 3
===============================  ==========  ==========  ==========  ==========
cells                            66,625      66,793      67,379      68,045
registers                        14,043      14,043      14,044      14,187
area, um2                        20,356.3    20,404.9    20,413.6    20,497.2
worst slack, ideal clocks, ps    -238.7      -137.1      -304.4      -275.3
estimate, internal, ps           +6.3        +7.7        -2.0        +6.9
estimate, output port, ps        -21.8       -21.1       -23.7       -29.1
===============================  ==========  ==========  ==========  ==========

Attempt 3 adds 1,420 cells (2.1%) and 144 registers, most of them the spare
operation register. Its estimate of the worst internal path is 0.6 ps
better than on commit 789f379, but the other two worst figures are worse,
on paths whose logic the change leaves alone::

    Endpoint u_record/continuing$_DFFE_PP_/D, slack -275.2756
    Path from u_egress/out_valid$_SDFFE_PP0P_/QN to m_axis_tvalid: ... slack -29.086

On commit 789f379 the worst ideal-clock path ended in the GHASH packer
(``u_hash/partial[87]``, -238.7 ps). A scratch synthesis that also reported
the worst endpoint of each unit gave, for the GHASH unit, -238.7 ps on
commit 789f379 and -79.1 ps with attempt 3 (``u_clmul/accumulator[7]`` from
``fetched``), and for the record tracker -142.7 and -275.3 ps. The output
port path differs by the load on the ``out_valid`` flop, whose inverted
output synthesis now also takes into the egress stall logic. Synthesis gives
the same netlist for the same input, so these moves come from its global
choices on a changed design and not from a rerun.

``verilator --lint-only -Wall`` on ``rtl/*.sv``, ``rtl/models/*.sv`` and the
kit's ``asap7sc7p5t_SEQ_RVT_TT_220101.v`` gives the same 67 warnings on
every attempt as on commit 789f379, all of them on lines that the change
does not touch or in the kit's cell file.

6 Not checked
-------------

The layout, the equivalence proof, the gate-level runs, power and the
four-state run were not run on the changed RTL. Only ROUND_UNITS = 3 was
simulated at the top level. At F = 4 the header keeps its four folds, but
the stage read, the preload and the spare register are in use there too and
were not simulated. The sweep was seen to fail on commit 789f379 for lengths
above 5.0, and its branches for a failed run and for a missing figure were
not seen to fail. Section 8 of "Mullan-RXE interface" still names 16 bytes
of content as an exception at 5.05 cycles per 16 bytes, which no longer
holds. The estimate's worst output-port slack and the ideal-clock worst
slack are worse than on commit 789f379, as above.
