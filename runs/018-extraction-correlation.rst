018 Flow parasitics correlated with sign-off
============================================

On the routed layout of run 016 the flow's final report read a setup WNS of
-7.2 ps at the slow corner, where sign-off read +15.4 ps. Run 014 showed
the same gap (-6.2 against +15.3 ps), and the repair round of run 015
acted on it. Both sides were compared on the same layout, net by net and
path by path, and the estimates that repair uses before extraction were
compared with sign-off's parasitics as well.

1 Method
--------

Sign-off extracts the layout once with OpenRCX and the platform's rules,
after setting the cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7), and reads that SPEF at every corner. The flow's
final report extracts with the router's own extractor and the same rules
file. Each SPEF was timed in its own openroad session with exactly one
corner loaded, the committed SDC read against the built tree and clocks
propagated. With sign-off's SPEF this gave sign-off's figures exactly
(+15.41 ps setup at SS, +9.37 ps hold at FF).

``scripts/rc_compare.py`` does the comparison, and ``make rc-compare``
runs it on a final DEF, the flow's SPEF and sign-off's. The check fails
when the total capacitance or resistance of all signal nets, or of all
clock nets, is more than 3% from sign-off's, when that of the nets that
run mostly on one layer (200 nets or more) is more than 8% from it, or
when the 200 worst setup ends at SS or hold ends at FF differ by more than
3 ps on average or 8 ps on one end. The estimates were timed on the final
netlist in the router after a new global route, so that both sides hold
the same cells.

2 Cause
-------

The router's extractor reads more capacitance than OpenRCX from the same
rules, and the excess falls on the lower layers. Resistance agrees within
2%. The table gives the ratio of the router's figure to sign-off's for the
75,050 signal nets and 1,660 clock nets, grouped by the layer that holds
60% or more of a net's wire.

==============  ======  ==========  =========  =========  =========
nets            count   C median    C total    R median   R total
==============  ======  ==========  =========  =========  =========
signal, all     75,050  1.18        1.096      0.98       0.983
mostly M2       19,851  1.25        1.261      0.98       0.979
mostly M3       24,309  1.19        1.147      0.98       0.982
mostly M4       5,156   1.10        1.097      0.98       0.984
mostly M5       1,939   1.09        1.084      0.99       0.992
mostly M6       1,070   1.03        1.021      0.99       0.988
mostly M7       257     0.99        0.981      0.99       0.990
mixed           22,468  1.15        1.093      0.98       0.982
clock, all      1,660   1.19        1.098      0.98       0.979
==============  ======  ==========  =========  =========  =========

A least-squares fit of each net's total to its routed length on each
layer gives the capacitance per um below. The router's extractor also
charges 15.8 ohm for each via where sign-off charges 16.3, and both give
the same wire resistance.

=====  ===============  ================  =====
layer  router (fF/um)   sign-off (fF/um)  ratio
=====  ===============  ================  =====
M2     0.248            0.199             1.24
M3     0.141            0.126             1.12
M4     0.190            0.177             1.07
M5     0.152            0.139             1.10
M6     0.162            0.161             1.01
M7     0.147            0.151             0.97
=====  ===============  ================  =====

Timed with one corner and the committed SDC, the router's SPEF alone moves
the slow corner's setup WNS from +15.41 to -7.27 ps (TNS -23.4 ps). On
sign-off's 200 worst setup ends it reads 13.1 ps less slack on average and
23.7 ps less at most. Hold at the fast corner moves by 0.4 ps on average
and 1.7 ps at most. The way the final report loads the parasitics adds
almost nothing, as the router's own timer shows with both corners loaded
and the SDC that the flow wrote::

    router's SPEF, read once                     slow setup  -7.20  fast hold  9.60
    router's SPEF, read_spef -corner for each    slow setup  -7.20  fast hold  9.60
    sign-off's SPEF, read_spef -corner for each  slow setup  15.66  fast hold  9.37

Reading the SPEF once or for each corner makes no difference in the
router, and loading the second corner moves setup by 0.25 ps. Derates are
the SDC's on both sides (5% on cells and nets, 10% on the SRAMs). The
extraction options ``-cc_model 10 -context_depth 5`` (OpenRCX's
defaults) and ``-context_depth 2``, and the router's older extraction
versions, all left its capacitance at 1.07 times sign-off's or more.

The estimates that repair uses before routing take the platform's layer
values, which are slower than sign-off's extraction. Against the fitted
values the platform's M2 is 40% more resistive and M4 17%, M3 and M5 are
22 to 24% more capacitive, and unrouted clock wires are priced at
51 ohm/um where M5 has 19. The stock stage scripts load the platform's
values again at every stage, so only the tree stage saw the M5 clock value
that ``flow/pre_cts.tcl`` sets.

