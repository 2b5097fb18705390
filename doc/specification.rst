.. ============================================================================
.. specification.rst
.. Mullan-RXE block specification
.. ============================================================================

=============================
Mullan-RXE specification
=============================

1 Design
========

Mullan-RXE is the receive engine of one 25G lane of a storage NIC. It takes
TCP payload from the TCP offload engine, decrypts TLS 1.3 records with
AES-128-GCM, checks each record's tag, delineates the NVMe/TCP PDUs in the
plaintext, checks their header and data digests (CRC32C) and hands the
plaintext to the NVMe DMA engine with the PDU type, PDU offset, digest status
and tag status beside each beat. The state of 256 connections is kept in ten
single-port SRAM macros. Firmware loads keys, sets up connections and confirms
resynchronisation through a 32-bit AXI4-Lite port.

The block runs at 1.03125 GHz (969.697 ps), the lane rate of 25.78125 Gb/s
divided by 25, in ASAP7 with the kit's ``fakeram_256x128`` and
``fakeram_256x64`` macros. It contains about 50,000 instances and is hardened
flat as the level ``mullan_rxe``. The chip holds eight copies, one per lane of
its 200 GbE port, so the block is signed off once and placed eight times.

What is seen at the ports and registers is given in "Mullan-RXE interface".
This specification gives the structure behind it, its budgets and the rules
that settle the cases where requests meet.

2 Units
=======

A segment enters on the west edge. The record tracker splits it into record
headers, ciphertext, the inner content type byte and tags, and its ciphertext
waits in a FIFO while the keystream ring computes the counter blocks. The
decrypt stage XORs ciphertext with keystream, the GHASH unit hashes the header
and the ciphertext, and the PDU unit parses and checks the plaintext before the
egress stage on the east edge. Each unit reads the contexts that it owns when
a segment reaches it and writes them back when the segment leaves it.

The units are listed below in data-flow order. Each module is in a file of
its own, and all but the top carry the prefix ``mrx_``.

.. table:: Units and modules

   ================= ========================================== ====================================================
   unit              modules                                    function
   ================= ========================================== ====================================================
   top               ``mullan_rxe``                             ports, unit instances, SRAM wrappers
   clocks and resets ``mrx_clkrst``                             ctl_clk gate, reset synchronisers, test-mode overrides
   ingress           ``mrx_ingress``                            skid buffer, segment boundaries, gap check,
                                                                ciphertext FIFO
   context           ``mrx_context``                            macro port arbitration, forwarding, in-flight table,
                                                                control accesses
   record tracker    ``mrx_record``                             header parse, byte classes, nonce and counter,
                                                                keystream requests, J0
   resync            ``mrx_resync``                             header search, candidate queue, confirm
   keystream ring    ``mrx_aes_ring``, ``mrx_aes_round``,       ROUND_UNITS round units with on-the-fly key
                     ``mrx_sbox``                               expansion
   GHASH             ``mrx_ghash``, ``mrx_clmul``               128 x W carryless multiply folded over F cycles,
                                                                tag compute and compare
   decrypt           ``mrx_decrypt``                            XOR, staging of the cut block, stripping of headers,
                                                                tags and the type byte
   PDU               ``mrx_pdu``, ``mrx_crc32c``                common header parse, PDU offset and type, HDGST and
                                                                DDGST
   egress            ``mrx_egress``                             beat splitting, sidebands, status-only beats,
                                                                output register
   control           ``mrx_axil``, ``mrx_ctl_bridge``           AXI4-Lite slave and registers, request transfer to
                                                                the core clock
   wrappers          ``mrx_sram_256x128``, ``mrx_sram_256x64``, macros, ICG cells, synchronisers, flop FIFOs
                     ``mrx_clock_gate``, ``mrx_reset_sync``,
                     ``mrx_fifo``
   ================= ========================================== ====================================================

A round unit performs one AES-128 round in two cycles: sixteen composite-field
S-boxes, ShiftRows as wiring, MixColumns (bypassed in round 10), AddRoundKey
and one key-expansion step with four more S-boxes. The register cut lies inside
the S-boxes after the GF(2^4) inversion, because a whole round is about 23
gate levels, about 1.2 ns at SS in LVT, against the period of 969.7 ps. Every
ring slot carries its block's state, round key, round number and tag, so
blocks of different connections mix freely. The round, the key expansion and
the S-box follow "An innovative lightweight cryptography system for
Internet-of-Things ULP applications" (section 3.2) and the compact AES-128
paper in the ASM Science Journal, volume 21(2) (section IV.B).

GHASH multiplies ``X = Y xor C`` by the connection's subkey H in F cycles with
a 128 x W partial product, W = ceil(128 / F), and accumulates in a one-cycle
loop. A record takes n + 2 folds: the five header bytes as additional data
first, its n ciphertext blocks, and the lengths block last. The tag is E(K, J0)
XOR the hash, and E(K, J0) is computed by the ring in the segment that holds
the record's last ciphertext byte.

3 Pipeline and latency
======================

The first beat of a segment passes the stages below. Cycles are counted from
the edge at which ``s_axis_tready`` and ``s_axis_tvalid`` accept the beat, and
the figures hold without contention (a free ring slot, no hold at ingress and
``m_axis_tready`` high).

.. table:: Latency from ingress to egress

   ================================== ====== ============
   stage                              cycles in cycle
   ================================== ====== ============
   ingress register                   1      1
   record parse and context address   1      2
   macro read                         2      3 to 4
   counter block and ring entry       1      5
   ring, ten rounds of two cycles     20     6 to 25
   XOR with ciphertext                1      26
   PDU parse and digest               1      27
   egress register                    1      28
   ================================== ====== ============

The stages add up to 28 cycles. The budget is held at 29 so that timing
closure may add one pipeline register, which leaves 3 cycles to the limit of
32 cycles ("Mullan-RXE interface", section 8). A third register stage in the
round unit would add 10 cycles and is not possible.

4 Throughput and sizing
=======================

4.1 Keystream ring
------------------

The ring has 2N slots for N = ROUND_UNITS round units, and a block stays in it
for 20 cycles. A new block may enter at any unit whose incoming slot is free,
so the ring delivers 2N blocks every 20 cycles, one block every 10/N cycles.
That is 5.0 cycles a block at N = 2 and 3.33 at N = 3.

The target of 16 bytes every 5 cycles allows 20 cycles for a 64-byte segment.
A segment whose ciphertext does not start on a block boundary touches five
counter blocks. The first of them was already computed for the connection's
previous segment, but the staging macros hold that block's ciphertext and not
its keystream, so the block is computed again. A segment that ends a record
also needs E(K, J0). Because the tag and the next header take 21 of its 64
bytes, such a segment holds at most 43 bytes of ciphertext, which touch at
most five counter blocks. The worst 64-byte segment therefore needs six ring
entries.

.. table:: Ring cycles for a 64-byte segment

   ============================================ ======= =======
   segment                                      N = 2   N = 3
   ============================================ ======= =======
   continuing ciphertext, five blocks           25.0    16.7
   ends a record, five blocks and E(K, J0)      30.0    20.0
   allowed by the target                        20.0    20.0
   ============================================ ======= =======

N = 2 misses the target on unaligned segments. N = 3 meets it, with no
margin in the worst case.

4.2 GHASH
---------

The fold count F is 4 for N = 2 and 3 for N = 3, and each fold takes a chunk
of W = ceil(128 / F) bits of X. A record with c bytes of content has c + 1
bytes of inner plaintext, so n = ceil((c + 1) / 16) ciphertext blocks. The
header block starts on a zero hash and holds 40 bits, so it needs one fold
when W >= 40. At F = 3 a record therefore takes 3n + 4 GHASH cycles (one for
the header, three for each ciphertext block and three for the lengths
block), and at F = 4 it takes 4 (n + 2). On the wire the record takes
c + 22 bytes (header 5, type byte 1, tag 16), for which the target allows
5 (c + 22) / 16 cycles. At F = 3 the hash keeps up when
16 (3n + 4) <= 5 (c + 22).

This holds for every record with at least 7 bytes of content (24 bytes of
record length). The margin is smallest at 16 bytes of content, where two
ciphertext blocks take 10 cycles against 11.875, and it grows by 2 cycles
with every further 16 bytes. At 7 bytes the record takes 7 cycles against
9.06. The rest of the margin is taken by the cycles of section 4.3. Records
shorter than 24 bytes are alerts and key updates, which leave the fast path
(section 9.3).

4.3 Record rate
---------------

Short records are limited by the GHASH unit and the keystream ring, and not
by the record tracker. Beside its folds, the GHASH unit spends cycles at
every segment start, where it reads the connection's partial block from the
stage macros and H and Y from the context macros, and while its packer
gathers the bytes of the next block. With 64-byte segments of two
alternating connections every segment changes connection, which gives 0.45
segment starts per record at 7 bytes of content and 0.59 at 16 bytes.

The GHASH unit works as follows, and none of these steps changes an output:

1. The header block is multiplied in one fold when W >= 40. The folder
   moves its 40 bits up by (F - 1) W degrees into the highest chunk, and
   ``mrx_clmul`` stops after that fold.
2. A segment start reads the stage macros ahead of the previous segment's
   write-back, which waits one cycle in the partial block register. The two
   keep their order when they are for the same connection.
3. H and Y of a new segment are read as soon as the operation register is
   empty, before the segment's first operation arrives.
4. A spare operation register lets the packer form the next operation while
   the first one waits for the multiplier.

The account below gives the cycles per record in the record-rate runs of
section 4.5, from the first to the last accepted ingress beat, for the
design before these steps (commit 789f379) and with them. The units overlap,
so only the GHASH rows add up to the cycles per record. A ring entry keeps
the ring busy for 3.33 cycles.

.. table:: Cycle account per record

   ============================================ ========= ========= ========= =========
   item                                         7 bytes   7 bytes   16 bytes  16 bytes
                                                before    after     before    after
   ============================================ ========= ========= ========= =========
   cycles per record                            11.23     8.44      14.92     11.71
   cycles per 16 bytes                          5.98      4.47      6.12      4.80
   ingress, ``s_axis_tready`` low               7.47      4.66      10.05     6.84
   record tracker, header regions               1.54      1.55      1.53      1.54
   record tracker, body regions                 3.98      4.01      5.23      5.23
   record tracker, context loads                0.47      0.48      0.61      0.61
   record tracker, held by a keystream request  4.02      2.33      7.54      4.33
   record tracker, held by a full beat FIFO     1.21      0.08      0.00      0.00
   keystream ring, entries                      2.17      2.19      3.31      3.32
   keystream ring, busy cycles                  7.23      7.30      11.03     11.07
   GHASH, header folds                          3.02      1.01      3.02      1.01
   GHASH, ciphertext and lengths folds          6.03      6.08      8.93      8.95
   GHASH, idle while H and Y are read           0.90      0.41      1.17      0.64
   GHASH, idle at a stage read                  0.43      0.08      0.65      0.04
   GHASH, idle while the packer gathers         0.51      0.45      0.79      0.49
   GHASH, idle on a lone tag or write-back      0.34      0.42      0.36      0.58
   GHASH packer, held by the operation register 2.58      0.18      3.87      1.20
   decrypt, held for keystream or tag result    1.87      2.35      2.08      3.90
   ============================================ ========= ========= ========= =========

Before the change the GHASH unit was binding. It spent three folds on the
header and 2.2 (7 bytes) to 3.0 (16 bytes) idle cycles per record, most of
them at segment starts, and its packer stood behind the single operation
register. The record tracker's waits were back-pressure from it. Decrypt
trails GHASH, so the keystream blocks that the tracker had requested stayed
reserved in the decrypt FIFO until GHASH had passed their beats. With the
change the ring is busy for 11.07 of the 11.71 cycles of a 16-byte record
and binds there, and the GHASH unit folds for 9.96 of them. At 7 bytes
both stay below 87%. The change adds 1,420 cells (2.1%), most of them in
the spare operation register.

4.4 Sizing parameter
--------------------

ROUND_UNITS is planned at 3 and stays a parameter with the values 2 and 3. The
cell counts below are estimates per unit after synthesis, before scan, the
clock tree and repair buffers.

.. list-table:: Cell estimate by ROUND_UNITS
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - N = 2
     - N = 3
   * - keystream ring, two stages a round
     - 8,800
     - 13,200
   * - GHASH, 128 x 32 (F = 4) or 128 x 43 (F = 3)
     - 9,300
     - 12,500
   * - PDU and CRC32C
     - 3,000
     - 3,000
   * - record tracker and resync
     - 3,000
     - 3,000
   * - ingress and ciphertext FIFO
     - 3,500
     - 3,500
   * - context manager
     - 3,000
     - 3,000
   * - decrypt and egress
     - 3,500
     - 3,500
   * - control
     - 2,000
     - 2,000
   * - total estimate
     - 36,100
     - 43,700
   * - cells after the first synthesis (registers)
     - 57,177 (12,999)
     - 65,782 (13,625)

