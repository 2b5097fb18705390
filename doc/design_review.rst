.. ============================================================================
.. design_review.rst
.. Review findings against the Mullan-RXE plan
.. ============================================================================

=============================
Mullan-RXE design review
=============================

1 Plan review
=============

The plan was reviewed from the requirements alone, before design work, by
working concrete cases through it and recomputing its budgets. The findings
below are listed with the failing case, its severity, the fix that the plan
and the specification now carry, and the test or run that covers it. Test
names are those of the testbench (``+test=NAME``), the protocol models and the
records in ``runs/``.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two 64-byte segments of one connection arrive back to back. The second
       reads its context 12 to 19 cycles before the first writes back, so it
       sees the old expected sequence number and drops into resync.
     - serious
     - Each unit forwards its own state to a following segment of the same
       connection. Waiting for the write-back would cost 27 cycles a segment.
     - ``model/context.m``, ``+test=workload`` (alternating connections),
       ``+test=commands`` (one connection back to back)
   * - 2
     - A 72-byte CapsuleCmd fills one record. Its TLS 1.3 type byte 0x17 is
       parsed as the next PDU's type, and a KeyUpdate record is passed on as
       data while later records use a key the block does not hold.
     - serious
     - The record's last ciphertext byte is hashed, decrypted, stripped and
       checked to be 23. Any other type, padding included, flags the record
       and sends the connection to TRACK.
     - ``+test=types``
   * - 3
     - Connections A and B alternate and record R's tag runs from A1 into A2.
       R's last data beat has left and A2 carries only R+1's data, so R's
       status is lost or reported as R+1's.
     - serious
     - Egress sends a status-only beat in the order of the segment that holds
       the tag's last byte. Holding R's last beat instead would block B1.
     - ``+test=split``
   * - 4
     - A connection streams back to back, so one of its segments is always in
       flight. A confirm written between two write-backs is overwritten, and
       waiting for an empty pipeline never ends.
     - serious
     - Key, subkey and IV are never written back. A write to any other field
       holds the connection's next segment at ingress until its segments in
       flight have written back, then writes.
     - ``+test=commands``, ``model/context.m``
   * - 5
     - Without the header block as additional data and the lengths block,
       every tag fails. With them a record needs n + 2 folds, and records
       under 7 bytes of content hash slower than 5 cycles per 16 bytes.
     - minor
     - Header block first, lengths block last. F stays 3, because such short
       records are alerts and key updates, which leave the fast path.
     - ``+test=small``, ``make record-rate``
   * - 6
     - A core reset with ``s_axil_rvalid`` high froze the slave while the
       master kept clocking, and the reset-set divider phase left about 70 ps
       for an output path in half of the cases.
     - serious
     - ``ctl_clk`` is gated by the new input ``ctl_phase``, so it has the
       master's phase and no reset stops it. Ready outputs are low during a
       core reset.
     - ``+test=resets``, phase check in every run
   * - 7
     - After a lost segment and a confirmed record, the PDU unit counts on
       from its old offset and parses data as a common header with a PLEN of
       about 2.6 GB.
     - serious
     - The confirm also gives the TCP sequence number of the next PDU header.
       Until it is reached, beats carry an unknown PDU position.
     - ``+test=resync``, ``model/resync.m``
   * - 8
     - One AES round (entry mux, 18-level S-box, MixColumns, AddRoundKey,
       round-10 bypass) needs about 1,225 ps at SS in LVT and about 980 ps in
       SLVT, against 969.7 ps.
     - serious
     - Two register stages a round unit, cut after the GF(2^4) inversion. The
       ring has 2N slots, the rate stays 10/N, and the first beat reaches
       egress in 28 cycles, within the cap of 32.
     - placed timing at SS (``runs/``)
   * - 9
     - With full-load dynamic power near 12 mW and idle clock power near
       0.85 mW, idle is 13% with no SLVT but 22% with 35% SLVT, and quarter
       load reaches 42%.
     - serious
     - The idle ratio sets the SLVT share. Synthesis maps to LVT, repair uses
       SLVT only where needed, slack is recovered to RVT, and SRAM clocks are
       gated.
     - synthesis idle estimate, the three power runs (``runs/``)
   * - 10
     - The kit's Liberty charges every macro clock edge, about 2.9 mW a macro
       with the clock running. On top of the specification's figures the
       macro row carries about 49 mW, and its drop reaches about 2.6%.
     - serious
     - Each SRAM wrapper gates the macro clock with ``ce_in``. The
       specification's figures stay as the added power.
     - full-load run per-instance power, full-load IR map (``runs/``)

