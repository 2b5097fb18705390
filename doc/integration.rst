.. ============================================================================
.. integration.rst
.. Mullan-RXE notes for chip integration
.. ============================================================================

=============================
Mullan-RXE integration notes
=============================

1 Design
========

Mullan-RXE is the TLS 1.3 receive engine of one 25G lane. It sits between the
TCP offload engine, whose payload it takes on the west edge, and the NVMe DMA
engine, to which it hands plaintext on the east edge. Firmware reaches it
through an AXI4-Lite port on the south edge. The chip holds eight copies, one
per lane of its 200 GbE port. Every copy is the same hardened block,
``mullan_rxe``, in ASAP7, signed off once and placed eight times.

The ports and registers are specified in "Mullan-RXE interface", and the
structure and budgets in "Mullan-RXE specification".

2 Ports
=======

The ports are grouped by interface below. A budget applies to both directions
of its interface and counts from the mean clock arrival at the block's
registers. Every port meets a register or leaves one, with no logic between.
The block is timed with ``BUFx2_ASAP7_75t_L`` as the driver of every input and
with the loads listed.

.. table:: Interfaces

   ================ ================================================ ====== ======= ========== =====
   interface        ports                                            edge   clock   budget     load
   ================ ================================================ ====== ======= ========== =====
   ingress          ``s_axis_*`` (115 pins)                          west   clk     390 ps     5 fF
   egress           ``m_axis_*`` (130 pins)                          east   clk     480 ps     15 fF
   control          ``s_axil_*``, ``irq`` (107 pins)                 south  ctl_clk 870 ps     10 fF
   clock and phase  ``clk``, ``ctl_phase``                           SW     clk     290 ps     10 fF
   resets           ``rst_n``, ``ctl_rst_n``                         south  async   none       10 fF
   test             ``test_mode``, ``scan_en``, ``scan_in[15:0]``,   south  scan    3 ns       10 fF
                    ``scan_out[15:0]``
   ================ ================================================ ====== ======= ========== =====

The budget of 290 ps applies to ``ctl_phase``. The ingress budget assumes that
the TCP offload engine abuts the west edge, and the egress budget that the DMA
engine is one channel away. The test ports
are timed in shift mode on ``scan_clk`` (100 MHz on ``clk``) and held at 0 in
operation.

3 Clocks
========

``clk`` runs at 1.03125 GHz and enters at the pin at the southwest corner,
next to the NIC's clock generator. Its insertion delay inside the block is at
most 350 ps and its skew at most 80 ps, so that it can be balanced with the
other engines.

The AXI4-Lite port runs on ``ctl_clk``, ``clk`` divided by two inside the
block by a clock gate (insertion delay at most 420 ps). The AXI4-Lite master
must use a 515.625 MHz clock whose rising edges fall on rising edges of
``clk``. The clock generator drives ``ctl_phase`` high in exactly the ``clk``
cycles that begin at a rising edge of the master's clock and low in the
others. The block registers ``ctl_phase`` and opens its gate in the following
cycle, so every rising edge of ``ctl_clk`` falls on a rising edge of the
master's clock. A ``ctl_phase`` that is high in the other cycles puts
``ctl_clk`` in the opposite phase, and every AXI4-Lite output then changes
half a master cycle early. No reset stops ``ctl_clk`` or changes its phase.

4 Resets
========

``rst_n`` resets the core and ``ctl_rst_n`` the control port. Both are active
low, may be asserted asynchronously and are released through synchronisers
inside the block, so they need no sequencing against each other or against the
clocks. Each must be asserted for at least 8 ``clk`` cycles (4 ``ctl_clk``
cycles) with ``clk`` running.

While the core is in reset ``s_axis_tready`` and ``m_axis_tvalid`` are low,
and the core then takes about 260 cycles to mark all connections OFF. The
TCP engine sees ``s_axis_tready`` high again within 300 ``clk`` cycles after
``rst_n`` is released. While either domain is in reset the AXI4-Lite ready
outputs are low, and the port accepts transfers again within 8 ``ctl_clk``
cycles after both are released.

5 Placement on the die
======================

Each copy is placed in orientation R0, so that its clock pin stays at the
southwest corner next to the clock generator, its ingress edge faces the TCP
offload engine on the west, and its egress edge faces the channel to the DMA
engine on the east. Control and test pins are on the south edge. The block
routes signals on M1 to M7, so the chip may route over it on M8 and M9 for
power only.

