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
structure and budgets in "Mullan-RXE specification". The chip team places,
powers, clocks and times the block from the hand-off views of section 8 and
from these notes.

These notes are for release 1.5 of the block. Release 1.5 mends four
faults of release 1.4's RTL and its shift-mode constraints, and is placed
and routed anew in the outline, pins and grid of releases 1.2 to 1.4
(section 11). The figures come from layout run 026.

Every table that gives figures of the layout is written by ``make
integration-tables`` from the files of one layout run and its sign-off, and
names that run. A figure marked (est.) rests on the SRAM model (section 10.1).

2 Ports
=======

2.1 Interfaces
--------------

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
engine is one channel away. The test ports are timed in shift mode on
``scan_clk`` (100 MHz on ``clk``) and held at 0 in operation.

2.2 Pin map
-----------

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Each pin is a rectangle at the outline, one track wide and 0.084 um deep, on
M4 at the west and east sides and on M5 at the south side. The north side has
no pins.

3 Clocks
========

3.1 Clock pin and phase
-----------------------

``clk`` runs at 1.03125 GHz and enters at the pin at the southwest corner,
next to the NIC's clock generator. Its insertion delay inside the block must
stay within 350 ps and its skew within 80 ps.

The AXI4-Lite port runs on ``ctl_clk``, ``clk`` divided by two inside the
block by a clock gate (insertion delay within 420 ps). The AXI4-Lite master
must use a 515.625 MHz clock whose rising edges fall on rising edges of
``clk``. The clock generator drives ``ctl_phase`` high in exactly the ``clk``
cycles that begin at a rising edge of the master's clock and low in the
others. The block registers ``ctl_phase`` and opens its gate in the following
cycle, so every rising edge of ``ctl_clk`` falls on a rising edge of the
master's clock. A ``ctl_phase`` that is high in the other cycles puts
``ctl_clk`` in the opposite phase, and every AXI4-Lite output then changes
half a master cycle early. No reset stops ``ctl_clk`` or changes its phase.

.. include:: integration_tables.rst
   :start-after: .. begin clock-pins
   :end-before: .. end clock-pins

3.2 Insertion delay
-------------------

The chip balances its clock tree at the ``clk`` pin of each copy against the
other engines. ``ctl_clk`` and ``scan_clk`` are derived from the same pin
inside the block and need no pin of their own. The port budgets of section 2.1
count from the mean arrival at the block's registers, so to keep them the
chip's tree must deliver ``clk`` to each copy's pin earlier than to the
registers of the TCP offload engine and the DMA engine by that mean arrival,
at every corner.

.. include:: integration_tables.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

4 Resets
========

``rst_n`` resets the core and ``ctl_rst_n`` the control port. Both are active
low, may be asserted asynchronously and are released through synchronisers
inside the block, so they need no sequencing against each other or against the
clocks. Each must be asserted for at least 8 ``clk`` cycles (4 ``ctl_clk``
cycles) with ``clk`` running.

``s_axis_tready`` falls as ``rst_n`` falls, and the AXI4-Lite readies as
``ctl_rst_n`` falls, so no transfer is accepted at a clock edge after the
fall; ``m_axis_tvalid`` is low from the first ``clk`` edge after it, or from
the second when the fall comes too close before the first. The
core then takes about 260 cycles to mark all connections OFF, and the TCP
engine sees ``s_axis_tready`` high again within 300 ``clk`` cycles after
``rst_n`` is released. In a core reset the AXI4-Lite readies fall at the
first ``ctl_clk`` edge after ``rst_n`` falls, or at the second when the fall
comes too close before the first, and stay low until the core is out of
reset. The port accepts transfers again within 8 ``ctl_clk`` cycles after
both domains are released. The reset pins reach only the clear pins of the two
synchronisers, whose flip-flops are the kit's ``DFFASRHQNx1``; the paths
from the pins are bounded to 300 ps in both SDCs.

5 Placement on the die
======================

5.1 Orientation and origin
--------------------------

Each copy is placed in orientation R0, so that its clock pin stays at the
southwest corner next to the clock generator, its ingress edge faces the TCP
offload engine on the west, and its egress edge faces the channel to the DMA
engine on the east. The ten SRAM macros stand in a row along the north edge,
flush with it. The outline is a rectangle of about 1.4 to 1, fixed at RTL
freeze, and its size is given with the pin map.