2 Second plan review
====================

A second review of the plan worked five further cases through it, with
nothing run. Each case held for the plan. The rules that settle them are
part of "Mullan-RXE interface", and the cases are entered below in the same
way, each with the bench run that covers it on the design as built.

.. list-table:: Cases of the interface review
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - ``ctl_clk`` rises in the opposite phase to the master's clock, so
       every AXI4-Lite output changes half a master cycle early.
     - serious
     - ``ctl_phase`` is high in the ``clk`` cycle that begins at each rising
       edge of the master's clock, so the gate passes the master's next edge.
     - ``+test=resets``, check in every run that AXI4-Lite outputs change
       only at master edges
   * - 12
     - A connection held until firmware confirms blocks all traffic behind
       it, and a confirm that arrives after more records have passed starts
       decryption at the wrong record.
     - serious
     - Segments in SEARCH and TRACK pass raw. In TRACK the engine counts the
       headers from the candidate, CONFIRM applies the record sequence plus
       the count at the next header, and a passed PDU position is rejected.
     - ``+test=resync``, ``model/resync.m``
   * - 13
     - A KeyUpdate is recognised only at its type byte, after later segments
       of the connection have entered the pipeline and are decrypted with the
       old key.
     - serious
     - Every later byte of the connection still in the pipeline leaves raw,
       the connection enters TRACK with the next header as candidate, and the
       record-end beat reports tag status 3.
     - ``+test=types``, ``model/resync.m``
   * - 14
     - A core reset cuts a segment, and its remainder is processed with a
       context whose write-backs were lost.
     - serious
     - After ``rst_n`` the core marks all 256 connections OFF before
       ``s_axis_tready`` rises, so the remainder leaves raw.
     - ``+test=resets``
   * - 15
     - A CMD write that waits for traffic stalls the AXI4-Lite port, and with
       ``m_axis_tready`` low the master hangs.
     - serious
     - CMD is answered at once and completion is STATUS.busy falling. A held
       command waits in the core while the AXI4-Lite port stays free.
     - ``+test=commands``, ``model/context.m``

3 Release 1.0
=============

Two cases were found by reading the RTL of release 1.0 against the
interface. Each is listed below with its fix and the test that covers it.

.. list-table:: Findings on release 1.0
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - A record of inner type 21, 22 or padded is followed by 00 17 03 03 00
       40. The tracker, still in DECRYPT, searches from the 00, reports a
       reason-1 candidate at the 17, and the later rewrite reports the 00
       behind it. A gap behind such a record reverses the reports too.
     - serious
     - The record is reported when decrypt takes its last tag byte. An
       implausible header waits for the inner types of the records before it
       and is read in TRACK if one is flagged. The first region after a gap
       waits until decrypt has taken every earlier beat (specification 9.3).
     - ``+test=types`` (18 cases, failed on release 1.0 at cycle 16791)
   * - 17
     - A held command arrives while a segment of its connection is partly
       accepted. It waits for the rest of that segment, whose pace the source
       sets, so the 200-cycle bound of the interface did not hold as stated.
     - moderate
     - The bound is stated from the last beat of that segment (interface
       section 7). The RTL keeps it unchanged.
     - ``+test=commands`` (assertion, at most 54 cycles measured)

4 Release 1.1
=============