The first synthesis of the complete RTL (commit 1c766a7, at SS with
registers kept by name) gave the counts in the last row. The estimate
left out the registers that synthesis keeps for the equivalence checks
and the forwarding registers of each unit, so both counts are about 50%
above it. N = 2 is the value nearer 50,000 instances, but at N = 2 the
ring delivers a block every 5 cycles with no room for the recomputed cut
block and E(K, J0), and the datapath measured 6.13 cycles per 16 bytes on
64-byte segments of two alternating connections, against the limit of 5.0.
N = 3 is therefore the only value that meets the throughput goal, and
ROUND_UNITS is 3. Scan, the clock tree and repair add about 10% more
(72,961 cells after placement in layout run 006).

4.5 Measured figures
--------------------

The testbench's full-load run prints ``FIGURE cycles_per_block``: the cycles
from the first to the last accepted ingress beat, times 16, over the TCP
payload bytes accepted (record headers and tags included). The source is
always valid, ``m_axis_tready`` is high and records are 64 bytes to 16 KB
long. The limit is 5.0, and the sign-off limits carry it as
``bench_cycles_per_block``.

The small run and the record-rate runs print ``FIGURE
small_cycles_per_block``, measured in the same way over 64-byte segments of
two alternating connections. In the small run the records hold 7 to 30
bytes of content. ``make record-rate`` writes one case per content length
with ``model/rate_cases.py``, every record of that length, for 7 to 40, 48,
64, 100 and 300 bytes, and fails when a length gives more than 5.0.

5 Memories
==========

5.1 Macros
----------

The ten macros are listed below. Each is single-port with a registered read,
and its output is unknown in any cycle after one without ``ce_in``. Every
wrapper gates the macro clock with ``ce_in`` through an ICG, since the kit's
Liberty charges every clock edge and idle requires that no SRAM be active.

.. table:: Context macros

   ============================= ================ ======= =========================================== ==================
   instance                      kit cell         bits    contents per connection                     user
   ============================= ================ ======= =========================================== ==================
   ``u_key``                     fakeram_256x128  128     AES key                                     keystream ring
   ``u_subkey``                  fakeram_256x128  128     hash subkey H                               GHASH
   ``u_record0``                 fakeram_256x128  128     IV, candidate TCP sequence number           record tracker
   ``u_record1``                 fakeram_256x128  128     record and resync state                     record tracker
   ``u_ghash``                   fakeram_256x128  128     partial hash, or the hash once the lengths  GHASH
                                                          block is in
   ``u_pdu0`` to ``u_pdu2``      fakeram_256x64   192     PDU state                                   PDU unit
   ``u_stage0``, ``u_stage1``    fakeram_256x64   128     the 16 bytes of the block, header or tag    GHASH, decrypt
                                                          that the last segment cut
   ============================= ================ ======= =========================================== ==================

Flip-flops hold only the contexts of the segments in flight. The macros have
no bit-write mask, so a word is written whole, and a field that two units
change must not share a word with the other unit's fields. The record tracker
writes ``u_record0`` only when it finds a candidate, so the IV in the same
word stays as firmware wrote it.

5.2 Fields
----------

The fields that the connection state needs are listed below with their
widths, which follow from "Mullan-RXE interface". Fields that are never needed
at the same time share bits, and the packing is set by the RTL.

.. table:: Record tracker fields

   =============================================================== =====
   field                                                           bits
   =============================================================== =====
   IV                                                              96
   candidate TCP sequence number                                   32
   connection state                                                2
   expected TCP sequence number of the next segment                32
   bytes left in the record body (0 in a header)                   15
   record length L in a DECRYPT body, the state of a split header, 15
   or confirm pending in TRACK
   record sequence number, count from the candidate, or the last   64
   four bytes of the search
   =============================================================== =====

The fields take all 256 bits. A split header needs only its count of bytes
seen and its first length byte, because its type and version bytes are
checked as they arrive. In TRACK the record length is not needed, since the
bytes left suffice to follow the records. The block counter follows from the
record length and the bytes left, so it is not stored. In TRACK the sequence field holds the count from the candidate until
a confirm is accepted, and RSEQ plus the count from then on.

.. table:: PDU unit fields

   ======================================================= =====
   field                                                   bits
   ======================================================= =====
   PDU offset, or PDU_SEQ while the position is unknown     32
   running CRC32C                                          32
   PLEN                                                    32
   PDU type                                                8
   HLEN                                                    8
   PDO                                                     8
   HDGSTF, DDGSTF                                          2
   position known                                          1
   pdu_stale                                               1
   ======================================================= =====

These fields, which the interface needs, take 124 of the 192 bits of
``u_pdu0`` to ``u_pdu2``. The rest can hold the PDU unit's own working state.

The packing that the RTL uses is listed below. ``mrx_context`` and
``mrx_pdu`` carry the same tables in their comments.

.. table:: Field packing

   ======================= ============ =========================================================
   macro                   bits         field
   ======================= ============ =========================================================
   ``u_record0``           [127:32]     IV
   ``u_record0``           [31:0]       candidate TCP sequence number
   ``u_record1``           [127:126]    connection state
   ``u_record1``           [125:94]     expected TCP sequence number
   ``u_record1``           [93:79]      bytes left in the record body (0 in a header)
   ``u_record1``           [78:64]      record length, split-header state, or confirm flags
   ``u_record1``           [63:0]       record sequence number, count, or search bytes
   ``u_ghash``             [127:0]      partial hash, or S once the lengths block is in
   ``u_stage0``/``1``      [127:0]      cut ciphertext block, partial header or partial tag
   ``u_pdu0`` to ``2``     [0]          seek
   ``u_pdu0`` to ``2``     [32:1]       target TCP sequence number (PDU_SEQ)
   ``u_pdu0`` to ``2``     [33]         pdu_stale
   ``u_pdu0`` to ``2``     [34]         position known
   ``u_pdu0`` to ``2``     [35]         common header complete, check pending
   ``u_pdu0`` to ``2``     [36]         content seen since the command
   ``u_pdu0`` to ``2``     [68:37]      PDU offset of the next content byte
   ``u_pdu0`` to ``2``     [100:69]     common header bytes 0 to 3
   ``u_pdu0`` to ``2``     [132:101]    PLEN, then bytes left in the PDU
   ``u_pdu0`` to ``2``     [164:133]    running CRC32C register
   ``u_pdu0`` to ``2``     [191:165]    spare, written as 0
   ======================= ============ =========================================================

``u_pdu0`` holds bits [63:0] of the PDU context. The digests are checked
by running the CRC over the digest bytes too and comparing the register with
the CRC32C residue 0xB798B438.

5.3 Access rules
----------------

Each unit reads its macros when a segment reaches the unit and writes them
when the segment leaves. The rules below keep every read consistent with the
writes of the segments ahead of it. They are checked by the context pipeline
model (section 10).

1. A unit's macro port serves, in each cycle, its pending write-back first,
   then a command's access, then a segment's read. A write-back therefore
   waits at most one cycle, and the unit's single write-back register cannot
   overflow.
2. A segment takes its context from the unit's forwarding register, and not
   from its own read data, when a segment of the same connection was in the
   unit's work stage in the cycle in which the read was issued. The decision
   is made when the read is issued, because the earlier segment's write-back
   can land after the read was issued and before its data is used.
3. The forwarding register holds the result of the last segment to leave the
   unit's work stage. Segments keep their order inside a unit, so that result
   is the one the next segment needs.