The block's power mesh was signed off for one bump pattern (section 6.1).
Every copy must therefore be placed with its origin at the same offset from
the chip's bump grid, and two copies can only stand a whole number of bump
pitches apart.

5.2 Halo and keep-outs
----------------------

The block uses M1 to M7 for its cells and signals up to the outline, and its
own M8 and M9 mesh covers it. The chip must keep the rules below around every
copy.

.. table:: Keep-outs around the block

   ==================== ============================================================
   where                rule
   ==================== ============================================================
   over the block       no chip wiring on M1 to M7
   over the block       on M8 and M9, only the bumps and their vias onto the
                        block's M9 straps, at the positions of section 6.1
   around the outline   a placement halo of 1 um on every side, free of chip cells,
                        because the block's cells, rails and macros may reach the
                        outline
   west, south, east    no chip blockage on the pin layer within the halo, so that
                        every chip wire runs straight onto its pin on its track
   bump pads            where a pad reaches past the outline (section 6.1), the
                        neighbour leaves that area to it
   ==================== ============================================================

The halo is the one that the block keeps around its own SRAM
macros. The TCP offload engine can stand at the halo's edge, which is the
abutment that the ingress budget assumes.

The table below gives what the layout has at each edge, from which the halo
follows.

.. include:: integration_tables.rst
   :start-after: .. begin edges
   :end-before: .. end edges

5.3 Spare cells
---------------

Release 1.5, like releases 1.3 and 1.4, is a new layout and holds no spare
cells. Release 1.2's 2,808 spares belonged to the layout of releases 1.1
and 1.2, into which the functional ECOs placed them. A later fix to release 1.5
needs a functional ECO on its routed layout (``make eco-functional``, which can add the same
spare clusters) or a new layout.

6 Power grid
============

6.1 Bumps and supply pins
-------------------------

M1 and M2 carry the rails, M5 and M6 the core straps, M7 a coarse mesh, and M8
and M9 the mesh under the bumps. Each rail's bumps form a square grid, with
the VDD and VSS grids offset by half a pitch in x and in y, and each bump
lies over an M9 strap of its rail and an M8 strap crossing it. Sign-off feeds
each rail only at the M9 strap under each bump's pad, so the chip's bumps must
stand exactly at the positions below.

.. include:: integration_tables.rst
   :start-after: .. begin bumps
   :end-before: .. end bumps

6.2 Static drop
---------------

The chip's budget for static drop is 3% of the supply per rail at 1.25 times
full-load power, from the bumps to the cells. Static drop is proportional to
current, so the block's share at 1.25 times full load is 1.25 times its drop
at full load. Sign-off holds the block's own drop, from the M9 strap points
under the bumps to the cells, to 2.4% per rail at full load. What the block
does not use is left for the levels above it, the chip's grid, the bumps and
the package.

.. include:: integration_tables.rst
   :start-after: .. begin drop
   :end-before: .. end drop

7 Power
=======

The power corner is SS at 0.63 V and 100 C. Full load is the testbench's
workload run of back-to-back 64-byte segments on alternating connections, the
idle run keeps the clock running with no traffic and no SRAM enabled, and the
quarter-load run sends one connection at 25% of line rate. Standard-cell power
is the total less the macros'. The activity comes from a simulation of the
routed netlist without delays, so glitches in the S-boxes' and the GHASH
multiplier's XOR trees are in none of the figures, whose real switching
power is higher ("Mullan-RXE specification", section 14.9).

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

8 Hand-off views
================

``make views`` builds the views below from the routed database of the
block into ``build/views/VARIANT``, one corner's Liberty in each session of
the layout tool, and then reads every view back with the tool that
consumes it. It fails on a view that cannot be read or on a broken port
budget.

.. table:: Hand-off views

   ============================== ================================================================
   file                           content
   ============================== ================================================================
   ``mullan_rxe.gds``             layout merged with the kit's standard cells, macros as abstracts
   ``mullan_rxe.lef``             abstract: signal pins of section 2.2, the M8 and M9 straps as
                                  supply pins, M1 to M7 blocked over the outline, M8 and M9
                                  blocked between the straps
   ``mullan_rxe_SS.lib``, TT, FF  timing model of the ports in mode func, one corner a session
   ``mullan_rxe_SS_clocks.tcl``   mean clock arrival at the registers per corner, from which the
                                  port budgets count
   ``mullan_rxe.v``               Verilog of the routed block, scan chains and clock tree included
   ``mullan_rxe_SS.spef``, TT, FF parasitics of the routed block by OpenRCX, as sign-off extracts
                                  them. The rules hold one model, so the three files are the same
   ``mullan_rxe_func.sdc``,       constraints of the block by mode, the shift one with its port
   ``mullan_rxe_shift.sdc``       delays at this layout's mean clock arrival
   ============================== ================================================================