Three ways in which a connection's reports could leave their stream order
or give a wrong candidate were found by reading the candidate queue of
release 1.1, and directed cases and a constrained-random run of many
connections that resynchronise at once were written for them from the
interface. All three fail on release 1.1. The first sweeps of findings 18
and 19 passed, and the random run first showed finding 18 when a second
connection's header was split across its segments. The random run also
found finding 21, and a probe of the queue gave finding 22. Each is listed below with
its fix and the test that covers it.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - A tracker report waits behind a record whose inner type is not 23
       and whose last tag byte decrypt has not taken. A tracker report of
       another connection sends it into the queue at once, ahead of the
       reason-2 report that it waits for.
     - serious
     - An input slot in front of the report slot. A report moves on only
       when the report slot is free or empties, and the report slot never
       empties while its connection's flagged record is open (specification
       section 9.3).
     - ``+test=resync`` (30 positions of a second connection's split
       header; fails on release 1.1, at cycle 118791 once findings 20 and
       21 are mended), ``make resync-random`` seed 1
   * - 19
     - A second tracker report comes in the cycle in which decrypt reports
       the flagged record. The waiting report is lost without a full queue
       and without the overflow flag.
     - serious
     - The new report waits in the input slot. A report is lost only when
       both slots wait, and then with the overflow flag (interface section
       5.4).
     - ``+test=resync``: with four two-beat segments between the two
       connections, release 1.1 stops on the context manager's assertion
       of a lost report
   * - 20
     - An implausible header after a flagged record is split across two
       segments. A READ in between gives the connection's earlier
       candidate, and a CONFIRM of that candidate is accepted.
     - serious
     - Each entry of the in-flight table records whether the tracker has
       reported a candidate of its connection since the inner type was
       found wrong. Without one, the rewrite of the flagged record writes
       the reason-2 candidate into a context that is already in TRACK.
     - ``+test=resync`` (13 cases), failed on release 1.1 at cycle 66159
   * - 21
     - A READ, REKEY or rejected command completes between the segments
       that hold a flagged record's inner type byte and its last tag byte.
       The record ends with tag status 1 and the connection stays in
       DECRYPT.
     - serious
     - Only SETUP and TEARDOWN clear the in-flight table's flag of the
       record.
     - ``+test=types`` (32 positions, failed on release 1.1 at cycle
       51920), ``make resync-random`` seeds 1, 2, 9 and 10
   * - 22
     - A report lost to a full queue between firmware's read of CAND_INFO
       and its write leaves no overflow flag, since the write clears it.
     - moderate
     - Stated in interface section 5.4. Firmware that must not miss a
       candidate also READs the connections that it resynchronises. The
       RTL is unchanged.
     - ``+test=resync`` (40 positions); a loss in the cycle of the write
       cannot be told from one a cycle before

5 Release 1.3
=============

Release 1.3 widens the bank clock gates, picks the root cells behind them
by load and aims the tree's leaves at a slower slew (specification section
12.1), for the power plan of section 14.3. The changed plan went to review
twice, each time to one review that had only the requirements and the
changed sections 12 and 14: first with the gates and roots (findings 23 to
25), then with the slower leaf slew added (findings 26 to 30). The
findings are listed below with the response and the run that covers each.