4. A segment stays in the in-flight table of its connection from its
   acceptance at ingress at least until its last write-back (the PDU unit's)
   has been made.

The key, the subkey and the IV are never written by the datapath. A firmware
write to them (SETUP, REKEY) applies to every segment whose context is read
after the write's response. The other fields change with traffic, so held
commands (section 9.2) wait for the connection to leave the in-flight table.

6 Clocks
========

The clocks are listed below with the names that the constraints and the
sign-off limits use.

.. table:: Clocks

   ============ ================================================ ============================ =======
   clock        source                                           period                       mode
   ============ ================================================ ============================ =======
   ``clk``      port ``clk``, southwest corner                   969.697 ps (1.03125 GHz)     func
   ``ctl_clk``  ICG on ``clk`` in ``mrx_clkrst``, enabled by     1939.394 ps (515.625 MHz)    func
                the registered ``ctl_phase`` input
   ``scan_clk`` port ``clk``                                     10 ns (100 MHz)              shift
   ============ ================================================ ============================ =======

``ctl_clk`` is a generated clock on the ICG output and synchronous to ``clk``,
so transfers between the two domains are timed and need no synchroniser. The
AXI4-Lite master's 515.625 MHz clock has its rising edges on rising edges of
``clk``. ``ctl_phase`` is high in the ``clk`` cycles that begin at a
rising edge of the master's clock. The block registers it and opens the gate
in the following cycle, so every rising edge of ``ctl_clk`` falls on a rising
edge of the master's clock ("Mullan-RXE interface", section 3.2). The phase
follows the input in each cycle, so no reset stops ``ctl_clk`` or changes
its phase.

7 Resets
========

7.1 Behaviour
-------------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are
asserted asynchronously at the pins and released through a two-stage
synchroniser in their own domain. The pin clears both stages of its
synchroniser, so the domain is in reset from the pin's fall. ``s_axis_tready`` is
cleared asynchronously by the synchronised core reset, and ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` by the synchronised control reset, so
each is low from that reset's fall until it ends. The synchronisers' flip-flops and these
readies are the only asynchronous flip-flops. Every other flip-flop takes a
synchronous reset from the synchroniser output, because the kit's scan
flip-flops have no asynchronous one. It takes the reset at the first rising
edge of its clock after the fall, or at the second when the fall comes too
close before the first. The control domain takes the core reset's
assertion like a synchronously reset register, so the AXI4-Lite readies fall
at the first ``ctl_clk`` edge after ``rst_n`` falls, or at the second when the
fall comes too close before the first, and a transfer accepted up to that edge
is answered. No port accepts a transfer while the logic behind
it is in reset.

A core reset alone clears the stream pipeline, the command execution and the
candidate queue. After its release the core marks all 256 connections OFF
(about 260 cycles) before ``s_axis_tready`` rises, so the remainder of a
segment cut by the reset leaves raw. A command that was pending or executing is
aborted (STATUS.aborted). The control domain keeps its registers. It holds
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low while the core
is in reset and still delivers a response that is pending.

A control reset alone clears the AXI4-Lite slave and the registers to their
reset values and drops a transfer in progress. The core keeps running. A
command already passed to the core completes, and STATUS.busy stays 1 until it
does. The candidate queue is core state and keeps its entries. ``ctl_clk``
runs through both resets.

7.2 Minimum length
------------------

Both resets must be asserted for at least 8 ``clk`` cycles, which is 4
``ctl_clk`` cycles. The count below does not rely on the synchroniser's
asynchronous assertion, so it holds even for a pulse that is treated like a
release. Each step of the control reset costs ``ctl_clk`` cycles, two ``clk``
cycles each.

.. table:: Reset length in clk cycles

   ================================================ ============ =============
   step                                             core reset   control reset
   ================================================ ============ =============
   first edge after assertion may be missed         1            2
   two synchroniser stages                          2            4
   one cycle of synchronous reset on every flop     1            2
   control side samples the core reset              2            none
   total                                            6            8
   ================================================ ============ =============

The control side samples the core reset at a ``ctl_clk`` edge, which comes
every second ``clk`` cycle. Both resets are specified at 8 cycles so that one
figure serves both and covers every cycle of a transfer between the two
clocks, with 2 cycles of margin on the core reset.

8 Modes
=======

The block has two modes. In ``func`` the clocks ``clk`` and ``ctl_clk`` run
and ``test_mode`` and ``scan_en`` are 0. In ``shift`` ``scan_en`` and
``test_mode`` are 1, ``scan_clk`` enters on port ``clk`` and ``test_mode`` holds
every ICG open, the ``ctl_clk`` gate included, so every register shifts on
``scan_clk``. The constraints set ``scan_en`` to 1 by case analysis and leave
``test_mode`` an input with the mode's port delays, because the timer passes
no rising edge through an ICG whose test enable is held at 1 and would leave
the registers behind the gates untimed. The gates then pass ``scan_clk``, and
the paths from ``test_mode`` to their test enables are timed as well. Sixteen chains run from
``scan_in[15:0]`` to ``scan_out[15:0]``. The asynchronous flip-flops of
section 7.1, those of the reset synchronisers and the readies, are on no
chain.

The chains are first stitched by location after global placement, each
over a vertical strip of equal flop count, so that both ends lie near the
scan pins on the south edge. Once the clock tree is built, each chain keeps
its flops but takes them leaf net by leaf net, because two neighbours on
different leaf nets see the tree's skew on their shift path and need hold
buffers. On layout run 016 this cut the hold buffers at the tree stage from
8,701 to 2,363.

9 Hazard rules
==============

The rules below settle the cases where traffic, commands and resets meet.
Each one is covered by a testbench run or a model, as listed in the design
review table.

9.1 Segments of one connection back to back
-------------------------------------------

A second segment of a connection can reach a unit 12 to 19 cycles before the
first one has written back. Each unit therefore forwards its own state under
the access rules of section 5.3, so every segment sees the state that the
previous segment of its connection left, with no stall. Waiting for the
write-back instead would cost 27 cycles a segment.

9.2 Firmware write during traffic
---------------------------------

Writes to the key, the subkey and the IV need no wait (section 5.3). SETUP,
TEARDOWN and CONFIRM change fields that traffic changes, so they are held
commands. A held command holds the connection's next segment at ingress, which
holds the traffic behind it too. It waits until the in-flight table shows no
segment of its connection, then writes every unit's context of that
connection through the units' ports, then releases the segment. The wait is
for every unit, not only the tracker, and it ends only after the PDU unit's
write-back, because a write-back that lands after the command's write would
undo it. A held command waits for the segments of its connection that
were accepted before the CMD write, the rest of a partly accepted one
included. With ``m_axis_tready`` high it completes within 200 cycles of the
later of the CMD write and the last beat of that partly accepted segment.
The commands run measures at most 54 cycles after that beat and at most 52
after a CMD write with no segment of the connection in flight.

READ holds its connection's next segment at ingress like the other held
commands. It waits until the segments of its connection that were in
flight at the CMD write have left the table, then reads each unit's
context. The core counts those segments at the write.

9.3 Inner content type
----------------------

The last byte of a record's inner plaintext is its content type. It is hashed,
decrypted, stripped and checked to be 23. Padding or any other type flags the
record, and the record-end beat reports tag status 3 if the tag matched (2 if
not). The PDU position becomes unknown and the connection enters TRACK with
the next record header as its candidate (reason 2). The type byte is known
only after decryption, when later segments of the connection may already be
in the pipeline. Every later byte of the connection still in the pipeline
leaves raw. The record is reported back, and the connection's context is
rewritten in the way of a held command (section 9.2): its next segment waits
at ingress until none of its segments is in flight. The candidate is the
header that follows the flagged record, and its count includes the headers
that the segments in between carried.

The reason-2 report enters the candidate queue when decrypt takes the
record's last tag byte, ahead of a tracker report in the same cycle. A
tracker report waits while its connection has a record whose inner type
decrypt has found wrong and whose last tag byte it has not yet taken,
because that record's report comes first in the stream. Until
the rewrite, the tracker follows the connection's records as in DECRYPT,
which in TRACK differs only at an implausible header and at a gap. An
implausible header in DECRYPT therefore waits until decrypt has taken every
earlier beat but an open one, which the inner type byte of the record
before cannot lie in. If the in-flight table then holds a flagged record of
the connection, or one whose inner type decrypt has found wrong, the header
is read again in TRACK and the search starts after its fifth byte.
Otherwise the search starts at its first byte, as in DECRYPT.

After a gap the tracker enters the same waiting region, marked by
a header count of 7, and then searches from the gap's first byte, so that
the reason-2 report of a record before the gap comes first. Both waits
occur only at an implausible header or a gap, and neither holds the gate or
the tracker's stall, so the register enables, and with them the clock gates
of synthesis, are those of release 1.0.

A tracker report passes through two slots. It enters the input slot and
moves on to the report slot in the next cycle in which that is free or
empties. The report slot's report enters the queue once its connection has
no flagged record left whose last tag byte decrypt has not taken, and never
in a cycle in which decrypt reports a record. So a tracker report of
another connection neither sends a waiting report on early nor replaces
it, and reports enter the queue in the order in which the tracker made
them. A report that comes while both slots wait replaces the one in the
input slot, which is lost, and the overflow flag is set as for a full
queue. The report slot and its comparators against the in-flight table
are those of release 1.1, and the input slot has none.

The flag of a record whose inner type decrypt has found wrong lives in the
connection's entry of the in-flight table, which it keeps alive between
segments. Only SETUP and TEARDOWN, which discard a partial record, clear
it. READ, REKEY and a rejected command leave it, so a record whose tag
ends in a later segment than its inner type byte is reported whatever
command completes in between. The clear is registered from the
sequencer's write state, to keep it off the flags' paths from decrypt. It
may clear the flags during the writes already, since the command holds its
connection's segments at the gate.

The rewrite after a flagged record changes a context that is still in
DECRYPT. A context that the tracker has already set to TRACK at such a
header keeps its state, which is right once the search has found a new
candidate. While the header itself is split across two segments, though,
the tracker's TRACK carries no candidate of its own. Each entry of the
in-flight table therefore records whether the tracker has reported a
candidate of its connection since decrypt found the inner type wrong. A
rewrite that finds TRACK with no such report and no confirm pending writes
the reason-2 candidate alone. In the window a READ then gives TRACK with
that candidate, and a CONFIRM of it is accepted and then discarded with
the header ("Mullan-RXE interface", section 5.4). The count from the
candidate has no value until the header is complete, since a reason-2
candidate is counted only from its own header. The entry's record of a
report is taken from the flags of the previous cycle (set while the entry
holds a flagged record or waits for the rewrite), which keeps decrypt's
late flag inputs off it. The tracker is not changed, because its state and
record fields end paths with 18 to 39 ps of slack at SS in release 1.1's
layout (section 11.5).

9.4 Tag that ends in a later segment
------------------------------------

When a record's tag ends in a later segment than its last data byte, egress
sends a status-only beat (no kept bytes, record end, tag status) in the order
of the segment that holds the tag's last byte. The record's last data beat is
not held back, because holding it would block other connections behind it.

9.5 Resynchronisation
---------------------

A sequence gap sends the connection to SEARCH and discards its candidate, a
pending confirm, the partial record and the PDU position. In SEARCH and TRACK
every byte leaves raw and traffic does not wait for firmware. In TRACK the
engine follows the records from the candidate by their lengths and counts
their headers. The candidate is record 0. A reason-2 candidate, which has not
been reached yet, is counted from the moment its own header is reached.

CONFIRM is applied only to its own candidate, with no confirm pending. When it
takes effect, the record sequence field becomes RSEQ plus the count, and each
further header adds one. Decryption starts at the next header, so the first
decrypted record has the sequence number RSEQ plus its count. The PDU position
is sought at PDU_SEQ. If the first content byte has a later TCP sequence
number than PDU_SEQ, the position stays unknown and pdu_stale is set, so the
position is never taken from a sequence number that has passed.

9.6 Reset of one domain
-----------------------

The ready outputs of a domain are low from the fall of its reset until the
domain is out of reset, so no transfer is accepted at a clock edge after the
fall. In a core reset the AXI4-Lite readies fall at the first ``ctl_clk``
edge, and the control domain answers what it accepted (section 7.1).

9.7 Cases of the second review
------------------------------

Five further cases were worked through the interface. The rules that settle
them are built into "Mullan-RXE interface" and are listed below.

1. ``ctl_clk`` in the opposite phase to the master's clock. ``ctl_phase`` is
   high in the ``clk`` cycle that begins at each rising edge of the master's
   clock, so the gate passes the master's next edge (section 6). The testbench
   checks that AXI4-Lite outputs change only at the master's edges.
2. Resync hold deadlock or an outdated confirm. Segments of a connection in
   SEARCH or TRACK pass raw. In TRACK the engine follows and counts the record
   headers from the candidate, CONFIRM applies the record sequence plus the
   count at the next header, and a stale PDU position is rejected (section 9.5).
3. Key update recognised late. After an inner type other than 23, every later
   byte of the connection still in the pipeline leaves raw. The connection
   enters TRACK with the next header as candidate and the PDU position unknown,
   and the record-end beat reports tag status 3 (section 9.3).
4. Cut segment after a core reset. After ``rst_n`` the core marks all 256
   connections OFF before ``s_axis_tready`` rises, so the remainder of the
   segment leaves raw (section 7.1).
5. Firmware write blocking the control port. CMD is answered at once and
   completion is STATUS.busy falling. A held command waits in the core while
   the AXI4-Lite port stays free.

9.8 Limits of the resync protocol
---------------------------------

The resync model (section 10) found two cases that no rule of the block
prevents. Both are recovered as described below.

A key update that ends after firmware has written the operands of a CONFIRM
(or a SETUP) and before decryption starts is invisible to the engine and to
that command, because bytes in TRACK leave raw. Decryption then
starts at the next header with the old record numbering, and with the old key
unless firmware has already loaded the new one. That record fails its tag
(status 2). Its decrypted type byte is random, so with a probability of
255/256 it reads as a type other than 23, and the connection returns to TRACK
(section 9.3). Firmware then loads the new key and confirms again.

A control reset between the writes of the data registers and the write of CMD
clears the operands. Firmware must repeat every command whose CMD write it has
not made, the key of a key update included, and must read STATUS.busy as 0
before it writes CMD.

10 Protocol models
==================

10.1 Models
-----------

Two Murphi models check the resync protocol and the context pipeline. Both
are checked with Rumur by ``make model`` outside CI, and each must finish
within five minutes. The results below are from the current models.

.. table:: Model results

   ==================== ============ ============ ======= ==================================================
   model                states       rules fired  time    result
   ==================== ============ ============ ======= ==================================================
   ``model/resync.m``   940,729      5,903,756    38 s    no error, both liveness properties hold
   ``model/context.m``  3,481,752    13,410,666   69 s    no error, both liveness properties hold
   ==================== ============ ============ ======= ==================================================

The resync model holds the engine, the candidate queue, the command path and
firmware for one connection, with segments arriving, records ending and
gaps, control resets and core resets at any point. A message that a state does
not expect is an error. It checks that a confirm is applied only to its own
candidate, that the first decrypted record after a confirm or a SETUP has the
true sequence number and key (section 9.8 gives the exception), that the PDU
position is never taken from a passed sequence number, that firmware can
always return to idle and that decryption can always resume. Traffic rules
have no guard on firmware or command state.

The context model runs the tracker, GHASH and PDU units cycle by cycle for two
connections, with their read and work stages, forwarding registers,
write-back registers, the in-flight table, the ingress hold and the egress
register. It checks one writer per context, that every segment sees the state
that the previous segment of its connection or the last command left, that
segments leave in order, that a held command completes while egress flows and
that the AXI4-Lite write response is always given, with egress stopped too.

10.2 What the models leave out
------------------------------

The resync model keeps record numbers modulo 2, which finds an error of one
record but not of two. Sequence numbers are names of positions that are equal
only for the same position, and at most four candidates can be named at once,
so the search waits while four are in use. A PDU header may pass at any time
after its PDU_SEQ is written, which includes orders that the stream cannot
produce. Commands take effect at a segment boundary in one step, and the
context pipeline is left to the other model. TEARDOWN, tag failures other than
those of a stale key or nonce, and the delay before late bytes leave raw
(section 9.3) are not modelled. Firmware knows the true stream, so it confirms
only true headers and gives the true RSEQ.

The context model sends one-beat segments, so a segment spends one cycle in a
unit's work stage unless it is stalled. Each unit has one read stage and one
work stage, the ring between the tracker and GHASH is left out, and each unit
has one macro. A context copy is modelled only as current or stale. REKEY,
which writes fields that the datapath only reads, and the rewrite after a
record type other than 23 (section 9.3), which follows the rule of a held
command, are not modelled.

10.3 Decisions
--------------

Writing the models required the decisions below, which are part of this
specification.

1. A CMD write hands the core a copy of the operands, so a control reset
   after the write cannot change a command in flight.
2. The count of a reason-2 candidate starts when its header is reached.
3. Firmware polls STATUS.busy before CMD, loads the new key before it
   confirms after a key update, issues READ after a rejected confirm, after a
   queue overflow and after a control reset, and ignores reports of
   candidates that it knows to be no record header.
4. The candidate queue is core state. A core reset clears it and a control
   reset does not.
5. The macro port priority, the forwarding decision at the read, the
   in-flight table's end at the last write-back and READ's count at the CMD
   write (sections 5.3 and 9.2).

10.4 Counterexamples
--------------------

The counterexamples below were found while the models were written. Each one
is a case for the testbench.

.. table:: Counterexamples

   == =========================================================== ==========================================
   no case                                                        outcome
   == =========================================================== ==========================================
   1  key update record ends raw while a confirm is pending, then the first decrypted record fails its tag
      firmware loads the new key before decryption starts         with a current key and the old numbering
                                                                  (section 9.8)
   2  control reset between the KEY writes of a REKEY and its     the key is lost and the next confirm starts
      CMD write                                                   with the old key (section 9.8)
   == =========================================================== ==========================================

Each of the rules below was also weakened once in the models, and each
weakened rule gave a counterexample.

.. table:: Weakened rules

   ======================================================================== ==========================================
   weakened rule                                                            counterexample
   ======================================================================== ==========================================
   count the header of a reason-2 candidate as record 1                     first decrypted record one number high
   accept CONFIRM without comparing its TCP_SEQ to the candidate            stale confirm accepted for a new candidate
   seek PDU_SEQ without the check at the first content byte                 engine seeks a passed PDU header
   decide forwarding when the read data is used                             write-back lands between read and use
   no forwarding                                                            second segment reads a stale context
   segment read before write-back on the macro port                         second segment reads a stale context
   held command waits only for the tracker                                  command writes under a GHASH write-back
   segment leaves the in-flight table when it leaves the PDU unit           command write undone by a write-back
   READ without waiting for earlier segments                                READ returns a stale context
   ======================================================================== ==========================================

11 Floorplan
============

11.1 Outline
------------

The outline is a rectangle of 1.4 to 1 (width to height). Its area A is that
of the synthesised cells and macros at 52% utilisation, so its width is
sqrt(1.4 A) and its height sqrt(A / 1.4). It is fixed at RTL freeze from the
synthesised area and joins the sign-off limits then.

The ten macros take 5 x 16.72 x 84.0 um plus 5 x 16.72 x 42.0 um, 10,533 um2.
The planned outline of about 215 by 155 um (33,325 um2) holds 17,329 um2 of
cells and macros at 52%, which leaves about 6,800 um2 of standard cells, or
0.13 um2 an instance at 52,000 instances. The first synthesis of the
complete RTL gave 10,114 um2 of cells beside the 10,534 um2 of macros, so A
is 39,708 um2 and the outline is 237.168 by 167.400 um (the flow rounds to
its grid, and ``flow/floorplan.py`` prints the derivation). The RTL of
commit 9b77020 fills it to 53.1%.

The RTL is frozen at commit 9b77020, the RTL of the signed-off layout of
run 011. Its synthesis with the clock gates of run 009 gives 10,106.8 um2
of cells, which with the macros fills the outline of 237.168 by 167.400 um
(die and core alike, 39,702 um2, 1.417:1 after snapping to the rows) to
52.0%. The outline is fixed in ``flow/config.mk`` from then on. A later RTL
change needs a reason from a report, a review or a failing test.

One change followed the freeze. The idle power report of layout run 013
showed 971 registers clocked in every idle cycle, most of them in the record
tracker, whose enables come too late in the cycle for gates that synthesis
infers. Commit 08c40e1 puts 196 tracker bits that do not feed the stall
behind a gate enabled by ``gate_valid | beat_valid``, and the AXI4-Lite read
address, read data and read-back registers (178 bits on ``ctl_clk``) behind
gates enabled by ``ctl_rst | read_ready | read_pending`` and ``ctl_rst |
busy``. Each enable is a superset of the register enables behind it, and
no port sees a change. Its synthesis gives 66,625 cells and leaves 531
registers on the free clock, against 852 before.

A second change followed, with its reason from a failing figure: records
with 7 to 40 bytes of content ran at up to 6.12 cycles per 16 bytes against
the limit of 5.0. Commit 3b78e4c changes only the GHASH unit (section 4.3).
The header block takes one fold, the stage read of a new segment goes ahead
of the previous segment's write-back, H and Y are read early and a spare
operation register stands between the packer and the folder. No output
changes in value, only in timing. Its synthesis gives 68,045 cells, 2.1%
more, in the same outline.

A third change followed release 1.0, with its reason from a failing test.
A record of inner type 21, 22 or padded, followed in the same segment by
the bytes 00 17 03 03 00 40, gave a reason-1 candidate at the 17 and a
reason-2 report after it, where the interface gives one reason-2 report at
the 00 and a search from five bytes further on. The types run now covers
it and failed on the release-1.0 RTL at cycle 16791. The change (section
9.3) reports such a record from decrypt, makes an implausible header and a
gap wait for decrypt, and reads the header in TRACK when a flagged record
is in flight. It touches the tracker, the context manager and the ingress
beat FIFO, adds no register and removes one. Its synthesis gives 68,903
cells and the same 653 inferred clock gates, over the same 12,602 register
bits, as release 1.0. Release 1.1
carries it into the layout of release 1.0 by a functional ECO.

A fourth change followed release 1.1, with its reasons from failing tests.
New directed cases and a constrained-random run of many connections that
resynchronise at once found three faults (section 9.3). A READ while an
implausible header after a flagged record was split across two segments
gave an earlier candidate, and a CONFIRM of that candidate was accepted.
A READ, REKEY or rejected command between the segments that hold a flagged
record's inner type byte and its last tag byte cleared the record's flag,
so that its end was reported as application data. A tracker report of a
second connection sent a waiting report into the queue ahead of the
reason-2 report that it waited for. The change touches only the context
manager. It adds 50 registers: the 41 of the input slot in front of the
report slot, a flag for each of the eight entries of the in-flight table,
and the registered clear of the flags. Its synthesis gives 67,956 cells
and 14,236 registers. The 653 clock gates of release 1.1 stay, with the
same registers behind them, and synthesis adds two, for the input slot.
Release 1.2 carries it into release 1.1's routed layout by a functional
ECO that rewires the routed netlist (section 11.5).

A fifth change followed release 1.3, with its reason from the power runs
of run 023 and the load census of section 14.7. It changes when registers
load and when clocks run, and no port sees a change: the testbench's
figures stay at 4.160 and 4.211 cycles per 16 bytes and 29 cycles of
latency. It touches the round unit, the ring, the S-box, the multiplier
and the GHASH unit.

1. The registers of a round unit's twenty S-boxes load together on
   ``load``, but each S-box had a gate of its own, since synthesis gives
   every instance of a module its own gate: 60 gates of 12 bits in the
   ring. The four S-boxes of a column and the four of the key now share
   one gate, placed in the round unit, 15 gates of 48 bits.
2. A round unit loads its round key into ``out_key`` only for a block that
   goes on to the next unit, and not in round 10, whose key no unit reads.
3. The unit that takes the next request is chosen by a register, from the
   blocks in the first stages, which pass on in the next cycle. The wide
   input selects of the round units use it in place of ``ring_valid``. A
   unit that is neither passed a block nor chosen then sees the previous
   unit's output registers, which hold, and no longer follows the request.
4. The multiplier leaves its remaining chunks in place on its last fold,
   and feeds its accumulator back only while ``busy``, so that its partial
   products and reduction hold between products.
5. GHASH holds the term of its result queue at zero under every operation
   but a tag, so that the queue's inputs do not follow every new hash.

Its synthesis gives 67,791 cells (release 1.3: 69,147), 14,239
registers (three more, for the entry choice), 376 clock gates (421)
and 544 registers on the free clock (541, and the three new ones, which
have a reset).

Two more changes were built and not kept, because synthesis then left
other registers without their gates. Gates on enables made of registers
for the tracker's beat and context registers (``gate_valid |
beat_valid``), the in-flight table's connections and counts and the
look-ahead queue would have stopped 520 of the 541 registers on the free
clock in idle (0.41 mW in idle, 0.38 mW at quarter load, section 14.7).
These registers decide the tracker's stall, which reaches the enables of
the ingress beat buffer, the request registers and the reports. Behind a
gate of their own, synthesis judged those enables late and kept their
multiplexers: 2,675 register bits lost their gates with the tracker's
registers alone, 219 with the table's, 176 with the queue's. A gate on
``write_ready`` for ``u_axil``'s write operands (0.04 mW in every window)
left the operand registers of ``u_axil`` and the command bridge, about
900 bits, on ``ctl_clk`` without gates. The first change of this section
kept these registers on their clocks for the same reason.

11.2 Macro row
--------------

The macros stand in one row along the north edge, flush with it, unrotated
and mirrored in y (MX) so that their clock and address pins face the logic
below. The 256x64 macros are stacked in pairs to the height of a 256x128. All
macro pins are on the west edge, so each macro column has a channel of about
8 um on its west side, and the routing to the pins passes over the
neighbouring macro on M5 to M7. From west to east the order follows the users.

.. table:: Macro columns, west to east

   ====== ========================== ================== ===========
   column macros                     over               width (um)
   ====== ========================== ================== ===========
   1      ``u_key``                  keystream ring     16.72 + 8
   2      ``u_record0``              keystream ring     16.72 + 8
   3      ``u_record1``              keystream ring     16.72 + 8
   4      ``u_stage0``, ``u_stage1`` GHASH              16.72 + 8
   5      ``u_ghash``                GHASH              16.72 + 8
   6      ``u_subkey``               GHASH              16.72 + 8
   7      ``u_pdu0``, ``u_pdu1``     PDU unit           16.72 + 8
   8      ``u_pdu2``                 PDU unit           16.72 + 8
   ====== ========================== ================== ===========

The row is 8 x 24.72 = 197.8 um wide, which fits the width of 215 um, and
84 um tall, which leaves a logic band of about 71 um below it.

11.3 Logic and pins
-------------------

The band below the row holds the logic in data-flow order: ingress and record
tracker at the west, the ring, GHASH, decrypt and PDU, and egress at the east.
Control sits at the south centre beside its pins. The floorplan is generated
by a script that reads the outline and the macro list and finds every object
by query. The pins are placed by interface.

.. table:: Pins by edge

   ======= ======================================================== =====
   edge    ports                                                    pins
   ======= ======================================================== =====
   west    ingress stream                                           115
   east    egress stream                                            130
   south   AXI4-Lite and ``irq`` (107), clock and reset (4),        145
           test (34)
   ======= ======================================================== =====

``clk`` and ``ctl_phase`` are placed at the southwest corner. Every port meets
a register or leaves one, with no logic between.

11.4 Spare cells
----------------

Release 1.1 adds spare cells to the routed layout of release 1.0, so that a
later fix of a few gates can be made in the metal layers alone. The spares
stand in clusters on a regular grid over the rows, and every cluster holds
the same kit. Their inputs are tied, their outputs are left open, and they
are marked dont_touch. The ECO round creates them with ``flow/spares.tcl``
after the fillers are removed, in free gaps of the rows, so that
legalisation moves none of them.

A fix of a few gates most often changes a function, inverts or buffers a
signal, adds a select or adds a register. The kit has a cell for each of
these and a second inverter, since an inverted select or input is the most
common extra. The library has no 2:1 multiplexer, so one is made from
the AO22 and an inverter on the select. The register is the scan flop that
every register of the design uses, so a spare flop can also be stitched
into a chain. All spares are RVT, the flavour that power recovery gives
cells with slack and the one of the design's three that leaks least. The kit of one cluster is listed below, with the area of each row's
count.

.. table:: Kit of one cluster

   ======== ======================= ===== ========== ============
   kind     cell                    count area (um2) inputs tied
   ======== ======================= ===== ========== ============
   flop     ``SDFHx1_ASAP7_75t_R``  1     0.365      low
   ao22     ``AO22x1_ASAP7_75t_R``  1     0.131      high
   aoi21    ``AOI21x1_ASAP7_75t_R`` 1     0.117      low
   oai21    ``OAI21x1_ASAP7_75t_R`` 1     0.117      low
   nand2    ``NAND2x1_ASAP7_75t_R`` 1     0.087      low
   nor2     ``NOR2x1_ASAP7_75t_R``  1     0.087      high
   and2     ``AND2x2_ASAP7_75t_R``  1     0.087      low
   or2      ``OR2x2_ASAP7_75t_R``   1     0.087      high
   buf      ``BUFx2_ASAP7_75t_R``   1     0.073      high
   inv      ``INVx1_ASAP7_75t_R``   2     0.087      low
   tiehi    ``TIEHIx1_ASAP7_75t_R`` 1     0.044
   tielo    ``TIELOx1_ASAP7_75t_R`` 1     0.044
   total                            13    1.327
   ======== ======================= ===== ========== ============

Each input is tied to the level that gives its cell the least leakage at
SS. The flop's clock pin is tied low with its other inputs, so the flop is
no clock sink, and the tree is not built again after release 1.0.

The grid pitch follows from the delay of the wires to a spare. A spare at a
distance d from the gates of a fix adds two wires of length d, one from the
driving net to the spare and one from the spare to the load. An x1 RVT cell
drives about 5.6 ps/fF at SS with an input slew of 20 ps, and signal wire
has 0.157 fF and 21.2 ohm a um, so each wire costs 0.88 ps a um and
0.0017 d\ :sup:`2` ps more. The two wires are to cost at most 20 ps at SS,
2% of the 969.7 ps period and less than the delay of one x1 gate. That
holds for d up to 11 um. The core is divided into 22 by 16 tiles of 10.78
by 10.46 um, and each cluster stands at the centre of its tile, so no point
of a tile lies more than 10.6 um (x plus y) from it, a cost of 19.1 ps. The
cells of a cluster lie within 8.3 um (x plus y) of one another. A tile
whose rows cover less than a quarter of it lies over a macro or a channel
and gets no cluster.

With its fillers and decaps removed, release 1.0 leaves the free site area
listed below.

.. table:: Free site area of release 1.0

   ============================== ============ ============ =======
   region                         rows (um2)   free (um2)   share
   ============================== ============ ============ =======
   band below the macro row       19,551.7     9,463.4      48.4%
   rows east of the macro row     4,214.1      2,174.7      51.6%
   total                          23,765.8     11,638.1     49.0%
   ============================== ============ ============ =======

There are 216 clusters, 176 in the band and 40 east of the macro row, with
2,376 spare gates and 432 tie cells. The 2,808 cells take 286.6 um2, 2.5% of
the free area, and raise the use of the rows from 51.0% to 52.2%. On
release 1.0 legalisation moved none of them and none of the other cells.

The leakage of the spares is the sum of each cell's Liberty leakage in the
state of its tied inputs, as given below.

.. table:: Leakage of the spares

   ====== ============ ============
   corner one cluster  216 clusters
   ====== ============ ============
   TT     1.14 nW      0.25 uW
   SS     12.8 nW      2.77 uW
   ====== ============ ============

Against the idle power of 3.00 mW at SS (section 14) the spares add 0.09%,
and idle stays at 13.1% of full load, within the limit of 15%.

11.5 Second ECO
---------------

Release 1.2 is an ECO on the routed layout of release 1.1. A change in the
metal layers alone would keep every cell of release 1.1 in its place and
build the fix from the spare clusters of section 11.4. The fix of section
11.1 needs the following, which decides against it.

.. table:: What the fix needs against the spares

   ============================= ================================ ===============================
   part                          needs                            spares within reach
   ============================= ================================ ===============================
   input slot of the reports     41 flops, and two clock gates or 12 flops within 11 um of the
                                 a hold multiplexer for each of   report registers, 29 within
                                 40 data bits                     25 um, no clock gate
   report slot and queue         a push without the second        9 logic cells a cluster
                                 report's bypass, new enables of
                                 two clock gates
   flag of a flagged record      a registered clear term, from a  2 to 4 clusters within 11 um
                                 decode of SETUP or TEARDOWN      of each flag register, one
                                                                  flop each
   found flag of an entry        8 flops, and 8 comparators of    5 clusters, so 5 flops, within
                                 the tracker's report connection  11 um of the eight entries'
                                 against the entries              flag registers
   ============================= ================================ ===============================

The report registers (``u_context/report_q``, ``report_conn_q``,
``report_seq_q``) stand within x 98.3 to 111.8 um and y 51.6 to 75.6 um of
release 1.1's layout. The clusters within 50 um hold 76 flops, enough in
number, but a flop 25 to 50 um away costs 23 to 48 ps of wire at SS in each
direction (section 11.4), and the clusters have no clock gate, so the 40
data bits would need a hold multiplexer each, an AO22 and an inverter, from
the same clusters.

The tracker would have been the cheaper place for the mark of a split
header: one bit of the record sequence field, set where the tracker reads
such a header again in TRACK. The branch that sets it shows in release
1.1's netlist only at the D inputs of the tracker's state register, whose
slack at SS is 18.5 ps for ``state[0]`` in release 1.1's layout (OpenSTA
with its final SPEF). Two gates decode it and an AO22 joins it to
``rseq[63]``, three gate delays, each longer than the 20 ps of section
11.4, and ``rseq[63]`` stands 57.6 um (straight line) from the state
register, more than 50 ps of wire. A functional ECO of that version, which
rebuilt the cone of ``rseq[63]`` from the new synthesis, still missed
setup by 33.9 ps at SS after the repair at placement, on the path from
``rseq[5]`` through the increment to ``rseq[63]``. The mark therefore lives in the context
manager, whose paths have more slack.

A functional ECO, made as release 1.1's was, was tried next: the cones
that differ between the two syntheses are copied into the routed database,
new cells take free sites with every existing cell locked, new flops join
the scan chains and existing clock leaves, and only new cells and nets are
repaired and routed. No form of the change met setup at SS in it (record
021, 28 to 102 ps short), because the copy rebuilds each differing cone
from the new synthesis, and the cones that the fix must touch, the flags of
the in-flight table and the queue's push, end paths with 11 to 48 ps of
slack in release 1.1's layout.

Release 1.2 is therefore a functional ECO of another form: the RTL change
is written as edits of release 1.1's routed netlist itself
(``scripts/eco_rewire.py``), and no existing cone is rebuilt. The change
reads, term by term, as below.

.. table:: The change as edits of release 1.1's routed netlist

   ============================= ==================================================================
   RTL term                      edit
   ============================= ==================================================================
   input slot (41 registers)     new registers; the 40 data bits behind two new clock gates on
                                 the leaf of the report slot's gates, enabled by ``report_valid``;
                                 each report-slot register's data pin moves from the tracker's
                                 bit to an inverter of the input slot's bit
   ``report_move``               two new gates (OA21, NOR2) from the nets that ``report_q``'s
                                 cone already reads: ``report_q``, the search of flagged entries
                                 (``report_blocked``) and ``flag_post``
   report slot                   ``report_q``'s cone and the report slot's two gate enables take
                                 ``report_move`` where they took ``report_valid``
   queue push                    the two push cones' ``report_valid`` pins are tied to the value
                                 that removes the term
   ``report_lost``               a NOR3, ORed in at ``cand_overflow``'s data pin (AO21)
   ``entry_found`` (8)           new registers, each with its own comparator of the entry's
                                 connection against the tracker's report connection; each XOR
                                 stands beside its entry register
   ``pending_write[2]``          the new branch (SeqModify, an update, TRACK, no confirm, no
                                 report since the flag) ORed in at its data pin
   ``clear_flags_q``             a new register with its decode; the inverter that carried the
                                 old clear (SeqFinish and no update) to the ``entry_bad`` cones
                                 takes its output instead
   ============================= ==================================================================

Each edit puts at most two gates on an existing path, and only on paths
with margin. In release 1.1's layout the report slot's gate enables had
640 ps of slack (they read a register), ``report_q``'s data pin 71 ps, and
the two data pins that gain an OR 76 and 170 ps; after the ECO they have
57, 29, 46 and 139 ps at SS (record 022). The old clear came from a
decode; its replacement is a register output, which is earlier. Otherwise
only the new loads cost existing paths time: ``report_blocked`` and
``flag_post`` each take one gate input, and each entry connection register
one XOR input beside it. A first trial with the XORs placed between the
entries and the tracker put 3.4 fF on a register output and lost 48 ps on
a tracker path (record 022).

The script checks each cell and net that it names before it writes the
patch, and compares the patched netlist with the new synthesis by
simulation before layout; sign-off's ``equiv`` is the proof. The layout
round is release 1.1's: new cells in free sites, every existing cell
locked, the spares kept, only new cells and nets repaired, touched nets
rerouted, and late paths mended by faster flavours of their cells in place.
No spare cell is used, since the change needs 50 flops with two clock gates
and comparators far beyond the kit of any cluster in reach (table above),
so the spare list of section 11.4 stands for release 1.2.

12 Clock tree and gating
========================

The clock enters at the southwest corner and most of its sinks lie east. A
trunk on M6 and M7 with a non-default rule runs from the pin to the centre of
the band, and the tree builder balances the leaves below it. Insertion delay
must stay within 350 ps for ``clk`` and 420 ps for ``ctl_clk``, with skew
within 80 ps.

The trunk is a ``BUFx24`` beside the pin that drives about 160 um of wire
at three times the width and twice the spacing of M6 and M7 to a
``BUFx16f`` at the centre of the band (118.6, 41.7 um; section 12.3). At
twice the width the trunk's end can exceed the clock-path limit of 80 ps at
SS when the router puts most of its 2.1 kohm near the centre buffer
(record 026). Every sink hangs below the second
buffer, the SRAM clock pins through their wrapper gates like the gated
registers. The tree below takes ``BUFx4f`` to ``BUFx12f`` by load, with its
leaves aimed at a slew of 60 ps at SS up to release 1.2 (72 ps from
release 1.3, section 12.1), since sign-off allows 60 ps at TT, where the
same tree is faster. On layout run 019 the insertion delay of
``clk`` is 336.7 ps at SS with 39.4 ps of skew, and that of ``ctl_clk``
339.3 ps with 34.1 ps. Since run 019 the flow prices unrouted clock
wires at M5's resistance, which let the tree use 718 buffers where run
016 used 991.

Gating uses one level of ICGs near their registers and macros, with an enable
per register bank or per macro and ``test_mode`` on the ICG's test enable.
Each level of the tree, a buffer or an ICG with its wire, is budgeted at
40 ps, the cost of a gating level. The 350 ps of ``clk`` then hold 8 levels,
of which the ICG takes one and the pin, the trunk and the fan-out buffers
share seven. ``ctl_clk`` passes the divider gate in addition, 9 levels or
360 ps, which leaves 60 ps of its 420 ps for the branch to the control logic.
The skew budget of 80 ps over 8 levels allows 10 ps of mismatch a level.

In idle every bank gate is closed and no macro has ``ce_in``, so only the
trunk, the ICGs' clock pins and the wake-up logic of ingress and control
toggle. The first synthesis gives an idle estimate. If the ICGs' own clock
pins then take the idle budget, the ring and GHASH get a second level of
gating, and its 40 ps leave six levels for the pin, the trunk and the
fan-out.

12.1 Gates and roots of release 1.3
-----------------------------------

Release 1.3 changes three things of the gating and the tree, for power
(section 14.3); the trunk and the tree's skew bound stay.

1. Wider bank gates. Synthesis groups a register enable into gates of up
   to 128 bits, where it took 32. An enable of more than 32 bits, which
   had one gate for each 32 of them, gets one gate, and the tree builder
   puts a small tree behind it; an enable of 32 bits or fewer keeps its
   one gate. Over the same registers and enables, a synthesis of release
   1.2's RTL at 32 bits gives 663 bank gates and at 128 bits 411; the ten
   SRAM wrapper gates of the RTL stay.
2. Root cells of the gated nets by load. The tree builder starts the net
   behind every gate with its root cell, which was a ``BUFx12f`` for each
   of the 507 gated nets of release 1.2. It now picks the root from
   ``BUFx4f`` to ``BUFx12f`` by the load, as it does for the rest of the
   tree.
3. Leaves aimed at 72 ps at SS, where they were aimed at 60 ps. Sign-off
   limits the clock slew to 60 ps at TT, where the same tree is faster:
   the tree of release 1.2's new layout (run 021) measured 43.0 ps at TT
   with its 60 ps aim at SS. The slower aim lets the builder drive more
   sinks from each buffer and pick smaller ones; skew between the leaves
   grows with it, and so do the hold buffers that pad it.

A wider gate's registers sit one buffer level deeper behind it. The
builder balances gated branches against the rest of the tree, so it taps
such a gate higher up, and the gate's clock edge comes earlier, by about
one level (40 ps), while its enable is launched as before. An enable with
less than about 40 ps of setup slack at a gate of release 1.2 can miss at
the wider gate (design review, finding 23). Repair and sign-off time the
enable at the gate's latch, and record 023 gives the enables of the wider
gates. The insertion delay of ``clk`` must stay within 350 ps and the
skew within 80 ps, which the layout's clock-tree check measures at every
corner.

12.2 Gates, taps and chains of release 1.4
------------------------------------------

Release 1.4 changes the gating of the ring and the place of the SRAM
branches and the scan chains in the tree, for the plan of section 14.8.
The trunk, the tree's settings and its skew bound stay.

1. Shared S-box gates. The registers of the S-boxes of a round unit load
   on one enable, ``load``, but synthesis gave each S-box instance a gate
   of its own: 60 gates of 12 bits in the ring. The round unit now gates
   the four S-boxes of a column and the four of the key together (section
   11.1), 15 gates of 48 bits. The tree builder may put a buffer behind
   such a gate and tap it about one level higher, so that ``load``, which
   carries the request's valid, meets an edge up to 40 ps earlier (design
   review, finding 23); repair and sign-off time it there. One gate of
   240 bits a unit, built first (trial c3), needed three buffer levels
   behind it, launched its registers about 60 ps after their capturing
   registers and left the routed layout 27 ps short at SS before the
   repair round.
2. SRAM taps. The builder balances every macro's clock pin with the
   registers, so the macro's hold time, a flat 50 ps in its typical-only
   Liberty, is padded on every input path: 1,889 of release 1.3's 4,777
   hold buffers serve macro pins, where the macro clock arrives within
   7 ps of the launching registers. After the tree, each SRAM wrapper gate
   moves one tree level up, to the net above the buffer that fed it, and
   that buffer goes if nothing else hangs on it. A gate stays where the
   new tap lies more than 50 um away, since the longer wire would take
   back what the buffer gave. The macro clock then arrives about one
   buffer earlier (6.8 to 12.7 ps at FF on release 1.3's tree), which the
   macros' input paths gain for hold and give up for setup, where they
   kept 72 ps or more at SS.
3. Scan chains in the order of the tree. Hold sees the launching clock
   early and the capturing one late, and only the part of the two clock
   paths down to their last common tree cell is credited back, so a shift
   path is padded where its two flops' clock paths part high in the tree.
   On release 1.3, 3 of 155 shift paths between leaves of one parent
   buffer were padded, against 769 of 1,187 between leaves whose paths
   part three or more cells above the flops. After the tree, each chain
   keeps its flops and its groups of flops on one leaf net, and orders the
   groups depth first along the tree, in the order in which the chain
   first reached each branch. The 16 chains keep their lengths (889 and
   890 flops) and end on no synchroniser's first stage.

A second level of gating over the ring and GHASH is not built. Over the
ring's 30 bank gates and GHASH's 22, at about 2.1 uW a gate for
its clock pin and its share of the tree above (section 14.7), it would save
at most 0.11 mW in idle, 0.08 mW at quarter load (where the ring rests in
64% of the cycles and GHASH in 80%) and nothing
at full load, where the ring rests in 3 cycles of 15,496. It would add a
level, 40 ps by the budget of section 12, to an insertion delay that
release 1.3 brought to 345.1 ps of its 350 ps, and its enable would have
to meet a gate one level higher than the bank gates' (design review,
finding 23).

12.3 Clock-path slew
--------------------

The SDC of each mode sets one clock-path maximum transition of 80 ps on
all of its clocks (``clk`` and ``ctl_clk`` in functional mode, ``scan_clk``
in shift mode). Both modes clock the same tree, so both take the same
value. The SDC is read unchanged at SS, TT and FF, so the value is the
bound at SS, the slowest corner. It is derived below from sign-off's limit
of 60 ps at TT on the registers' clock pins, from the Liberty of the cells
that the tree is built of, and from the input-transition range for which
the sinks' clock pins are characterised.

The tree's cells and their loads were read from the routed layout of
release 1.3. It holds 923 buffers of the four ``CTS_BUFFERS`` and 421
clock gates. The output transition of each driver was looked up in the
kit's NLDM tables at SS, TT and FF (``asap7sc7p5t_INVBUF_LVT`` and
``asap7sc7p5t_SEQ_LVT`` and ``_RVT``, releases 220122 and 220123), at the
driver's own input slew and total net capacitance at SS. The table gives
the range of the ratios over the drivers of each cell.

.. table:: Output transition of the tree's cells against SS, at the tree's loads

   ======================== ======= ============ =========== =========== =========== ===========
   cell                     drivers load (fF)    TT/SS rise  TT/SS fall  FF/SS rise  FF/SS fall
   ======================== ======= ============ =========== =========== =========== ===========
   ``BUFx4f_ASAP7_75t_L``   541     0.7 to 16.7  0.656-0.723 0.675-0.726 0.478-0.580 0.526-0.577
   ``BUFx6f_ASAP7_75t_L``   275     1.5 to 27.2  0.659-0.716 0.715-0.730 0.483-0.580 0.563-0.594
   ``BUFx8_ASAP7_75t_L``    14      1.8 to 27.3  0.674-0.697 0.654-0.725 0.506-0.541 0.504-0.579
   ``BUFx12f_ASAP7_75t_L``  93      9.1 to 48.7  0.691-0.714 0.736-0.751 0.532-0.573 0.601-0.615
   ``ICGx1_ASAP7_75t_L``    403     0.6 to 2.8   0.651-0.672 0.714-0.732 0.472-0.514 0.551-0.594
   ``ICGx4_ASAP7_75t_L``    10      0.9 to 2.4   0.682-0.704 0.681-0.719 0.525-0.551 0.531-0.584
   ``ICGx1_ASAP7_75t_R``    8       0.6 to 1.9   0.625-0.649 0.684-0.694 0.436-0.461 0.509-0.526
   ======================== ======= ============ =========== =========== =========== ===========

The highest ratio of TT to SS on either edge is 0.751, on the fall of the
``BUFx12f`` at the root of ``ctl_clk`` (48.7 fF). A pin whose slew is set
by its driving cell therefore stays within 60 ps at TT while it is within
60 / 0.751 = 79.9 ps at SS, which is rounded to 80 ps. The rounding
lets such a pin reach 60.1 ps at TT; the check holds the sinks to 60 ps at
TT on their own (below). Release 1.4 puts ``BUFx24`` at the trunk and lets
the flow size nets above the leaves up to it (section 12.3, end). Its
ratio of TT to SS is 0.748 to 0.754 on the rise and 0.762 to 0.797 on the
fall at 20 to 80 fF, which would bound a pin that it drives at 75.3 ps at
SS. It drives no sink: its loads are tree buffers, which the check holds
to the SDC's value, and the sinks below them are held at TT directly.

The clock pins of the sinks are characterised well beyond this value. The
table lists the input-transition index of every table that a clock pin
takes part in, and the pin's own limit.

.. table:: Characterised clock-pin transition of the sinks and gates

   ============================================= ========================== ================
   cells                                         index of the clock pin     max_transition
   ============================================= ========================== ================
   ``DFFHQNx1-x3``, ``SDFHx1-x4``, ``ICG*``      5 to 320 ps, SS, TT, FF    320 ps
   tree buffers (pin ``A``)                      5 to 320 ps, SS, TT, FF    320 ps
   ``fakeram_256x128``, ``fakeram_256x64``       9 to 227 ps, typical only  227 ps (default)
   ============================================= ========================== ================

The standard cells are those of the LVT, RVT and SLVT libraries that the
flow reads. The macros' Liberty measures slew between 20% and 80% of the
supply, and the standard cells' between 10% and 90%. An 80 ps edge of the
standard cells is about 60 ps in the macros' terms, a quarter of their
range.

The wire's share of a slew is the same at every corner, since ASAP7 has
one set of RC rules, so a pin with long wire before it slows less from TT
to SS than its driver does. On release 1.3 the ratio of TT to SS slew
measured at the registers' clock pins lies between 0.668 and 0.807, and
364 of the 14,236 register pins are above 0.751. The far end of the trunk
measures 0.942. A pin within 80 ps at SS can therefore exceed 60 ps at TT,
and TT is judged on its own.

The timer's slew check (``report_check_types -max_slew``) leaves a
clock-path maximum transition out, so sign-off's ``electrical`` check
does not judge it. The project's clock-tree check is the one that holds
it.

The clock-tree check (``make clock-tree``) reads the slew at every pin of
the clock network in both modes at SS, TT and FF: every tree buffer's input
and output, both pins of every clock gate, and the clock pins of every
register and macro. It holds the limits below, prints the worst pin of each
kind and the number of pins read, and fails where a limit is passed, where
a clock of the mode has no clock-path maximum transition in the SDC, where
no pin of a kind (buffer, gate, register, macro) is found, or where a clock
gate or macro has a clock pin outside the network. Inverters count as
buffers, and the ``ctl_clk`` divider, an ICG, as a gate; the design has no
clock multiplexer, since shift mode clocks the same tree from the same pin
and ``test_mode`` acts on the gates' test enables.

.. table:: Clock-path slew limits

   ====== ========================================= =====================================
   corner every clock-network pin                   clock pins of registers and macros
   ====== ========================================= =====================================
   SS     80 ps (SDC)                               80 ps (SDC)
   TT     80 ps (SDC)                               60 ps (sign-off)
   FF     80 ps (SDC)                               80 ps (SDC)
   ====== ========================================= =====================================

At FF the check applies the SDC value. A lower bound scaled from 60 ps at
TT by the cells' ratios of FF to TT (0.70 to 0.88 in the table above)
would be 42 to 53 ps. It would fail
sinks that meet sign-off's limit, because wire slows their slew less than
their drivers': the worst register of release 1.3 measures 46.1 ps at FF
against 53.9 ps at TT, a ratio of 0.855, so a register at 60 ps at TT
would be at about 51 ps at FF. Neither sign-off nor the cells' tables,
which start at 5 ps, ask for a limit there.

The routed layout of release 1.3, rebuilt from its commit, measures the
worst slews below with the clock-tree check. The insertion delay and skew
of the same runs equal those of record 023 (345.1 ps and 48.3 ps for
``clk`` at SS).

.. table:: Worst clock-path slew of release 1.3

   ====== ======================== ======================= ========== ==============
   corner ``clk``, every pin       ``ctl_clk``, every pin  registers  result
   ====== ======================== ======================= ========== ==============
   SS     75.7 ps, trunk's end     88.4 ps, 11 pins over   71.4 ps    fails at 80 ps
   TT     71.3 ps, trunk's end     72.8 ps                 53.9 ps    passes
   FF     70.2 ps, trunk's end     67.0 ps                 46.1 ps    passes
   ====== ======================== ======================= ========== ==============

In shift mode ``scan_clk`` reaches all of these pins and gives the worse
figure of each row. The 11 pins over the limit at SS are loads of the net
below the ``ctl_clk`` divider gate (``clknet_0__015201_``): eight leaf
buffer inputs and the clock pins of three gates
(``u_ctl_bridge/clockgate$_2`` and ``$_4``, ``u_axil/u_read_gate``). One
``BUFx12f`` drives the net's 17 loads over 220 um of wire on M6 and M7
(48.7 fF, 31.3 fF of it wire), and its output alone measures 71.3 ps at
SS.

The tree builder aims only its leaves at a slew, so the nets above them
are bounded in the flow. On the trials of release 1.4's RTL the trunk's
end measured up to 88.2 ps at SS with a ``BUFx12f`` at the entry and
81.8 ps with a ``BUFx16f``, and 76.7 ps with a ``BUFx24``, which the entry
now is. The centre drives the net to the tree's first level (200 um of
wire); a ``BUFx24`` there took the insertion delay of ``clk`` to 356.5 ps
at SS (trial c6), and a ``BUFx16f`` serves. After the tree, the driver of every net above the
leaves (a net that clocks no register) whose slowest pin passes 72 ps at
SS by the placement's estimate is sized up a step, from ``BUFx4f`` up to
``BUFx24``, in up to three rounds; the 8 ps under the limit leave room for
what routing adds on these nets. The leaves keep the builder's aim of
72 ps.

The tree builder reads the SDC's clock-path limit besides its own
``-max_slew``, and with the limit in force it built a tree that costs more
above the gates (section 14.10). From release 1.4's second build (run 025)
the flow lifts the clock-path limit to the libraries' 320 ps for the
builder alone, in the step before the tree, so that it builds to its leaf
aim of 72 ps; the step after the tree reads the SDC again, which restores
80 ps before the sizing above and before every later repair, and the
clock-tree check holds every pin of the routed tree to it. From the same
placement, the tree built so measured 76.2 ps at SS at its worst pin, a
buffer input below the trunk, against 77.9 ps (trials tCe and tB, record
025).

13 Power grid
=============

M1 and M2 carry the rails, M5 and M6 the core straps, M7 a coarse mesh, and M8
and M9 the mesh under the bumps. Each rail's bumps are 50 um apart in both
directions, with VDD and VSS offset by 25 um in x and y. Sign-off feeds each
rail at the M9 strap points under each bump's 16 um pad and nowhere else. The
macros join the grid from M5 onto their M4 pins.

Static IR drop must be at most 3% per rail at 1.25 times full-load power.
Static drop is proportional to current, so the limit is held as 3% / 1.25 =
2.4% at full load, about 15 mV of the 0.63 V supply at the power corner. The
block is hardened flat, so it has the whole of this share.

For IR each 256x128 macro counts at 2.5 mW and each 256x64 at 1.5 mW (both
estimates), 20 mW for the ten. Sign-off adds these figures to what the kit's
Liberty charges each macro. Because each wrapper gates the macro clock with
``ce_in``, the Liberty charge is small, and each macro counts a little above
its figure. The full-load run's per-instance power shows each macro's total.

14 Power
========

The power corner is SS at 0.63 V and 100 C. Full load is the testbench's
workload run of back-to-back 64-byte segments on alternating connections.
The idle run keeps the clock running with no traffic and no SRAM enabled, and
the quarter-load run sends one connection at 25% of line rate. Standard-cell
power is the total less the macros'. The budgets are listed below.

.. table:: Power budgets

   ================================================= ==============================
   figure                                            limit
   ================================================= ==============================
   idle standard-cell power                          15% of full load's
   quarter-load standard-cell power                  40% of full load's
   SLVT instances                                    35%
   ================================================= ==============================

The idle ratio, and not the SLVT cap, sets the SLVT share. Estimates put
full-load dynamic power near 12 mW, idle clock power near 0.85 mW and idle at
13% of full load with no SLVT. From these, leakage without SLVT is
(0.13 x 12 - 0.85) / 0.87 = 0.82 mW. At SS and 100 C an SLVT cell leaks about
six times as much as an LVT one, so a share s of SLVT instances scales leakage
by (1 + 5 s). Idle stays within 15% while 0.85 + 0.82 (1 + 5 s) <=
0.15 (12 + 0.82 (1 + 5 s)), that is for s up to about 7%. At the cap of 35%
idle would reach 22%. Quarter load, taken as idle plus a quarter of the load
power, is 36% at s = 7% and 41% at s = 35%. These figures are estimates and
are replaced by the three power runs.

The first power runs, on a trial route of the netlist of layout run 004
(runs/008), gave 30.22 mW of standard-cell power at full load, 8.69 mW in
idle (28.8%) and 12.77 mW at quarter load (42.3%), with 1.61 mW of logic
leakage in idle at SS. The estimate above had left out the clock tree that
reaches ungated registers (3.58 mW in idle) and the registers whose enables
synthesis could not turn into gates. Both ratios miss their limits, and the
fixes are listed in that record.

Synthesis therefore maps to LVT, repair may use SLVT only on paths that need
it, and cells with slack are recovered to RVT after closure.

On the layout of run 011 idle still took 16.3% of full load. The clock
buffers that reach free registers and gates took about 2.1 mW of its
4.0 mW, and the 1,100 registers clocked in idle about 1.0 mW. The tree
was then sized by load, the egress output registers got gates, the RTL
change of section 11.1 gated the tracker and the read path, and cells with
50 ps of slack were recovered to RVT. The table gives the power runs of
layout run 019, the layout of release 1.0, at SS.

.. table:: Power of layout run 019

   ============== ================= ================
   run            standard cells    share of full
   ============== ================= ================
   full load      22.99 mW
   idle           3.00 mW           13.1%
   quarter load   6.86 mW           29.8%
   ============== ================= ================

The ten macros add 4.07 mW at full load by their Liberty. SLVT cells are
1.2% of the instances.

14.1 Release 1.3 targets
------------------------

Release 1.3 is a new layout of release 1.2's function, drop-in for the
chip: the same outline, pins, pin order, ports, macro row, bumps and grid.
Its standard-cell power at SS, in the same windows and by the same power
scripts as release 1.2, must be at most the figures below, with every
other limit of the specification held (idle at most 15% and quarter load
at most 40% of the new full load). Setup slack at SS stays at least
release 1.2's +3.9 ps and the insertion delay of ``clk`` at most its
346.0 ps, or the record gives the reason for the trade.

.. table:: Power targets of release 1.3 (SS, standard cells)

   ================ ========================= ========================
   window           release 1.2 (run 022)     release 1.3, at most
   ================ ========================= ========================
   full load        23.19 mW                  20.87 mW (10% lower)
   idle             3.10 mW                   2.48 mW (20% lower)
   quarter load     6.97 mW                   5.92 mW (15% lower)
   ================ ========================= ========================

``make signoff`` checks the three figures with the ratios
(``scripts/power_ratio.py``), and sign-off's goal ``cell_power_mw``
checks its own full-load figure against 20.87 mW.

14.2 Where release 1.2's power goes
-----------------------------------

``make power-breakdown`` writes the power of every instance in each window
(``scripts/power_breakdown.tcl``, the same design, SPEF, SDC and SAIF as
the power check) and sorts it into classes (``scripts/power_breakdown.py``).
Cells without a unit in their name take the unit of the nearest register
or SRAM that their output reaches. A register's clock-pin power is its
clock pin's mean energy a transition in the SS Liberty times the pin's
transitions in the window, an estimate; the rest of its power stands under
registers. The table gives release 1.2's layout (run 022's routed DEF,
sha256 ``9197e41c...``), in mW at SS.

.. table:: Power of release 1.2 by class (mW at SS)

   ============================== ========= ========= =========
   class                          idle      quarter   full load
   ============================== ========= ========= =========
   clock tree above the gates     1.395     1.395     1.395
   trunk (two buffers)            0.031     0.031     0.031
   bank clock gates (663)         0.296     0.372     0.575
   SRAM wrapper gates (10)        0.005     0.006     0.009
   buffers behind the gates (610) 0.163     0.511     1.932
   register clock pins            0.287     0.614     1.943
   registers, rest                0.423     1.311     5.219
   logic                          0.480     2.672     11.844
   hold buffers (4,326)           0.017     0.034     0.140
   other (ports, spares, ties)    0.004     0.023     0.101
   total                          3.101     6.969     23.189
   ============================== ========= ========= =========

In idle the tree above the gates takes 45%: 0.40 mW inside its 108
buffers and 0.99 mW in switching its nets, which load, besides wire, the
clock pins of the 663 bank gates (2.13 fF each, 1.41 pF in all) and of the
607 registers that are clocked in idle. 541 of these hang on the free tree
(synthesis left their enable multiplexers: 68 bits in sets too small for a
gate, 185 with a late or untimed enable, the rest without an enable), and
66 on ``ctl_clk`` behind its divider gate alone, ``u_axil``'s write
operands among them (the load census of section 14.7 corrects the reading
of release 1.3, which took them to be behind a gate of their own).
Leakage is 0.68 mW, mostly logic. At full load the gated nets' 507
``BUFx12f`` roots and the registers behind them take 3.9 mW, the ring's
registers and logic 8.2 mW, GHASH's 4.5 mW. The 4,326 hold buffers take
0.6% of the full-load power: their count is an area figure more than a
power one.

Hold buffers by the path they serve (``make hold-classes``; each buffer's
chain is followed to its last cell, and the worst min path through it at
FF is classed by its ends):

.. table:: Hold buffers of release 1.2 by class

   =========================== ======== ===========================================
   class                       buffers  cause
   =========================== ======== ===========================================
   SRAM input pins             1,923    the SRAM model's hold time, on 717 pins
   across gates                1,102    launch and capture behind different gates,
                                        or one behind a gate and one on the free
                                        tree: the skew between the branches
   scan shift                  943      a flop's output straight into the next
                                        flop's scan input, across leaves
   input ports                 356      minimum input delay 0 at the mean clock
                                        arrival, for registers clocked later
   same leaf                   2
   =========================== ======== ===========================================

Cells by flavour and least setup slack at SS over their pins (clock cells
counted apart):

.. table:: Flavours of release 1.2 by setup slack (cells)

   ======== ====== ====== ====== ====== ======= ======== ====== ======= =======
   flavour  0-10   10-20  20-30  30-50  50-100  100+     none   clock   share
   ======== ====== ====== ====== ====== ======= ======== ====== ======= =======
   SLVT     67     152    340    565    447     89       0      0       2.1%
   LVT      96     349    1,151  4,788  10,237  3,834    0      1,385   27.4%
   RVT      81     272    821    3,427  14,356  34,368   2,856  8       70.5%
   ======== ====== ====== ====== ====== ======= ======== ====== ======= =======

14,071 LVT cells keep 50 ps or more of slack in the routed layout. The
recovery to RVT swapped them after routing and gave them back, because at
SS an RVT cell is far slower than its LVT twin, and a path of such cells
falls below the limit (section 14.3, item 5).

14.3 Plan of release 1.3
------------------------

Each item names its cause in the breakdown and the saving derived before
the run. Record 023 gives what each trial gained, measured.

1. Root cells by load behind the gates (section 12.1). A ``BUFx12f`` takes
   about 2.3 fJ of internal energy a cycle and loads its gate with
   2.26 fF, a ``BUFx4f`` 0.8 fJ and 0.98 fF. Over the 507 gated nets, at
   the gates' duty at full load (the class takes 1.93 mW), that is about
   0.5 mW at full load; in idle, where the gates are closed, it is leakage
   alone.
2. Wider bank gates (section 12.1). Each bank gate costs about 1.3 uW in
   every window (0.42 uW inside it, 0.87 uW for its clock pin on the tree
   above). 252 fewer gates save about 0.33 mW in each window, and the tree
   above needs fewer buffers. Behind a wider gate the registers get a small
   tree, which toggles only while the gate is open.
3. Hold margin. The flow repaired hold to 10 ps above the 8 ps uncertainty.
   Record 018 measured the flow's routed extraction within 1.7 ps of
   sign-off's on hold at FF. The flow now repairs to 0 ps, and the repair
   round on the routed database to 2 ps. The hold buffers are 0.6% of the
   full-load power, so this is an area saving.
4. Fewer and smaller tree buffers. The tree's leaves were aimed at 60 ps
   at SS, which sign-off's 60 ps at TT does not need (release 1.2 measured
   at most 55.8 ps at TT, 43.0 ps on the new layout of run 021). A slower
   aim lets the builder drive more sinks from each buffer and pick smaller
   ones. The 1.40 mW of the tree above the gates in idle is about one
   third internal power of its buffers, so a fifth fewer buffer
   capacitance is about 0.1 mW in each window.
5. Downsizing of cells with setup slack, after the tree stage's repair.
6. Recovery to RVT at a lower slack floor, in tiers of falling slack, and
   SLVT cells to LVT where RVT is too slow.
7. Registers clocked in idle (607, about 0.45 mW in idle) and a second
   level of gating over the ring and GHASH need RTL changes, whose enables
   the synthesis judged late (section 14.5).

14.4 Release 1.3
----------------

Items 1 to 4 are in release 1.3. Its tree measures a ``clk`` insertion
delay of 345.1 ps and a skew of 48.3 ps at SS (limits 350 and 80 ps,
release 1.2: 346.0 and 48.2 ps) and a clock slew of 53.9 ps at TT (limit
60 ps), and setup at SS keeps +11.2 ps (run 023). Items 5 and 6 were tried and gave next to
nothing (record 023): the logic is synthesised at the smallest sizes, so
downsizing found no cell, and at SS an RVT cell is so much slower than its
LVT twin that the recovery gave back most of what a lower floor swapped
(1,191 more RVT cells, about 8 uW). A denser placement (density 0.72 and
0.80) shortened the wires by 5 to 8% but cost idle power through its tree
and setup slack at SS.

The power runs on the routed netlist of release 1.3 (run 023) give the
figures below, against release 1.2's and the targets of section 14.1.

.. table:: Standard-cell power at SS, release 1.2 against release 1.3

   ============== ============== ============== ================ ========
   window         release 1.2    release 1.3    target           met
   ============== ============== ============== ================ ========
   full load      23.19 mW       22.07 mW       20.87 mW         no
   idle           3.10 mW        2.40 mW        2.48 mW          yes
   share          13.4%          10.9%          15% (limit)      yes
   quarter load   6.97 mW        6.18 mW        5.92 mW          no
   share          30.1%          28.0%          40% (limit)      yes
   ============== ============== ============== ================ ========

The class table of both releases (``make power-breakdown`` on each) shows
where the savings came from: the tree above the gates (105 buffers in
place of 108, smaller, with fewer gate pins to drive), the gates
themselves, and the roots behind them. The logic's leakage fell with the
spare cells that the new layout does not carry and with the recovery to
RVT on a new placement. Registers and logic at full load did not move.

.. table:: Power by class, release 1.2 against release 1.3 (mW at SS)

   ============================== =============== =============== ================
   class                          idle            quarter         full load
                                  1.2 / 1.3       1.2 / 1.3       1.2 / 1.3
   ============================== =============== =============== ================
   clock tree above the gates     1.395 / 0.953   1.395 / 0.953   1.395 / 0.953
   trunk                          0.031 / 0.032   0.031 / 0.032   0.031 / 0.032
   bank clock gates               0.296 / 0.177   0.372 / 0.217   0.575 / 0.303
   SRAM wrapper gates             0.005 / 0.005   0.006 / 0.005   0.009 / 0.008
   buffers behind the gates       0.163 / 0.121   0.511 / 0.411   1.932 / 1.604
   register clock pins            0.287 / 0.291   0.614 / 0.618   1.943 / 1.947
   registers, rest                0.423 / 0.428   1.311 / 1.305   5.219 / 5.175
   logic                          0.480 / 0.376   2.672 / 2.589   11.844 / 11.807
   hold buffers                   0.017 / 0.015   0.034 / 0.034   0.140 / 0.146
   other (ports, spares, ties)    0.004 / 0.002   0.023 / 0.021   0.101 / 0.100
   total                          3.101 / 2.400   6.969 / 6.184   23.189 / 22.074
   ============================== =============== =============== ================


14.5 Open after release 1.3
---------------------------

The full-load and quarter-load targets stay open. At full load the logic
and registers take about 17 mW, 8.2 mW of it in the ring and 4.5 mW in
GHASH, which no layout setting reached. The next savings are in the RTL:
gates for the 541 registers on the free tree that are clocked in idle
(entry connections and counts of the in-flight table, the PDU look-ahead
queue, the tracker's beat data and sequence; synthesis kept their enable
multiplexers because it judged the enables late) and for ``u_axil``'s
write data, clocked on every edge of ``ctl_clk``; and a second level of gating over
the ring and GHASH. Each needs its enable timed against a gate that sits
one level higher in the tree (design review, finding 23).

14.6 Release 1.4 targets
------------------------

Release 1.4 takes the open targets of release 1.3 to their causes in the
RTL (section 11.1, fifth change) and in the tree (section 12.2), in a new
layout that is drop-in for releases 1.2 and 1.3. The windows, the power
scripts and sign-off's ``[power]`` are release 1.3's. Every other limit of
the specification holds, setup at SS keeps at least release 1.3's +11.2 ps
(or at least release 1.2's +3.9 ps, with the cause recorded), hold at FF
at least 0 ps with its 8 ps of uncertainty, and the clock trees stay
within their insertion and skew limits at every corner and mode.

.. table:: Targets of release 1.4 (SS, standard cells)

   ====================== ================== ================== =========================
   figure                 release 1.2 (022)  release 1.3 (023)  release 1.4
   ====================== ================== ================== =========================
   full-load power        23.19 mW           22.07 mW           at most 20.87 mW
   idle power             3.10 mW            2.40 mW            at most 2.48 mW
   quarter-load power     6.97 mW            6.18 mW            at most 5.92 mW
   hold buffers           4,326              4,777              fewer than 4,326
   standard-cell area     12,459 um2         12,112 um2         recorded, with its cause
   ====================== ================== ================== =========================

14.7 Where release 1.3's power goes, by register load
-----------------------------------------------------

``make load-census`` counts, for every register bank in each window, the
clock edges at its clock pins, the bit-loads that change the register and
those that load the value it holds, and, from the locked testbench with a
load monitor (``tests/power/load_monitor.sv``), the loads whose value no
later stage reads. It takes each bank's register, clock and logic power
from the power of every instance (section 14.2). On release 1.3's layout,
rebuilt from its commit (DEF sha256 ``9fd61665...``, run 023's), its
windows add up to 2.400, 6.184 and 22.074 mW, run 023's figures. The whole
census is in ``runs/024-census.md``; its main findings follow.

At full load each round unit loads in 15,489 of the window's 15,496
cycles, and every load carries a block: the ring takes 8.14 mW (2.81 mW
registers, 5.33 mW logic), and half of its bit-loads change, as cipher
data does. The multiplier folds in 11,185 cycles, three folds a block,
each needed; GHASH takes 4.62 mW, 3.18 mW of it the multiplier's logic.
The loads that carry a value which no stage uses are few.

.. table:: Unused loads and idle inputs of release 1.3 at full load

   ======================================================== ============ ==========
   cause                                                    unused       saving
   ======================================================== ============ ==========
   ``out_key`` loaded in round 10, which no unit reads      594,816 bits 0.085 mW
   GHASH's hash register loaded while the next fold takes   411,648 bits 0.064 mW
   the product straight from the multiplier
   result queue's input (hash xor block) switching without  400,654      0.075 mW
   a push                                                   toggles
   multiplier's remaining chunks shifted on the last fold   321,382 bits 0.043 mW
   tracker's staged context loaded in the cycle in which    292,992 bits 0.036 mW
   the load takes the macro outputs
   ``op_block`` loaded for a flush operation                118,912 bits 0.023 mW
   ======================================================== ============ ==========

In idle and at quarter load the floor is the clock. 607 registers are
clocked in every cycle with no gate of their own, 541 on the ``clk`` tree
(the tracker's beat and context registers, the in-flight table's
connections and counts, the look-ahead queue) and 66 on ``ctl_clk``
behind its divider alone, ``u_axil``'s write operands among them. Their
clock pins take 0.29 mW and, shared equally among each buffer's leaves (an
estimate), their part of the tree above 0.54 mW in every window, 0.83 mW
in all, where section 14.3 counted their clock pins and the gates' share
alone (0.45 mW); in idle none of them loads, at quarter load the busiest in 712 of
6,005 cycles. The ring loads in 2,095 of quarter load's cycles and GHASH
in 1,171, while the ring's 75 and GHASH's 22 bank gates and the tree above
them toggle in every cycle. Sixty of the ring's gates are the S-boxes'
own, 12 bits each, all on the same enable.

14.8 Plan of release 1.4
------------------------

Each item names its cause in the census and its saving derived before the
run, in mW at SS for idle, quarter load and full load.

.. table:: Items of release 1.4 and their derived savings

   === ================================================ ========= ========= =========
   no. item                                             idle      quarter   full
   === ================================================ ========= ========= =========
   1   S-box registers behind shared gates (11.1, 1)    0.095     0.095     0.095
   2   ``out_key`` not loaded in round 10 (11.1, 2)     0.000     0.014     0.085
   3   entry unit chosen by a register (11.1, 3)        0.000     0.012     0.000
   4   multiplier chunks held after the last fold       0.000     0.009     0.043
       (11.1, 4)
   5   result queue input held at zero (11.1, 5)        0.000     0.015     0.075
   6   SRAM taps one level up (12.2)                    \-        \-        hold buffers at the macros
   7   scan chains in the order of the tree (12.2)      \-        \-        hold buffers in shift
   8   clock-path maximum transition (12.3)             \-        \-        slew bounded at SS
   \   sum of items 1 to 5                              0.095     0.145     0.298
   === ================================================ ========= ========= =========

Item 1 saves a gate's clock pin and its share of the tree above, about
2.1 uW a gate in every window (census, the ring's 75 gates with their
0.156 mW), for 45 fewer gates. Items 2, 4 and 5 save the unused loads and
toggles of the table of section 14.7, scaled to each window.

The census named more savings, which release 1.4 does not take. Gates for
the registers on the free trees, on enables made of registers, would save
0.41, 0.38 and 0.17 mW, and one for ``u_axil``'s write operands 0.04 mW in
every window; synthesis then left other registers without their gates
(section 11.1). Loads qualified by their use in GHASH and the tracker
(the hash register, the staged context, ``op_block``) would save 0.12 mW
at full load, but each qualifier comes from a late decode or from the
stall, so that synthesis would keep their multiplexers. A second level of
gating over the ring and GHASH is derived in section 12.2 and not built.
With every item, the derived figures miss two targets: full load falls to
about 21.78 mW against 20.87 mW, since at full load the ring and the
multiplier do work that each block needs, and quarter load to about
6.04 mW against 5.92 mW. Idle falls to about 2.31 mW (target 2.48 mW).
The targets stay as set, and a target that the release misses is listed
in ``signoff/pending`` with its figure and cause (design review, finding
31). The quarter-load savings of items 2 to 5 are the census's figures
for that window, not a scaling of the full-load ones; item 3 is the
census's wasted input toggles of units 1 and 2 (0.006 mW each), less
about 4 uW for its three new registers on the free clock.

14.9 What the power figures leave out
-------------------------------------

Every power figure of this section takes its activity from a simulation
of the routed netlist without cell or wire delays (``make power-activity``),
so each net toggles at most once in a cycle. Glitches, the extra toggles
that unequal path delays cause in deep XOR trees, are in none of the
figures: the S-boxes and MixColumns of the ring and the multiplier of GHASH
are made of such trees, and their real switching power is higher than
given. The SRAM macros' power comes from their typical-only Liberty and is
an estimate. A register's clock-pin power is its Liberty's mean energy a
transition times the pin's transitions (section 14.2), and the tree above
the gates is shared among its leaves equally in the census, both
estimates.

14.10 Release 1.4, first build
------------------------------

Items 1 to 5 of section 14.8 and the scan order of section 12.2 are in
release 1.4 (run 024); on its tree the SRAM taps and the sizing of clock
nets above the leaves found nothing to do. Its ``clk`` insertion delay is
341.1 ps and its skew 57.7 ps at SS (limits 350 and 80 ps), the clock slew
77.9 ps at SS at the trunk's end (limit 80 ps), and it has 3,439 hold
buffers (release 1.3: 4,777). Setup at SS is +8.9 ps, under release 1.3's
+11.2 ps and over release 1.2's +3.9 ps: the repair round on the routed
layout repairs to 8 ps, and the worst path, from ``u_ingress``'s hash read
pointer through the packer's byte placement to ``u_hash/op_block``, ended
0.9 ps above it. Sign-off's electrical check failed on one pin, the input
of chain 11's scan output buffer, at 320.1 ps against its Liberty limit of
320 ps at SS, which the flow's extraction read just under the limit. The
power runs give the figures below.

.. table:: Standard-cell power at SS, releases 1.2, 1.3 and 1.4

   ============== ============== ============== ============== ================ ========
   window         release 1.2    release 1.3    release 1.4    target           met
   ============== ============== ============== ============== ================ ========
   full load      23.19 mW       22.07 mW       21.69 mW       20.87 mW         no
   idle           3.10 mW        2.40 mW        2.62 mW        2.48 mW          no
   share          13.4%          10.9%          12.1%          15% (limit)      yes
   quarter load   6.97 mW        6.18 mW        6.22 mW        5.92 mW          no
   share          30.1%          28.0%          28.7%          40% (limit)      yes
   ============== ============== ============== ============== ================ ========

The class tables of both releases (``make power-breakdown``) show where it
went. The RTL change took 0.37 mW of logic at full load and 0.12 mW at
quarter load, as derived, and the shared S-box gates 0.04 mW of gates in
every window. The tree above the gates took 0.19 mW more in every window:
under the SDC's clock-path limit of section 12.3 the tree builder aims
every level at the limit, and built 186 buffers above the gates where
release 1.3 had 105, in 8 to 10 levels where the same RTL without the
limit had 7 to 8 (trial c5). The layouts of
the same RTL without the limit (trials c4 and c5, record 024) measured
2.42 to 2.44 mW in idle, 6.02 to 6.04 mW at quarter load and 21.52 to
21.53 mW at full load, but their slew at the trunk's end and below the
trunk's centre passed 80 ps at SS (87.6 ps).

.. table:: Power by class, release 1.3 against release 1.4 (mW at SS)

   ============================== =============== =============== ================
   class                          idle            quarter         full load
                                  1.3 / 1.4       1.3 / 1.4       1.3 / 1.4
   ============================== =============== =============== ================
   clock tree above the gates     0.953 / 1.143   0.953 / 1.143   0.953 / 1.143
   trunk                          0.032 / 0.041   0.032 / 0.041   0.032 / 0.041
   bank clock gates               0.177 / 0.138   0.217 / 0.161   0.303 / 0.221
   SRAM wrapper gates             0.005 / 0.005   0.005 / 0.005   0.008 / 0.008
   buffers behind the gates       0.121 / 0.158   0.411 / 0.433   1.604 / 1.565
   register clock pins            0.291 / 0.289   0.618 / 0.611   1.947 / 1.921
   registers, rest                0.428 / 0.433   1.305 / 1.307   5.175 / 5.146
   logic                          0.376 / 0.393   2.589 / 2.468   11.807 / 11.441
   hold buffers                   0.015 / 0.015   0.034 / 0.028   0.146 / 0.109
   other (ports, ties)            0.002 / 0.002   0.021 / 0.020   0.100 / 0.097
   total                          2.400 / 2.617   6.184 / 6.216   22.074 / 21.691
   ============================== =============== =============== ================

The three targets stay open, each listed in ``signoff/pending`` with its
figure and cause: full load for the work that each block needs (section
14.7), quarter load and idle for the clock floor, which the slew limit
raised. A tree that meets the limit with release 1.3's depth needs the
builder to aim its upper levels apart from its leaves, or fewer, longer
upper nets of larger buffers; neither was tried.

14.11 Release 1.4, second build
-------------------------------

Run 024's sign-off failed on one pin's slew, and its tree cost 0.19 mW
above the gates. The second build (run 025) keeps run 024's RTL,
constraints, floorplan and placement, and changes two steps of the flow
(record 025):

1. The repair round on the routed layout holds every pin to 310 ps, 10 ps
   under the libraries' limit, for the difference between the flow's
   extraction and sign-off's (0.05 ps over at one pin in run 024). On run
   024's routed base it repaired seven pins between 310 and 320 ps.
2. The tree builder builds to its own leaf aim of 72 ps without the SDC's
   clock-path limit, which the step after the tree restores (section
   12.3).

From the same placement the builder then put 155 buffers above the gates
where it had put 186, and 767 behind them where it had put 661. The tree
above the gates, which switches in every cycle, took 1.003 mW where it
took 1.143 mW, and the clock-tree check passes at every corner and mode
(76.2 ps at SS at its worst pin). The power runs give:

.. table:: Standard-cell power at SS, releases 1.2, 1.3 and 1.4 (second build)

   ============== ============== ============== ============== ================ ========
   window         release 1.2    release 1.3    release 1.4    target           met
   ============== ============== ============== ============== ================ ========
   full load      23.19 mW       22.07 mW       21.53 mW       20.87 mW         no
   idle           3.10 mW        2.40 mW        2.45 mW        2.48 mW          yes
   share          13.4%          10.9%          11.4%          15% (limit)      yes
   quarter load   6.97 mW        6.18 mW        6.05 mW        5.92 mW          no
   share          30.1%          28.0%          28.1%          40% (limit)      yes
   ============== ============== ============== ============== ================ ========

The figures are those of the power runs on trial tCe, whose routed DEF
run 025 rebuilt byte for byte (sha256 ``1b285f43...``). Against release 1.3 the
RTL change took 0.39 mW of logic at full load and 0.12 mW at quarter load;
the tree above the gates is still 0.05 mW over release 1.3's (105 buffers,
0.953 mW), which keeps idle 0.05 mW above it. The idle target is met and
its row has left ``signoff/pending``. Full load stays 0.66 mW and quarter
load 0.13 mW above their targets, each listed with its figure and cause:
at full load the ring and the multiplier do the work that each block
needs (section 14.7); at quarter load the floor is the clock, 2.23 mW of
6.05 mW, of which the registers' own clock pins take 0.61 mW and the
tree above the gates 1.00 mW.
