.. ============================================================================
.. interface.rst
.. Mullan-RXE ports, registers and observable behaviour
.. ============================================================================

=============================
Mullan-RXE interface
=============================

1 Design
========

Mullan-RXE receives the TCP payload of up to 256 connections on one 64-bit
AXI4-Stream port, decrypts TLS 1.3 records protected with AES-128-GCM, checks
each record's tag, delineates the NVMe/TCP PDUs in the plaintext and checks
their header and data digests (CRC32C). The plaintext leaves on a second
64-bit AXI4-Stream port with the PDU type, PDU offset, digest status and tag
status beside each beat. Firmware sets connections up and confirms
resynchronisation through a 32-bit AXI4-Lite port. This document gives what
is seen at the ports and registers. The internal structure is in the
specification.

Byte order follows the standards. A 128-bit key, subkey or block holds its
byte 0 (the first byte of the FIPS-197 and GCM hex strings) in bits
[127:120]. On the streams, byte 0 of a beat is tdata[7:0] and is the first
byte on the wire.

2 Ports
=======

The ports are listed below. Every input is sampled by a register and every
output is driven by a register.

.. table:: Ports

   ======================= ===== ===== ========= =============================================
   port                    dir   width clock     function
   ======================= ===== ===== ========= =============================================
   clk                     in    1     .         core clock, 1.03125 GHz
   ctl_phase               in    1     clk       phase of the control clock (section 3.2)
   rst_n                   in    1     async     core reset, active low
   ctl_rst_n               in    1     async     control reset, active low
   test_mode               in    1     static    0 in operation, 1 for scan
   scan_en                 in    1     scan_clk  scan shift enable
   scan_in                 in    16    scan_clk  scan chain inputs
   scan_out                out   16    scan_clk  scan chain outputs
   s_axis_tvalid           in    1     clk       ingress beat valid
   s_axis_tready           out   1     clk       ingress beat accepted
   s_axis_tdata            in    64    clk       ingress payload bytes
   s_axis_tkeep            in    8     clk       ingress byte enables
   s_axis_tlast            in    1     clk       last beat of a TCP segment
   s_axis_tuser            in    40    clk       [7:0] connection, [39:8] TCP sequence
   m_axis_tvalid           out   1     clk       egress beat valid
   m_axis_tready           in    1     clk       egress beat accepted
   m_axis_tdata            out   64    clk       egress bytes
   m_axis_tkeep            out   8     clk       egress byte enables
   m_axis_tlast            out   1     clk       last egress beat of a segment
   m_axis_conn             out   8     clk       connection
   m_axis_pdu_type         out   8     clk       PDU type of the beat's bytes
   m_axis_pdu_offset       out   32    clk       PDU offset of the beat's first byte
   m_axis_digest_status    out   4     clk       header and data digest status
   m_axis_tag_status       out   2     clk       record end and tag status
   m_axis_raw              out   1     clk       bytes passed without decryption
   s_axil_awvalid          in    1     ctl_clk   write address valid
   s_axil_awready          out   1     ctl_clk   write address ready
   s_axil_awaddr           in    12    ctl_clk   write byte address
   s_axil_wvalid           in    1     ctl_clk   write data valid
   s_axil_wready           out   1     ctl_clk   write data ready
   s_axil_wdata            in    32    ctl_clk   write data
   s_axil_wstrb            in    4     ctl_clk   write byte strobes
   s_axil_bvalid           out   1     ctl_clk   write response valid
   s_axil_bready           in    1     ctl_clk   write response ready
   s_axil_bresp            out   2     ctl_clk   write response (OKAY 0, SLVERR 2)
   s_axil_arvalid          in    1     ctl_clk   read address valid
   s_axil_arready          out   1     ctl_clk   read address ready
   s_axil_araddr           in    12    ctl_clk   read byte address
   s_axil_rvalid           out   1     ctl_clk   read data valid
   s_axil_rready           in    1     ctl_clk   read data ready
   s_axil_rdata            out   32    ctl_clk   read data
   s_axil_rresp            out   2     ctl_clk   read response (OKAY 0, SLVERR 2)
   irq                     out   1     ctl_clk   interrupt, active high level
   ======================= ===== ===== ========= =============================================

3 Clocks and resets
===================

3.1 Core clock
--------------

