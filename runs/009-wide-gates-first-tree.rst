009 Wider clock gates and the first clock tree
==============================================

Synthesis now groups register enables into gates of up to 32 bits
(``-max_bits 32``), and the egress registers that drive the ``m_axis``
ports keep their enable multiplexers. The netlist was taken through the
clock tree and global routing as flow variant ``route``.

1 Synthesis
-----------

The table compares the netlist of run 007 with the new one and with a
trial that gated the egress registers as well.

==========================  ============  ============  =================
Figure                      Run 007       This run      Egress gated too
==========================  ============  ============  =================
Cells                       69,527        67,337        66,620
Clock gates (LVT)           1,988         645           648
Cell area                   20,875 um2    20,426 um2    20,361 um2
Estimate, worst slack       +11.1 ps      -23.3 ps      -21.2 ps
==========================  ============  ============  =================

The gate count falls as expected, but the estimate no longer meets the
clock. Its worst paths in both new netlists are the egress outputs, from
``u_egress/out`` through one inverter to ``m_axis_conn``::

    Path from u_egress/out[54]$_SDFFE_PP0P_/QN to m_axis_conn[7]:
      starts at 0.000, arrives at 95.628, is needed at 72.374, slack -23.254

The time that the estimate leaves these paths after the launch fell from
105 ps to 73 ps in both new netlists, so the miss does not come from a
gate on the egress registers, and keeping their multiplexers costs 2 ps
in the estimate. The cause inside the estimate was not found. The placed
and routed design times these ports against the built tree, and they
meet there (run 010).

2 Clock tree
------------

The tree was built of ``BUFx12f`` cells, estimated on M5 with its skew
bounded to 50 ps. The SRAM clock pins were taken off their wrapper gates
before the tree and joined again after it, and the wrapper gates were
built as leaves of the register tree. The builder reported a latency of
286 to 309 ps with 22 ps of skew at the registers.

The SRAMs were then clocked far later than the registers. Each wrapper
gate is an RVT ``ICGx1``, and alone it drove the macro's clock pin of
25 fF and the wire up to it::

    u_record1/u_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)          204.50
    u_record1/u_gate/u_icg/GCLK  load 29.23  slew 188.93     289.55   (fast corner)
    u_record1/u_macro/clk (fakeram_256x128)                  299.62

    Clock clk
     585.80 source latency u_stage0/u_macro/clk ^
    -270.30 target latency u_hash/partial[100]$_DFFE_PP_/CLK ^

Hold repair answered the late macro clocks with chains of nine buffers
on write-data pins such as ``u_record1/u_macro/wd_in[121]``, and placed
20,130 hold buffers in all.

3 Fix
-----

The clock hook now sizes each wrapper gate up to an LVT ``ICGx4`` before
the tree is built. Run 010 repeats the tree with it. The table compares
the two trees at global route, but for the macro clock of run 010, which
is taken from its final layout.

==========================  ============  ============
Figure                      ICGx1 (RVT)   ICGx4 (LVT)
==========================  ============  ============
Latency at the registers    286-309 ps    304-328 ps
Latest macro clock, slow    586 ps        393 ps
Hold buffers                20,130        15,690
Setup WNS, global route     +18.1 ps      +14.6 ps
==========================  ============  ============