The read-back reads the GDS with KLayout and checks its top cell and
outline, links the netlist with its SPEF and SDC, places the abstract in a
test top with ``place_macro`` and routes a net to every pin, and times the
test top against the port budgets of section 2.1 at each corner, one
corner a session, with the port driver and loads of that section and a
propagated clock. The GDS reaches 25 nm past the north and south edges of
the outline (the edge rows' rails and the pin wires), so the chip keeps at
least that much clear of it. The block must be placed with ``place_macro``
on the chip's tracks, because at an arbitrary offset its M4 pins leave the
tracks and lose their access points.

The abstract, the Liberty files of the three corners, the netlist and the
SDC of both modes of release 1.5 are committed in ``views/`` with their
generator (``make views`` and ``make views-commit``), and sign-off's
``rebuilt`` check finds them equal to the views built from the signed-off
layout. The GDS (about 110 MB) and the SPEF (about 139 MB a corner) are
built by ``make views`` and not committed.

9 Firmware sequences
====================

9.1 Rules
---------

Firmware reads STATUS.busy as 0 before every write of CMD, and writes every
operand of a command before its CMD write. After a control reset the data
registers are back at their reset values, so a command whose CMD write had not
been made, a key update included, must be repeated from its first register
write. Completion is seen as STATUS.busy falling, or as IRQ_STATUS.done with
its enable set. STATUS.error and STATUS.aborted then give the outcome.

9.2 Connection setup
--------------------

1. Write KEY0 to KEY3, SUBKEY0 to SUBKEY3 (H = E(K, 0)) and IV0 to IV2.
2. Write RSEQ_LO and RSEQ_HI with the sequence number of the next record,
   TCP_SEQ with the TCP sequence number at which the next segment starts with
   that record's header, and PDU_SEQ with that of the next PDU's first byte.
3. Write CMD with opcode 1 (SETUP) and the connection, and wait for busy to
   fall.

If the next segment does not start at TCP_SEQ, the connection goes to SEARCH
and resynchronises as below.

9.3 Resynchronisation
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

9.4 Key update
--------------

A KeyUpdate record ends with a record-end beat with tag status 3, and the
connection is then in TRACK with the next record header as its candidate
(reason 2).

1. Write KEY0 to KEY3, SUBKEY0 to SUBKEY3 and IV0 to IV2 with the new
   traffic keys, then CMD with opcode 4 (REKEY).
2. Confirm the candidate as in section 9.3, with RSEQ 0.

The engine cannot see a key update in bytes that leave raw. If one ends while
a confirm is pending, the first decrypted record fails its tag and the
connection returns to TRACK at its end in nearly every case. Firmware then
loads the new key and confirms again.

10 Estimates and limits
=======================

10.1 Figures on the SRAM model
------------------------------

The SRAM macros are the kit's ``fakeram`` models. Their Liberty gives the
typical corner alone, with typical power figures, and their abstract carries
no layout. Slack on the paths to and from the macros, their power, the static
drop that this power causes and the clock arrival at their pins are therefore
estimates at every corner. Sign-off counts each macro for the drop at a fixed
figure in addition to its Liberty power (2.5 mW for a 256x128, 1.5 mW for a
256x64).

.. include:: integration_tables.rst
   :start-after: .. begin estimates
   :end-before: .. end estimates

10.2 Known limits
-----------------

The limits below were found by the runs of releases 1.0 to 1.5 and are
not in the generated table, which lists only sign-off's items.

- The setup slack inside the block is 8.1 ps at SS and the hold slack
  8.2 ps at FF (run 026). Timing the block flat inside the chip can read
  hold a few picoseconds worse than the block alone.
- The clock slew is held to 80 ps at SS at every pin of the tree (77.0 ps
  at a leaf buffer, run 026) and sign-off's 60 ps at TT at the sinks.
- The input hold figures of the Liberty views assume the port driver of
  section 2.1. With ``BUFx2_ASAP7_75t_L`` the read-back of the views gives
  20.3 ps of hold at the ingress inputs at SS and 10.9 ps at FF (run 026;
  release 1.4: 35.6 and 15.1 ps), since the new layout pads fewer input
  paths. An input driven by a faster cell must be checked at the top.
- In shift mode the hand-off SDC leaves ``test_mode`` to its port delays
  rather than holding it at 1, because the timer passes no clock edge
  through a gate whose test enable is held at 1; the chip's shift-mode
  timing must do the same to time the registers behind the gates.
- The layout reaches 23 nm past the north and south edges of the outline
  (edge rails and pin wires), inside the halo of section 5.2.
- Every figure on the SRAM macros is an estimate (section 10.1).

.. include:: integration_tables.rst
   :start-after: .. begin limits
   :end-before: .. end limits

11 Changes from release 1.4 to 1.5
==================================

Release 1.5 mends four faults of release 1.4's RTL and its shift-mode
constraints ("Mullan-RXE interface", sections 3.3 and 5.5), and is placed
and routed anew in the outline, floorplan, pins and power grid of
releases 1.2 to 1.4. The abstract LEF is byte for byte theirs, which
sign-off's ``rebuilt`` check holds. The changes that reach the chip are
listed below.

.. table:: Release 1.5 against release 1.4

   ================================ =================================================================
   item                             release 1.5
   ================================ =================================================================
   outline, pins, supply pins       unchanged (abstract LEF)
   resets                           asserted asynchronously: the readies fall with the reset pin
                                    (section 4), where they fell at the third edge after it
   egress                           the 1 to 4 bytes of an implausible record header held from an
                                    earlier segment leave as one raw beat of their own, where they
                                    were lost; a record before an empty record passes its tag
   shift-mode SDC                   ``test_mode`` left to its port delays (section 10.2)
   clock tree                       new; the trunk is three tracks wide; insertion delay per corner
                                    in section 3.2
   scan chains                      16 chains of 889 and 890 flops (14,234 flops); the seven flops
                                    with an asynchronous clear are on no chain
   timing views                     new Liberty files at SS, TT and FF, a new netlist and SDC of
                                    both modes
   power                            section 7; the drop map is new (section 6.2)
   spare cells                      none (section 5.3)
   ================================ =================================================================


12 Changes from release 1.3 to 1.4
==================================

Release 1.4 changes the RTL for power, without a change at the ports
("Mullan-RXE specification", section 11.1, fifth change), and is placed
and routed anew in the outline, floorplan, pins and power grid of
releases 1.2 and 1.3. The chip team can put it in place of either release
without any change on its side; the abstract LEF is byte for byte theirs,
which sign-off's ``rebuilt`` check holds. The changes that reach the chip
are listed below.

.. table:: Release 1.4 against release 1.3

   ================================ =================================================================
   item                             release 1.4
   ================================ =================================================================
   outline, orientation, halo       unchanged; the abstract LEF is byte for byte release 1.3's
   pins and pin order               unchanged (abstract LEF)
   supply pins, straps and bumps    unchanged (abstract LEF, the same grid script)
   function, registers, firmware    unchanged at the ports: the twelve bench runs give the same
                                    port values at every clock edge as release 1.3's RTL
   clock tree                       new: 376 clock gates (release 1.3: 421), a ``BUFx24`` at the
                                    trunk's entry and a ``BUFx16f`` at its centre; insertion delay
                                    per corner in section 3.2; the clock slew stays within 80 ps at
                                    every pin at SS. The second build (run 025) has a new tree and
                                    new views from the same placement; run 024's views are replaced
   scan chains                      the same 16 chains of 889 and 890 flops, in a new order that
                                    follows the clock tree; the order is in the views' netlist
   timing views                     new Liberty files at SS, TT and FF, a new netlist and SDC of
                                    both modes
   power                            section 7; the drop map is new (section 6.2)
   spare cells                      none (section 5.3)
   ================================ =================================================================


13 Changes from release 1.2 to 1.3
==================================

Release 1.3 has release 1.2's RTL and function. It is placed and routed
anew in release 1.2's outline, floorplan, pins and power grid, with wider
clock gates, root cells by load behind them and a slower leaf slew aim,
for lower power ("Mullan-RXE specification", sections 12.1 and 14). The
chip team can put it in place of release 1.2 without any change on its
side; the abstract LEF is byte for byte release 1.2's, which sign-off's
``rebuilt`` check holds. The changes that reach the chip are listed below.

.. table:: Release 1.3 against release 1.2

   ================================ =================================================================
   item                             release 1.3
   ================================ =================================================================
   outline, orientation, halo       unchanged; the abstract LEF is byte for byte release 1.2's
   pins and pin order               unchanged (abstract LEF)
   supply pins, straps and bumps    unchanged (abstract LEF, the same grid script)
   function, registers, firmware    unchanged (release 1.2's RTL)
   clock tree                       new: 411 bank clock gates of up to 128 registers in place of 663
                                    of up to 32, with small trees behind the wider ones; insertion
                                    delay per corner in section 3.2
   timing views                     new Liberty files at SS, TT and FF, a new netlist and SDC of
                                    both modes
   power                            lower in each window (section 7); the drop map is new
                                    (section 6.2)
   spare cells                      none (section 5.3)
   ================================ =================================================================

14 Changes from release 1.1 to 1.2
==================================

Release 1.2 mends three faults of the candidate reports (design review,
section 4). It was made by a functional ECO on the routed layout of release
1.1, which was rebuilt from its commit and found identical to run 020's
("Mullan-RXE specification", section 11.5). Every cell of release 1.1
stands where it stood, and sign-off's ``frozen`` check compares the
placement, pins, pin order, outline, clock tree and ports of release 1.2
with release 1.1's. An earlier build of release 1.2 (run 021), a new
placement in release 1.1's outline, is replaced by this one; its views are
not to be used. The changes that reach the chip are listed below.

.. table:: Release 1.2 against release 1.1

   ================================ =================================================================
   item                             release 1.2
   ================================ =================================================================
   outline, orientation, halo       unchanged, checked by ``frozen``
   pins and pin order               unchanged, checked by ``frozen``; the abstract LEF is byte for
                                    byte the one of release 1.1
   supply pins, straps and bumps    unchanged
   clock pins and clock tree        unchanged, checked by ``frozen``; no cell of the tree changed
                                    or moved; 10 added registers join existing leaves and two added
                                    clock gates, with 40 registers behind them, join the leaf of the
                                    report registers' gates
   function                         the reports of one connection keep their stream order when
                                    another connection's report comes while one waits; a READ
                                    between the two segments of a header after a flagged record
                                    gives the reason-2 candidate; a READ, REKEY or rejected command
                                    inside a flagged record no longer makes it end as application
                                    data ("Mullan-RXE interface", section 5.4)
   timing views                     new Liberty files at SS, TT and FF, a new netlist and shift
                                    SDC; the func SDC is unchanged
   spare cells                      release 1.1's 2,808, none used (section 5.3)
   ================================ =================================================================

Firmware needs no change. A report can now also be lost, with the overflow
flag, when a report comes while two wait, and a report lost between a read
of CAND_INFO and the write that removes the head leaves no flag. Firmware
that must not miss a candidate also READs the connections that it
resynchronises ("Mullan-RXE interface", section 5.4).

15 Changes from release 1.0 to 1.1
==================================

Release 1.1 was made by a functional ECO on the signed-off layout of
release 1.0, which was rebuilt from its commit and found identical to run
019's. Every cell of release 1.0 that the fix does not need stands where it
stood, and sign-off's ``frozen`` check compares the layout of release 1.1
with that of release 1.0. The changes that reach the chip are listed below.

.. table:: Release 1.1 against release 1.0

   ================================ =================================================================
   item                             release 1.1
   ================================ =================================================================
   outline, orientation, halo       unchanged
   pins and pin order               unchanged, checked by ``frozen``; the abstract LEF is byte for
                                    byte the one of release 1.0
   supply pins, straps and bumps    unchanged
   clock pins and clock tree        unchanged, checked by ``frozen``; no cell of the tree changed
                                    or moved
   function                         a record that is not application data, followed by an
                                    implausible header or a gap, is reported and searched as the
                                    interface says ("Mullan-RXE interface", sections 5.2 and 5.4)
   held commands                    the 200-cycle bound counts from the later of the CMD write and
                                    the last beat of a partly accepted segment of the connection
                                    ("Mullan-RXE interface", section 7)
   timing views                     new Liberty files at SS, TT and FF and a new netlist and shift
                                    SDC; the func SDC is unchanged
   spare cells                      2,808 spare cells in 216 clusters (section 5.3)
   ================================ =================================================================

Firmware needs no change for the fix. The reports of one connection now
enter the candidate queue in the order of its byte stream in every case,
and firmware that needs a deadline for a held command writes CMD while no
segment of the connection is partly accepted.