``clk`` runs at 1.03125 GHz (969.697 ps). Both streams are timed on it.

3.2 Control clock
-----------------

The AXI4-Lite port runs on ``ctl_clk``, which is ``clk`` divided by two
inside the block by a clock gate. The AXI4-Lite master uses a 515.625 MHz
clock whose rising edges fall on rising edges of ``clk``. ``ctl_phase`` must
be high in exactly the ``clk`` cycles that begin at a rising edge of the
master's clock, and low in the others. The block registers ``ctl_phase`` and
opens its clock gate in the following cycle, so every rising edge of
``ctl_clk`` coincides with a rising edge of the master's clock. No reset
stops ``ctl_clk`` or changes its phase. All AXI4-Lite outputs change only
at those edges, except the readies, which a control reset clears at its
assertion (section 3.3).

3.3 Resets
----------

Both resets may fall at any time. Each is asserted asynchronously at its
pin, which clears the reset's two-stage synchroniser, so the domain is in
reset from the pin's fall. The reset is released through the two stages in
its own clock domain. ``s_axis_tready`` is a register cleared
asynchronously by the core reset, and ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are registers cleared
asynchronously by the control reset. Each is low from that reset's
assertion until the reset ends, so its port accepts no transfer at any
clock edge after the fall. Every other register takes the synchronous
reset at the first rising edge of its clock after the fall, or at the
second if the fall comes too close before the first. From that edge on
``m_axis_tvalid`` is low in a core reset, and ``s_axil_bvalid`` and
``s_axil_rvalid`` are low in a control reset. A beat or transfer accepted
before the fall is a transfer in progress, which the reset may drop.

The control domain sees a core reset at the first ``ctl_clk`` edge after
``rst_n`` falls, or at the second when the fall comes too close before the
first. The AXI4-Lite readies fall at that edge and stay low until
the core is out of reset, and a transfer accepted up to that edge is
answered as at any other time. The effects of each reset are listed
below.

.. table:: Resets

   =========== ================ ======================================================================
   reset       minimum length   effect
   =========== ================ ======================================================================
   rst_n       8 clk cycles     Clears the core: stream pipeline, command execution, candidate queue.
                                Data in flight is lost, and an egress segment may end without
                                tlast. ``s_axis_tready`` and ``m_axis_tvalid`` are low while the
                                core is in reset. After deassertion the core marks all 256
                                connections as not set up (about 260 cycles), and only then raises
                                ``s_axis_tready``. A command that was pending or executing is
                                aborted (STATUS.aborted).
   ctl_rst_n   8 clk cycles     Clears the AXI4-Lite slave and every register of section 6 to its
                                reset value, except the fields that show core state (STATUS.busy
                                and STATUS.core_reset, IRQ_STATUS[0], CAND_INFO and CAND_SEQ),
                                because the candidate queue keeps its entries. A transfer in
                                progress is dropped. A command already passed to the core still
                                completes, and STATUS.busy stays 1 until it does.
   =========== ================ ======================================================================

The core is "in reset" (STATUS.core_reset = 1) from the assertion of
``rst_n`` until the marking of connections ends. A response already
pending (``bvalid`` or ``rvalid`` high) is still delivered during a core
reset. Within 8 ``ctl_clk`` cycles after both domains are out of reset the
slave accepts transfers again. Within 300 ``clk`` cycles after
``rst_n`` is deasserted ``s_axis_tready`` is high again. A beat or a
transfer presented in the first cycle in which its ready is high is
accepted normally.

4 Ingress stream
================