.. list-table:: Findings on the plan of release 1.3
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - A gate of more than 32 bits has a small tree behind it and is
       tapped about one level (40 ps) higher in the tree, while its
       enable is launched as before. An enable path with less than about
       40 ps of setup slack at a release 1.2 gate misses at the wider
       gate, and synthesis chooses the merges before the tree exists.
     - serious
     - Repair and sign-off time every gate's enable at its latch at every
       corner. Section 12.1 states the earlier edge.
     - ``make gate-enables`` on run 023's sign-off: least setup slack at
       SS +46.9 ps at the 123 gates of more than 32 registers, +26.2 ps
       at the 288 others
   * - 24
     - The savings derived in section 14.3 add up to at most 0.45, 0.54
       and 1.08 mW in idle, at quarter load and at full load, against the
       0.62, 1.05 and 2.32 mW that the targets need; item 1's idle saving
       is mostly leakage of the roots.
     - moderate
     - The targets stay as set. The trials of record 023 measured each
       item, and the targets that three attempts missed are listed in
       ``signoff/pending`` with their best figures and causes.
     - record 023, section 3; power runs of run 023: 22.07, 2.40 and
       6.18 mW
   * - 25
     - The plan's gate counts disagree (655 against 663, 507 roots for
       673 gates), and the write-data gate of ``u_axil``, open in idle,
       gets a small tree behind it at 66 bits.
     - minor
     - Counts taken from the netlists: 663 bank gates at 32 bits, 411 at
       128, and 10 SRAM wrapper gates (sections 12.1 and 14.2).
     - gate counts from the netlists of both releases (specification
       sections 12.1 and 14.2)
   * - 26
     - Leaves aimed at 72 ps at SS are over a 60 ps clock slew at SS by
       design, in both modes and on ``ctl_clk``'s leaves, against the
       requirement to build the tree to meet the limit at the slow corner.
     - serious
     - Not changed. The requirement's rule on slew at the slow corner
       belongs to a clock-path maximum transition in the SDC, which these
       constraints do not set; the limit is sign-off's 60 ps at TT, which
       its ``clocks`` check measures at every register clock pin. The
       60 ps aim of release 1.2 was never a slow-corner limit either: the
       tree builder reported 82.0 ps at a register at SS for it.
     - sign-off ``clocks``, run 023: 53.9 ps at TT, limit 60 ps
   * - 27
     - Release 1.2 measured 55.8 ps at TT with the 60 ps aim, a ratio of
       0.93; at 72 ps that ratio gives 67 ps at TT.
     - serious
     - Release 1.2's 55.8 ps was at the ECO's ``entry_found`` registers,
       far from their leaf nets; the new layout of run 021 measured
       43.0 ps. The release is judged by the measured slew, not the aim.
     - sign-off ``clocks``, run 023: 53.9 ps at TT
   * - 28
     - Slower edges add delay at each level: the insertion delay can pass
       346.0 ps or 350 ps, the enable threshold of finding 23 grows, and
       every launching register's clock-to-output rises at SS.
     - moderate
     - Measured on the release: insertion and skew at every corner and
       mode, setup at SS, and the slack at every gate's enable.
     - clock-tree check, run 023: ``clk`` insertion 345.1 ps and skew
       48.3 ps at SS; setup +11.2 ps at SS; finding 23's enable slacks
   * - 29
     - The derived saving of the slower aim (0.08 mW) leaves out the
       short-circuit energy of every cell on a slower edge and the added
       hold buffers, which can cancel it.
     - moderate
     - Measured by power runs on the routed netlists of both trees with
       the same windows.
     - power runs of trials p4 (60 ps aim) and p12 (72 ps): 2.67 and
       2.40 mW in idle, 22.41 and 22.07 mW at full load
   * - 30
     - The derived savings leave idle 0.21 mW above its target, while
       section 14.5 lists only full and quarter load as open.
     - moderate
     - Section 14.5 lists what the release's power runs leave open.
     - power runs of run 023: idle 2.40 mW (met); full and quarter load
       listed as open

6 Release 1.4
=============

Release 1.4 changes the RTL for power (specification section 11.1, fifth
change), gates the S-boxes in groups, moves scan chains and SRAM taps in
the tree, and bounds the clock-path slew at the slow corner (sections 12.2
and 12.3, 14.6 to 14.8). The changed plan went to one review that had only
the requirements and the changed sections 11.1, 12 and 14. Its findings
are listed below with the response and the run that covers each.