3 Fix
-----

``flow/layer_rc.tcl`` is now the flow's ``LAYER_PARASITICS_FILE``, which
every stage reads in place of the platform's file. It sources the
platform's values through ``SET_RC_TCL`` and then sets M2 to M7 to the
fitted values, unrouted signal wires to the mean of those layers over run
016's routed wire (21.2 ohm/um, 0.157 fF/um) and clock wires to M5. The
resistance of M8 and M9 for drop analysis stays. The via values remain
the platform's, which equal sign-off's cut resistances.

``flow/final_rc.tcl`` runs after the stock final report. It keeps the
router's SPEF as ``6_final_router.spef`` and has openroad extract the
final DEF with OpenRCX (``flow/open_extract.tcl``, with the cut
resistances of the layer file and ``RCX_RULES``). Each corner then reads
the result with ``read_spef -corner``, the worst slack of each corner is
printed, and the final metrics are written again. Run by hand on the
layout of run 016, the hook printed::

    final_rc: slow  setup WNS    15.66  hold WNS    26.95
    final_rc: fast  setup WNS   248.94  hold WNS     9.37
    final_rc: setup TNS      0.00  hold TNS      0.00

The extraction took 71 s, and its SPEF equals sign-off's byte for byte
apart from the date line.

4 Agreement
-----------

The table gives the worst slack and the difference from sign-off on its
200 worst setup ends at SS, all on the layout and netlist of run 016.

=============================  ========  =========  ==========  =========
parasitics                     WNS (ps)  mean (ps)  worst (ps)  deviation
=============================  ========  =========  ==========  =========
sign-off, OpenRCX              +15.41    0          0           0
final, router's extraction     -7.27     -13.14     -23.67      4.77
final, OpenRCX (fix)           +15.41    0          0           0
global route, platform values  +10.07    -14.11     -30.75      8.62
global route, fitted values    +14.94    -3.73      +25.15      9.70
placement, platform values     -13.53    -11.03     -54.56      10.69
placement, fitted values       +4.63     +4.38      +35.41      10.74
=============================  ========  =========  ==========  =========

On the router's SPEF ``make rc-compare`` fails on the capacitance of
signal and clock nets and on setup, and it passes on OpenRCX's. With the
capacitance of sign-off's nets that run mostly on M2 raised by 15%, which
moves the total of all signal nets by only 0.7%, it failed on those nets::

    FAIL  signal M2 nets: capacitance ratio 1.150 is more than 8% from 1
    FAIL  clock M2 nets: capacitance ratio 1.150 is more than 8% from 1

Over the 5,000 worst setup ends the estimate at global route read 20.2 ps
less slack than sign-off on average with the platform's values and 8.3 ps
less with the fitted ones. At placement the figures are -14.9 and +4.4 ps.
A global route counts more wire than the router lays (830,940 um at run
016's global route, 678,449 um routed), so its estimate stays on the slow
side. The scatter of single paths, about 9 ps, belongs to the estimate and
did not change with the values. Hold on sign-off's 200 worst hold ends at
FF read 0.50 ps more slack on average at global route with the platform's
values and 0.35 ps with the fitted ones (12.7 and 9.1 ps at most, WNS
+9.82 and +9.66 ps against +9.37).

The layout was taken again to global route with the new settings
(variant ``rc``, four threads). The table compares its repairs with those
of run 016.

==================================  ===========  ===========
figure                              run 016      rc
==================================  ===========  ===========
repair at placement (resized, buf)  14, 17       6, 6
setup buffers at the tree stage     635          230
buffers removed there               978          465
hold buffers at the tree stage      2,363        2,818
hold buffers at global route        1,446        1,192
cells resized at global route       1,298        1,433
design area at global route (um2)   22,571       22,554
setup WNS at global route (ps)      +24.12       +16.69
==================================  ===========  ===========

5 Not checked
-------------

The variant ``rc`` has not been routed or signed off, so the effect of the
settings on the final slack, the cell count and power is not known. The
fitted values come from one layout and may need a new fit after large
changes to the layer mix. The repair round (``flow/eco.tcl``) and the
hand-off views (``flow/views.tcl``) still extract with the router. The
round can be driven by OpenRCX's SPEF through ``ECO_SPEF``, but its own
before-and-after comparison stays on the router's figures. The hook was
run by hand on copies of run 016's results, with a stand-in for the stock
``report_metrics``, and not yet inside the flow.