A TCP segment is a sequence of beats ending with ``s_axis_tlast``. Its first
beat's ``s_axis_tuser`` gives the connection and the TCP sequence number of
the segment's first byte, and the source keeps ``s_axis_tuser`` constant
through the segment. ``s_axis_tkeep`` is all ones on every beat except the
last, whose kept bytes are contiguous from byte 0 (1 to 8 bytes). A segment
holds 1 to 16384 bytes. Beats follow AXI4-Stream rules: a beat is accepted in
a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` high.

Each connection keeps the sequence number that it expects next. A segment
whose sequence number differs from it is a gap (section 5.4). The expected
number then becomes the segment's sequence number plus its length, modulo
2^32, whatever the connection's state.

5 Processing
============

5.1 Connection states
---------------------

Each connection is in one of the states below. Every connection is OFF after
a core reset.

.. table:: Connection states

   ======== ===== ========================================================================
   state    code  behaviour
   ======== ===== ========================================================================
   OFF      0     Not set up. All bytes leave raw. No gap detection.
   DECRYPT  1     Records are decrypted and checked, PDUs delineated.
   SEARCH   2     After a gap or an implausible record header. Bytes leave raw while the
                  engine searches for a plausible record header.
   TRACK    3     A candidate header was found, or a record that is not application data
                  ended. Bytes leave raw while the engine follows the record lengths from
                  the candidate and waits for CONFIRM.
   ======== ===== ========================================================================

5.2 Records
-----------

In DECRYPT the byte stream of a connection is a sequence of TLS 1.3 records.
A record is a five-byte header (type 0x17, version 0x0303, length L as a
16-bit big-endian number) followed by L bytes of ciphertext, of which the
last 16 are the tag. A header is plausible when its type and version match
and 17 <= L <= 16640. The ciphertext before the tag is the encrypted inner
plaintext: the content, then one byte of inner content type. A record may
start and end anywhere in a segment, and its header, ciphertext and tag may
be split across any number of segments.

The record's nonce is the connection's 96-bit IV XOR the 64-bit record
sequence number, right-aligned. Keystream block i (i = 0 for the first
ciphertext byte) is E(K, nonce || (i + 2)), with the counter as a 32-bit
big-endian number. The tag is E(K, nonce || 1) XOR GHASH(H, A, C), with the
five header bytes as additional data A and the L - 16 ciphertext bytes as
C, as in the GCM specification ("The Galois/Counter Mode of Operation",
section 2.3). The record sequence number starts at the value that firmware
gives (RSEQ) and increases by one with every record.

The engine strips the header, the tag and the inner content type byte, and
passes the decrypted content. When the last byte of the tag has been
checked, a record-end beat carries the result (section 5.5). When the inner
content type byte is not 23 (application data), which includes every padded
record, the record-end beat reports it with tag status 3 if the tag matched
(2 if not), the PDU position becomes unknown, and the connection enters
TRACK with the next record header as its candidate (reason 2, section 5.4).
The decrypted content of such a record has already left as PDU bytes, and
the record-end beat tells the consumer to discard it.

An implausible header in DECRYPT, the header that starts decryption after
a CONFIRM included, sends the connection to SEARCH at that header's first
byte, and the header's bytes leave raw (section 5.5 gives the beat of those
that came in earlier segments). A record whose tag fails (status 2) and
whose inner content type byte is 23 changes nothing else: the connection
stays in DECRYPT.

5.3 PDUs
--------

The decrypted content of a connection's records, taken in order across
records and segments, is a sequence of NVMe/TCP PDUs. Each PDU starts with
the eight-byte common header: PDU type (byte 0), flags (byte 1, bit 0
HDGSTF, bit 1 DDGSTF), HLEN (byte 2), PDO (byte 3) and PLEN (bytes 4 to 7,
little-endian). The header digest HDGST, present when HDGSTF is 1, is the
four bytes at offset HLEN and covers bytes 0 to HLEN - 1. When PDO is not 0
the data run from offset PDO to PLEN - 1, less the four bytes of DDGST at
the end when DDGSTF is 1, and DDGST covers exactly the data. When PDO is 0
the PDU has no data and no DDGST. Bytes between the header (with its
digest) and PDO are padding and are covered by no digest. Both digests are
CRC32C (initial value 0xFFFFFFFF, final complement), sent least significant
byte first.

A common header is valid when HLEN >= 8, and, for PDO = 0, PLEN = HLEN +
4 HDGSTF, or, for PDO != 0, PDO >= HLEN + 4 HDGSTF and PLEN >= PDO + 4
DDGSTF. The check is made at the header's byte 7. When it fails, the PDU
position is unknown from the next byte on.

The PDU position is known after SETUP or CONFIRM once a decrypted byte with
the TCP sequence number PDU_SEQ arrives, which is then byte 0 of a PDU. The
TCP sequence number of a decrypted byte is that of its ciphertext byte. If
the first content byte after the command has a later sequence number than
PDU_SEQ (a difference below 2^31), the position is stale: it stays unknown
and RD_STATE.pdu_stale is set. The position is also unknown after a gap and
after a record that is not application data.

5.4 Resynchronisation
---------------------

A gap in DECRYPT, SEARCH or TRACK sends the connection to SEARCH at the
gap's first byte, and discards any candidate, pending confirm, partial
record and PDU position. The record that the gap interrupted gets no
record-end beat.

In SEARCH the engine looks, from the first raw byte on, for the first five
consecutive bytes of the connection's stream that form a plausible record
header, also across beats and segments. The connection then enters TRACK
with that header as the candidate (reason 1). In TRACK the engine follows
the records from the candidate by their lengths. The candidate is record 0,
and every following header increases the count by one. An implausible
header in TRACK sends the connection back to SEARCH from the byte after
that header's fifth byte. Like a gap, it discards the candidate and a
pending confirm, also one that was accepted while the header was arriving.

Entering TRACK pushes a report (connection, reason, TCP sequence number S of
the candidate's first byte) into a four-entry queue that firmware reads
through CAND_INFO and CAND_SEQ. The reports of one connection enter the
queue in the order of its byte stream. Reports of different connections
can enter in another order when they come from ingress beats that were
accepted at most 16 beats apart. When the queue is full the report is lost
and CAND_INFO.overflow is set. One report is also lost, with the same
flag, when a report comes while two earlier ones still wait for the
reports of records ahead of them in their streams (records whose inner
type was not 23 and whose last tag byte the engine has not yet checked).
The flag is cleared
by the write that removes the head, so a report lost between the read of
CAND_INFO and that write leaves no trace in the flag. Firmware that must
not miss a candidate therefore also READs the connections that it is
resynchronising. RD_CAND_SEQ always gives the candidate of a connection
in TRACK, and reads as any value in the other states. RD_RSEQ gives the
count from the candidate once the candidate's own header is complete, and
reads as any value before.

CONFIRM, with TCP_SEQ = S and RSEQ = R, is accepted only while the
connection is in TRACK with candidate S and no confirm is pending. Bytes keep
leaving raw until the next record header that the engine reaches (a header
is reached at its first byte) after the command has taken effect (section
7). Decryption starts with that record, whose sequence number is R plus its
count from the candidate, and the PDU position is sought at PDU_SEQ. Up to
the end of the record before that header, a READ gives TRACK with the
confirm pending, and from the header's fifth byte on it gives DECRYPT. In
between, a READ may give either. A confirm for another candidate, or for a
connection that is not in TRACK, is rejected (STATUS.error), and a gap that
comes before the confirm takes effect makes it stale in this way.

5.5 Egress beats
----------------

Every egress beat carries a contiguous run of bytes of one ingress beat, or
no bytes at all, except the beat of held header bytes given at the end of
this section. The bytes are moved down to byte 0, ``m_axis_tkeep`` has its
ones contiguous from bit 0, and unkept bytes of ``m_axis_tdata`` are 0.
With the same exception, egress beats leave in the order of the ingress
bytes that they carry, across all connections. The kinds of beat are listed
below.

.. table:: Egress beat kinds

   =========== ============ ========= ==================================================================
   kind        tkeep        raw       content and sidebands
   =========== ============ ========= ==================================================================
   raw         1 to 8 ones  1         Bytes of a connection in OFF, SEARCH or TRACK, headers and tags
                                      included. pdu_type, pdu_offset, digest_status and tag_status 0.
   data        1 to 8 ones  0         Decrypted content bytes of one PDU, or of unknown position.
   record end  0            0         tag_status 1 (tag matched), 2 (tag failed) or 3 (tag matched,
                                      type not 23). Other sidebands 0, tdata 0.
   empty       0            0         Closes a segment that would otherwise end without a beat. All
                                      sidebands 0 but conn.
   =========== ============ ========= ==================================================================

The bytes of one ingress beat give, in byte order:

1. one raw beat for each run of raw bytes (a beat that changes state in its
   middle gives a raw run and a decrypted run),
2. one data beat for each run of decrypted content bytes that belong to one
   PDU, or to no known PDU, so that a data beat never spans a PDU boundary
   or the change between a known and an unknown position,
3. one record-end beat at the place of each tag's last byte.

Header, tag and content type bytes of DECRYPT records carry no beat of their
own. ``m_axis_tlast`` is set on the last beat that a segment produces. When
a segment's last ingress beat would produce no beat, an empty beat with
``m_axis_tlast`` closes the segment. ``m_axis_conn`` gives the connection on
every beat.

On a data beat with a known PDU position, ``m_axis_pdu_type`` is byte 0 of
the PDU's common header and ``m_axis_pdu_offset`` the offset of the beat's
first byte in the PDU (0 for byte 0 of the common header). With an unknown
position both are 0 and ``m_axis_digest_status[1:0]`` is 3. The digest
status fields are given below.

.. table:: m_axis_digest_status

   ====== ================================================================================
   bits   meaning
   ====== ================================================================================
   [1:0]  0 no header digest ends in this beat, 1 HDGST matched, 2 HDGST failed,
          3 PDU position unknown
   [3:2]  0 no data digest ends in this beat, 1 DDGST matched, 2 DDGST failed
   ====== ================================================================================

A digest's status is given on the data beat that holds its last byte.

The type and version bytes of a record header are checked as they arrive
and its length at the fifth byte, so a header is found implausible at its
first, second, third or fifth byte. When a
header of a connection in DECRYPT (the header that starts decryption after
a CONFIRM included) is found implausible at a byte in a later segment than
its first byte, the 1 to 4 bytes of it that came in the connection's
earlier segments, one or several, have passed as header bytes without a
beat. These held bytes leave as one raw beat of their own, with 1 to 4 ones
in ``m_axis_tkeep`` from bit 0, the bytes in stream order from byte 0,
``m_axis_raw`` 1, ``m_axis_conn`` the connection, and every other sideband
and ``m_axis_tlast`` 0. It is the first beat that the segment holding the
deciding byte produces, ahead of the raw beats of that segment's own bytes,
and segments of other connections that came in between leave before it. A
header found implausible within the segment of its first byte needs no
such beat, since its earlier bytes leave raw in that segment's beats. If
the connection's next segment is a gap, or a core reset or a command that
sets the connection's state (SETUP, TEARDOWN, or CONFIRM taking effect)
comes before the deciding byte, the header is never decided and its held
bytes do not leave.

6 Registers
===========

The registers are listed below. Addresses are byte addresses of 32-bit
words, and an address that is not a multiple of 4 is not listed. A write
honours ``s_axil_wstrb`` on RW registers, on KEY and SUBKEY and on
IRQ_STATUS.done (byte 0), and acts on CMD and CAND_INFO whatever the
strobes. A write to any other RO register returns OKAY and changes nothing.
A read of WO bits returns 0, and bits outside the listed fields read as 0.
An access to an address that is not listed returns SLVERR, and a write
there changes nothing. Multi-word values hold their most significant word
at the lowest address (KEY0 holds key bytes 0 to 3, byte 0 in bits
[31:24]).

.. table:: Register map

   ======= ============ ===== ======== =============================================================
   address name         type  reset    fields
   ======= ============ ===== ======== =============================================================
   0x000   ID           RO    4D525845 block identifier
   0x004   CONFIG       RO    .        [3:0] round units, [7:4] GHASH folds
   0x008   STATUS       RO    0        [0] busy, [1] error, [2] aborted, [3] core_reset
   0x00C   CMD          WO    .        [3:0] opcode, [15:8] connection
   0x010   IRQ_STATUS   mixed 0        [0] candidate queue not empty (RO), [1] command done (W1C)
   0x014   IRQ_ENABLE   RW    0        [1:0] enables of IRQ_STATUS
   0x018   CAND_INFO    RO    0        [31] valid, [30] overflow, [9:8] reason, [7:0] connection;
                                       a write removes the head entry and clears overflow;
                                       [9:0] and CAND_SEQ read as 0 while the queue is empty
   0x01C   CAND_SEQ     RO    0        TCP sequence number of the head entry's candidate
   0x020   KEY0..3      WO    0        AES key, at 0x020, 0x024, 0x028, 0x02C
   0x030   SUBKEY0..3   WO    0        hash subkey H = E(K, 0), at 0x030 to 0x03C
   0x040   IV0..2       RW    0        96-bit IV, at 0x040, 0x044, 0x048
   0x050   RSEQ_LO      RW    0        record sequence number, bits [31:0]
   0x054   RSEQ_HI      RW    0        record sequence number, bits [63:32]
   0x058   TCP_SEQ      RW    0        TCP sequence number of a record header
   0x05C   PDU_SEQ      RW    0        TCP sequence number of a PDU's first byte
   0x060   RD_STATE     RO    0        [1:0] state, [2] confirm pending, [3] PDU position known,
                                       [4] pdu_stale
   0x064   RD_TCP_SEQ   RO    0        expected TCP sequence number of the next segment
   0x068   RD_RSEQ_LO   RO    0        record sequence number; in DECRYPT that of the record in
                                       progress, or of the next one between records (it advances at
                                       a record's last tag byte); in TRACK the count from the
                                       candidate, to which a following header adds one at its fifth
                                       byte, plus RSEQ once a confirm is pending; 0 in OFF and
                                       SEARCH
   0x06C   RD_RSEQ_HI   RO    0        bits [63:32] of the above
   0x070   RD_CAND_SEQ  RO    0        candidate's TCP sequence number
   ======= ============ ===== ======== =============================================================

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. It is a
register, and follows a write of IRQ_ENABLE, IRQ_STATUS or CAND_INFO within
three ``ctl_clk`` cycles of its acceptance.
STATUS.busy is 1 from the write of CMD until the command has taken effect
or has been aborted, and IRQ_STATUS.done is set in both cases.
STATUS.error and STATUS.aborted describe the last command and are cleared
by the next write of CMD. An aborted command leaves STATUS.error 0.
RD_STATE bits [3] and [4] describe the PDU position in DECRYPT only, and
read as any value in the other states. The response to an AXI4-Lite
transfer never depends on the core, so a transfer that a core reset meets
is answered as at any other time.

7 Commands
==========

A write of CMD starts a command on the connection that it names, with the
operands that the data registers hold at that moment. The write is answered
at once. Completion is seen as STATUS.busy falling and sets
IRQ_STATUS.done. A write of CMD while STATUS.busy is 1 returns SLVERR and is
ignored. The commands are listed below.

.. table:: Commands

   ====== ========= ======== ======================================================================
   opcode name      kind     effect
   ====== ========= ======== ======================================================================
   1      SETUP     held     KEY, SUBKEY, IV and RSEQ are loaded, the state becomes DECRYPT with
                             the next segment expected at TCP_SEQ, which must start with a record
                             header, and the PDU position is sought at PDU_SEQ.
   2      TEARDOWN  held     The state becomes OFF.
   3      CONFIRM   held     As in section 5.4. Rejected unless it matches.
   4      REKEY     held     KEY, SUBKEY and IV are loaded. State is unchanged.
   5      READ      held     RD_STATE to RD_CAND_SEQ are loaded with the connection's state.
   others .         .        Rejected at once (STATUS.error, IRQ_STATUS.done; STATUS.busy
                             stays 0).
   ====== ========= ======== ======================================================================

A held command takes effect between two segments of its connection: every
segment of the connection is processed entirely with the old state or
entirely with the new. While the command waits for the connection's
segments inside the engine, the connection's next segment waits at ingress,
so traffic behind it waits too. A held command waits for the segments of
its connection whose first beat was accepted before its CMD write. With
``m_axis_tready`` high it completes within 200 cycles of the later of two
points: the CMD write, and the acceptance of the last beat of the segment
of its connection that ingress had partly accepted at that write, if there
was one. The rest of such a segment comes at the pace of the source, which
this interface does not bound, so firmware that needs a deadline writes CMD
while no segment of the connection is partly accepted. With
``m_axis_tready`` held low the command waits as long, while the AXI4-Lite
port stays free.

For every command, segments whose last beat was accepted before the CMD
write see the old state, and segments whose first beat is accepted after
STATUS.busy has been read as 0 see the new state. For segments in between
the order is free. READ reflects every segment whose last beat was accepted
before the CMD write.

8 Performance
=============

With segments of 64 bytes or more on any mix of connections, records of at
least 24 bytes (seven bytes of content) and ``m_axis_tready`` high, the
engine accepts on average at least 16 bytes every 5 cycles, with no
exception by record length.

With an empty engine and ``m_axis_tready`` high, the beats that the first
ingress beat of a segment produces leave within 32 cycles of its
acceptance. Later beats of the same segment can wait longer, because they
share the keystream ring with the segment's earlier blocks.