.. list-table:: Findings on the plan of release 1.4
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - The savings derived in section 14.8 leave full load at about
       21.78 mW and quarter load at about 6.04 mW, both above their
       targets, while the text named only the full-load miss.
     - serious
     - The targets stay as set. Section 14.8 states both misses, and a
       target that the release misses is listed in ``signoff/pending``
       with its figure and cause.
     - power runs of run 024: 21.69, 2.62 and 6.22 mW (full, idle, quarter), all three listed open; of run 025's layout: 21.53, 2.45 and 6.05 mW, idle met, full and quarter listed open
   * - 32
     - The registered choice of the entry unit assumes that every block in
       a first stage passes on in the next cycle; a held block would be
       overwritten or a request lost, also after a reset in traffic.
     - serious
     - The ring has no hold: a unit loads whenever its previous unit
       passes a block, and ``valid_1`` and ``valid_2`` follow ``load``
       unconditionally, so a block in a first stage is in the next
       unit's output stage one cycle later. The choice resets to unit 0
       with the valid registers. The ports of both RTL versions are
       compared cycle by cycle (finding 33).
     - ``make port-compare``: 12 of 12 bench runs equal to release 1.3's
       RTL at every clock edge, resets and backpressure among them; the
       four-state run of run 024
   * - 33
     - Nothing shows that the ports are unchanged: throughput and
       latency figures would not see a wrong status in one beat.
     - serious
     - ``make port-compare`` runs the twelve bench runs on this RTL and
       on release 1.3's, tracing every output port at every rising edge
       of ``clk``, and fails on the first differing line. It failed on
       release 1.0's RTL (resets, resync, errors, types and more).
     - ``make port-compare``: 12 of 12 equal, 389,170 edges
   * - 34
     - The multiplier's feedback select and the held chunks touch the
       one-cycle fold loop; a product right after the last fold must
       take fresh chunks; a push other than a tag's would push zero.
     - moderate
     - ``busy`` is a register, where ``take`` came from the decode of
       the operation, so the select is earlier than before. A start loads
       its chunks from the port and the first fold takes them from the
       port too. The queue has two pushes: a tag operation, whose term
       the new select passes, and a tag's own fold, which takes the
       product. Back-to-back products are the workload's normal case.
     - ``make port-compare``; setup at SS of run 024
   * - 35
     - Upsizing a driver cannot remove the wire's part of a slew; the
       trunk's end and the ``ctl_clk`` root net rise after routing by
       more than the 8 ps allowed; ``BUFx24`` could change the ``clk``
       pin's load.
     - serious
     - Measured on the routed layout at every corner and mode by the
       clock-tree check. The ``clk`` pin drives the port buffer first,
       which the trunk's cell does not change; the abstract and the
       timing views are compared with the committed ones by sign-off.
     - clock-tree check of run 024: worst 77.9 ps at SS at the trunk's end, ``clk`` insertion 341.1 ps; of run 025: 76.2 ps below the trunk, 342.0 ps; sign-off ``rebuilt``
   * - 36
     - The 80 ps derivation leaves out ``BUFx24``, rounds 79.9 ps up,
       reads no clock multiplexer, inverter or divider as a kind, and
       gives an FF to TT ratio that the table does not hold.
     - moderate
     - Section 12.3 adds ``BUFx24`` (it drives no sink), states that
       the sinks are held at TT on their own, that inverters count as
       buffers and the divider as a gate, that the design has no clock
       multiplexer, and gives the table's FF to TT range.
     - specification section 12.3; clock-tree check of run 024, pins
       read by kind
   * - 37
     - The shared S-box gate was not specified, and its enable meets an
       edge up to 40 ps earlier if a buffer stands behind it.
     - moderate
     - Section 12.2, item 1 specifies it. The gate is the project's gate
       wrapper around the kit's ICG; repair and sign-off time ``load`` at
       its latch at every corner.
     - setup at SS of run 024 (every gate's enable among the ends)
   * - 38
     - Item 1's saving uses 2.1 uW a gate where release 1.3 confirmed
       about 1.3 uW, and leaves out the buffers behind the wider gates.
     - moderate
     - Measured by the class tables of both releases.
     - ``make power-breakdown`` of run 024 against run 023: bank gates 0.177 to 0.138 mW in idle, the tree above them 0.953 to 1.143 mW (specification section 14.10)
   * - 39
     - The SRAM taps move the macros' clocks earlier by an amount that
       the plan does not bound, against the skew limit, the gates'
       enables and the macro outputs.
     - moderate
     - A gate moves only onto a net that clocks registers itself, so a
       macro arrives with registers and never a level ahead of them. On
       the trials without that rule the skew reached 77.7 ps at SS; with
       it, release 1.4's tree moved no gate. Sign-off times the enables
       and the macro paths at every corner.
     - trial c4 (77.7 ps) and run 024's clock-tree check; hold-buffer
       count of run 024
   * - 40
     - The scan chains' new order changes the chip's test interface, and
       CI does not see the reordered netlist.
     - moderate
     - The integration notes state the new order and give the chain
       file. ``make signoff`` flushes all 16 chains through the routed
       netlist, and sign-off's equivalence holds the routed netlist with
       scan off.
     - scan flush of run 024 (16 of 16); sign-off ``equiv`` of run 024
   * - 41
     - The quarter-load savings of items 2 to 5 follow no stated scaling,
       and item 3's source and cost are missing.
     - minor
     - Section 14.8 states that they are the census's figures for that
       window, and item 3's source and its three registers' cost.
     - specification section 14.8
   * - 42
     - Figures disagree: the leaves' aim (60 or 72 ps), the 66 registers
       on ``ctl_clk`` (behind a gate or the divider alone), and the cost
       of the 607 registers clocked in idle (0.45 or 0.83 mW).
     - minor
     - Section 12 gives the aim by release; sections 14.2 and 14.5 take
       the census's reading of the 66 registers; section 14.7 gives what
       each figure counts.
     - specification sections 12, 14.2, 14.5 and 14.7