The outline is a rectangle of 1.4 to 1, planned at about 215 by 155 um, and
is fixed at RTL freeze from the synthesised area. The ten SRAM macros stand in
a row along the north edge.

6 Power grid
============

The block's M8 and M9 mesh is built for package bumps at a pitch of 50 um in
both directions for each rail, with VDD and VSS offset by 25 um in x and y.
Sign-off feeds each rail only at the M9 strap points under each bump's 16 um
pad. Every copy must therefore be placed with its origin on the same bump
grid, at the offset for which it was signed off, so that its M9 straps lie
under the bumps.

Static IR drop inside the block is held to 2.4% per rail at full load, which
is 3% at 1.25 times full load. This is the block's own share, measured from
the M9 strap points down to the cells. The drop in the package and the bumps
is the chip's and is not included.

7 Hand-off views
================

``make views`` builds the views below from the routed database of the
block into ``build/views/VARIANT``, one corner's Liberty in each session of
the layout tool. The SRAM macros are the kit's ``fakeram`` models, which carry no
layout and only typical power figures, so every view that includes them rests
on an abstract and its power figures are estimates.

.. table:: Hand-off views

   ========== ======================================================================
   view       content
   ========== ======================================================================
   GDS        layout merged with the kit's standard cells, macros as abstracts
   LEF        abstract with pins on their edges, M1 to M7 blocked, M8 and M9 power
   Liberty    timing model of the ports, per corner (SS, TT, FF) in mode func
   netlist    Verilog of the routed block, scan chains and clock tree included
   SPEF       parasitics of the routed block, from the platform's extraction rules
   SDC        constraints of the block by mode (func, shift)
   ========== ======================================================================

8 Firmware sequences
====================

8.1 Rules
---------

Firmware reads STATUS.busy as 0 before every write of CMD, and writes every
operand of a command before its CMD write. After a control reset the data
registers are back at their reset values, so a command whose CMD write had not
been made, a key update included, must be repeated from its first register
write. Completion is seen as STATUS.busy falling, or as IRQ_STATUS.done with
its enable set. STATUS.error and STATUS.aborted then give the outcome.

8.2 Connection setup
--------------------

1. Write KEY0 to KEY3, SUBKEY0 to SUBKEY3 (H = E(K, 0)) and IV0 to IV2.
2. Write RSEQ_LO and RSEQ_HI with the sequence number of the next record,
   TCP_SEQ with the TCP sequence number at which the next segment starts with
   that record's header, and PDU_SEQ with that of the next PDU's first byte.
3. Write CMD with opcode 1 (SETUP) and the connection, and wait for busy to
   fall.

If the next segment does not start at TCP_SEQ, the connection goes to SEARCH
and resynchronises as below.

8.3 Resynchronisation
---------------------

1. On ``irq`` with IRQ_STATUS bit 0 set, read CAND_INFO and CAND_SEQ, then
   write CAND_INFO to remove the entry.
2. If the candidate at CAND_SEQ is a record header in the stream that the
   host has received raw, write TCP_SEQ with CAND_SEQ, RSEQ with that
   record's sequence number and PDU_SEQ with the TCP sequence number of a PDU
   header after it. Otherwise wait for the next report.
3. Write CMD with opcode 3 (CONFIRM) and wait for busy to fall.
4. If STATUS.error is set, or CAND_INFO showed an overflow, write CMD with
   opcode 5 (READ) and take the candidate from RD_STATE and RD_CAND_SEQ
   instead.

Decryption starts at the first record header after the confirm has taken
effect. If RD_STATE.pdu_stale is set afterwards, PDU_SEQ had already passed,
and the PDU position is found again at the next confirm or setup.

8.4 Key update
--------------

A KeyUpdate record ends with a record-end beat with tag status 3, and the
connection is then in TRACK with the next record header as its candidate
(reason 2).

1. Write KEY0 to KEY3, SUBKEY0 to SUBKEY3 and IV0 to IV2 with the new
   traffic keys, then CMD with opcode 4 (REKEY).
2. Confirm the candidate as in section 8.3, with RSEQ 0.

The engine cannot see a key update in bytes that leave raw. If one ends while
a confirm is pending, the first decrypted record fails its tag and the
connection returns to TRACK at its end in nearly every case. Firmware then
loads the new key and confirms again.
