#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench cases into tests/cases
# ============================================================================

import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine
from engine import ADDRESS as A
from scenario import (AT_ADDRESS, AT_RESPONSE, AT_WRITE_ACCEPTED, AT_WRITE_DATA,
                      OP_MEASURE_END, OP_MEASURE_START, OP_RESET, OP_WAIT_BEAT, RESET_BOTH,
                      RESET_CONTROL, RESET_CORE, Scenario, Sender, TREADY_HIGH, TREADY_LOW,
                      TREADY_RANDOM, random_bytes, random_pdu)
import traffic

MASK32 = 0xFFFFFFFF

# RD_RSEQ in TRACK as the register map gives it: the count from the candidate,
# plus RSEQ once a confirm is pending. False leaves it unchecked.
CHECK_RSEQ_IN_TRACK = True
engine.Engine.rseq_in_track = CHECK_RSEQ_IN_TRACK


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def content_for(record_length):
    return record_length - 22


def start(scenario):
    scenario.read_name("ID")
    scenario.read_name("STATUS")
    scenario.read_name("IRQ_STATUS")
    scenario.read_name("CAND_INFO")


def alternate(scenario, senders, size=64, limit=None, **options):
    """Back-to-back segments of each sender in turn until all are empty."""
    sent = 0
    while any(s.available() for s in senders):
        for sender in senders:
            if sender.available():
                seq, data = sender.take(size)
                scenario.send(sender.conn, seq, data, **options)
                sent += 1
                if limit is not None and sent >= limit:
                    return


def send_alone(scenario, conn, seq, data, **options):
    """A latency-marked segment on an empty engine. Its beats are held until
    every beat before them has left, because draining alone does not stop the
    ingress driver."""
    scenario.drain()
    scenario.new_gate()
    scenario.release()
    scenario.send(conn, seq, data, latency=True, **options)


def random_sizes(rng, total, low, high):
    sizes = []
    while total > 0:
        size = min(total, rng.randint(low, high))
        sizes.append(size)
        total -= size
    return sizes


def send_until(scenario, sender, stop, size=64):
    """Back-to-back segments up to the byte before stop."""
    while ((stop - sender.stream_seq) & MASK32) > 0:
        seq, data = sender.take(min(size, (stop - sender.stream_seq) & MASK32))
        scenario.send(sender.conn, seq, data)


def resume_pdu(sender, header_seq):
    return sender.next_pdu_seq((header_seq + 5) & MASK32)


def confirm_candidate(scenario, sender, quiet=True, pdu_seq=None, window=24):
    """Confirms the candidate that the model holds for the sender's connection."""
    context = scenario.model.connections[sender.conn]
    candidate = context.candidate_seq
    if sender.available() < 200 or not sender.headers_ahead():
        sender.add_records([300, 200])
    resume = sender.next_header()
    if pdu_seq is None:
        pdu_seq = resume_pdu(sender, resume)
    scenario.confirm(sender, candidate, pdu_seq, quiet=quiet, window=window)
    return candidate, resume


# ----------------------------------------------------------------------------
# 1 Full load
# ----------------------------------------------------------------------------

def workload(directory):
    scenario = Scenario("workload", 101)
    rng = scenario.rng
    senders = [Sender(1, rng), Sender(2, rng)]
    plans = [[16384, 64, 1500, 4096, 200, 9000, 96],
             [700, 64, 16384, 3000, 128, 2048, 6000]]
    for sender, plan in zip(senders, plans):
        sender.add_records(content_for(size) for size in plan)
    start(scenario)
    for sender in senders:
        scenario.setup(sender)
    scenario.op(OP_MEASURE_START, 1)
    alternate(scenario, senders)
    scenario.wait_sent()
    scenario.op(OP_MEASURE_END, 1, 5000)
    scenario.drain()
    scenario.read_state(1)
    return scenario


# ----------------------------------------------------------------------------
# 2 Idle
# ----------------------------------------------------------------------------

def idle(directory):
    scenario = Scenario("idle", 102)
    rng = scenario.rng
    senders = [Sender(conn, rng) for conn in (3, 40, 200)]
    for sender in senders:
        sender.add_records([300, 80, 500])
    start(scenario)
    for sender in senders:
        scenario.setup(sender)
    alternate(scenario, senders, limit=9)
    scenario.drain(64)

    # later segments wait behind a gate, so the window carries no traffic
    scenario.new_gate()
    scenario.mark("idle_start")
    scenario.wait(4000)
    scenario.mark("idle_end")
    scenario.release()
    alternate(scenario, senders)
    scenario.drain()
    return scenario


# ----------------------------------------------------------------------------
# 3 Quarter load
# ----------------------------------------------------------------------------

def quarter(directory):
    scenario = Scenario("quarter", 103)
    sender = Sender(9, scenario.rng)
    sender.add_records([content_for(size) for size in (1000, 64, 2000, 500, 1200)])
    start(scenario)
    scenario.setup(sender)
    scenario.mark("quarter_start")
    while sender.available():
        seq, data = sender.take(64)
        scenario.send(sender.conn, seq, data, pace=80)
    scenario.wait_sent()
    scenario.wait(80)
    scenario.mark("quarter_end")
    scenario.drain()
    return scenario


# ----------------------------------------------------------------------------
# 4 Resets
# ----------------------------------------------------------------------------

def resets(directory):
    scenario = Scenario("resets", 104)
    rng = scenario.rng
    start(scenario)
    a = Sender(1, rng)
    b = Sender(2, rng)
    a.add_records([400, 900, 300, 1200])
    b.add_records([600, 250, 800, 1000])
    scenario.setup(a)
    scenario.setup(b)

    # core reset alone, cutting a decrypting segment after its fourth beat
    alternate(scenario, [a, b], limit=10)
    seq, data = a.take(64)
    scenario.send(a.conn, seq, data, cut_after=3)
    for _ in range(3):
        seq, data = a.take(64)
        scenario.send(a.conn, seq, data)
        seq, data = b.take(48)
        scenario.send(b.conn, seq, data)
    scenario.wait_ready()
    scenario.poll()
    scenario.read_state(a.conn)
    scenario.read_state(b.conn)

    # set up again after the core reset
    a = Sender(1, rng)
    b = Sender(2, rng)
    a.add_records([500, 700, 200, 900])
    b.add_records([300, 1000, 400, 600])
    scenario.setup(a)
    scenario.setup(b)
    scenario.write(A["IRQ_ENABLE"], 3)
    scenario.write(A["IV0"], 0x12345678)

    # control reset alone in mid-traffic, with a read caught by it
    alternate(scenario, [a, b], limit=12)
    scenario.op(OP_RESET, RESET_CONTROL, 8, 0, 0, 4)
    scenario.apply_reset(RESET_CONTROL)
    scenario.read_name("ID")
    for name in ("IV0", "IRQ_ENABLE", "STATUS", "IRQ_STATUS", "KEY0", "RSEQ_LO", "TCP_SEQ"):
        scenario.read_name(name)
    scenario.irq()
    alternate(scenario, [a, b], limit=6)
    scenario.drain()
    scenario.read_state(a.conn)

    # both resets together, cutting a segment after its first beat
    alternate(scenario, [a, b], limit=4)
    seq, data = b.take(64)
    scenario.send(b.conn, seq, data, cut_after=0, cut_what=RESET_BOTH)
    seq, data = a.take(64)
    scenario.send(a.conn, seq, data)
    scenario.wait_ready()
    scenario.read_name("IRQ_ENABLE")
    scenario.read_state(a.conn)

    # beats and a read presented during a core reset are taken at the first ready
    a = Sender(1, rng)
    a.add_records([300, 300])
    scenario.setup(a)
    scenario.reset(RESET_CORE, hold_traffic=False)
    seq, data = a.take(64)
    scenario.send(a.conn, seq, data)
    scenario.read_name("ID")
    scenario.wait_ready()
    seq, data = a.take(40)
    scenario.send(a.conn, seq, data)
    scenario.drain()

    # the same for a control reset
    scenario.reset(RESET_CONTROL, hold_traffic=False)
    seq, data = a.take(64)
    scenario.send(a.conn, seq, data)
    scenario.read_name("ID")
    scenario.wait_ready()
    scenario.drain()

    # core reset in each cycle of each AXI4-Lite handshake, answered as usual
    for offset in range(4):
        scenario.read(A["ID"], reset_at=AT_ADDRESS, reset_what=RESET_CORE, reset_offset=offset)
        scenario.apply_reset(RESET_CORE)
        scenario.wait_ready()
    for offset in range(4):
        scenario.read(A["ID"], response_delay=2, reset_at=AT_RESPONSE, reset_what=RESET_CORE,
                      reset_offset=offset)
        scenario.apply_reset(RESET_CORE)
        scenario.wait_ready()
    value = 0
    for reset_at, write_delay, response_delay in ((AT_ADDRESS, 2, 0), (AT_WRITE_DATA, 2, 0),
                                                  (AT_RESPONSE, 0, 2)):
        for offset in range(4):
            value = (value + 1) & 3
            scenario.write(A["IRQ_ENABLE"], value, write_delay=write_delay, response_delay=response_delay,
                           reset_at=reset_at, reset_what=RESET_CORE, reset_offset=offset)
            scenario.apply_reset(RESET_CORE)
            scenario.wait_ready()
            scenario.read_name("IRQ_ENABLE")
    scenario.write(A["IRQ_ENABLE"], 0)

    # core reset in each cycle of a command's transfer to the core: the
    # command is aborted and sets done
    for offset in range(8):
        x = Sender(7, rng)
        x.add_records([400, 400])
        scenario.setup(x)
        scenario.tready(TREADY_LOW)
        seq, data = x.take(64)
        scenario.send(x.conn, seq, data)
        scenario.wait_sent()
        scenario.wait(8)
        word = engine.TEARDOWN | (x.conn << 8)
        scenario.write(A["CMD"], word, response=0, model=False,
                       reset_at=AT_WRITE_ACCEPTED, reset_what=RESET_CORE, reset_offset=offset,
                       quiet_reset=False)
        scenario.command_pending = True
        scenario.apply_reset(RESET_CORE)
        scenario.new_gate()
        scenario.tready(TREADY_HIGH)
        scenario.wait_ready()
        scenario.release()
        scenario.poll()
        scenario.read_name("IRQ_STATUS")
        scenario.write(A["IRQ_STATUS"], 2)
        scenario.read_name("IRQ_STATUS")
        scenario.read_state(x.conn)
        seq, data = x.take(64)
        scenario.send(x.conn, seq, data)
        scenario.drain()

    # control reset while a held command waits: the command still completes
    x = Sender(8, rng)
    x.add_records([400, 400])
    scenario.setup(x)
    scenario.tready(TREADY_LOW)
    seq, data = x.take(64)
    scenario.send(x.conn, seq, data)
    scenario.wait_sent()
    scenario.wait(8)
    scenario.write(A["CMD"], engine.TEARDOWN | (x.conn << 8), model=False)
    scenario.model.command(engine.TEARDOWN, x.conn)
    scenario.new_gate()
    scenario.read_name("STATUS", expected=1, mask=1)
    scenario.reset(RESET_CONTROL, hold_traffic=False)
    scenario.wait_ready()
    scenario.read_name("STATUS", expected=1, mask=1)
    scenario.tready(TREADY_HIGH)
    scenario.poll(mask=0)
    scenario.write(A["IRQ_STATUS"], 2)
    scenario.read_name("IRQ_STATUS")
    scenario.read_state(x.conn)
    seq, data = x.take(64)
    scenario.send(x.conn, seq, data)
    scenario.drain()

    # control reset between the data registers of a REKEY and its CMD write:
    # the registers are cleared, no command runs and the old key stays
    y = Sender(9, rng)
    y.add_records([300, 250, 300, 200])
    scenario.setup(y)
    scenario.write(A["IRQ_STATUS"], 2)
    for _ in range(4):
        seq, data = y.take(64)
        scenario.send(y.conn, seq, data)
    scenario.drain()
    next_key = Sender(9, rng)
    scenario.load_keys(next_key.key, next_key.subkey, next_key.iv)
    scenario.read_name("IV2")
    scenario.reset(RESET_CONTROL)
    for name in ("KEY0", "SUBKEY3", "IV0", "IV1", "IV2", "RSEQ_LO", "TCP_SEQ", "STATUS", "IRQ_STATUS"):
        scenario.read_name(name)
    scenario.send_stream(y, [64] * 30)
    scenario.drain()
    scenario.read_state(y.conn)

    # control reset with reports in the candidate queue, which is core state
    senders = [Sender(conn, rng) for conn in (10, 11)]
    for sender in senders:
        sender.add_records([200, 300, 250])
        scenario.setup(sender)
    for sender in senders:
        seq, data = sender.take(40)
        scenario.send(sender.conn, seq, data)
        sender.skip(30)
        seq, data = sender.take(300)
        scenario.send(sender.conn, seq, data)
    scenario.drain()
    assert len(scenario.model.candidates.entries) == 2 and not scenario.model.candidates.overflow
    scenario.write(A["IRQ_ENABLE"], 1)
    scenario.read_name("CAND_INFO")
    scenario.read_name("IRQ_STATUS")
    scenario.irq()
    scenario.reset(RESET_CONTROL)
    for name in ("CAND_INFO", "CAND_SEQ", "IRQ_STATUS", "IRQ_ENABLE"):
        scenario.read_name(name)
    scenario.irq()
    scenario.write(A["IRQ_ENABLE"], 1)
    scenario.irq()
    scenario.check_candidates()
    scenario.irq()
    confirm_candidate(scenario, senders[1])
    scenario.send_stream(senders[1], [64] * 8)
    scenario.drain()
    scenario.read_state(senders[1].conn)
    return scenario


# ----------------------------------------------------------------------------
# 5 Resynchronisation
# ----------------------------------------------------------------------------

def resync(directory):
    scenario = Scenario("resync", 105)
    rng = scenario.rng
    start(scenario)
    scenario.write(A["IRQ_ENABLE"], 1)
    a = Sender(4, rng)
    a.add_records([300, 700, 260, 900, 500, 1100, 400, 350, 800, 600, 450, 700, 900, 300])
    scenario.setup(a)

    # gap: one segment lost, the search finds the next header
    for _ in range(6):
        seq, data = a.take(64)
        scenario.send(a.conn, seq, data)
    a.skip(64)
    for _ in range(14):
        seq, data = a.take(50)
        scenario.send(a.conn, seq, data)
    scenario.drain()
    scenario.irq()
    scenario.read_name("IRQ_STATUS")
    scenario.read_state(a.conn)
    scenario.check_candidates()
    scenario.irq()

    # confirm, and PDUs that span records are found again
    candidate, resume = confirm_candidate(scenario, a)
    scenario.read_state(a.conn)
    scenario.send_stream(a, random_sizes(rng, 1500, 30, 90))
    scenario.drain()
    scenario.read_state(a.conn)

    # a confirm while in DECRYPT is rejected
    scenario.confirm(a, candidate, resume_pdu(a, resume), rseq=0)
    assert scenario.model.registers.error
    scenario.read_name("STATUS")

    # a stale confirm after a second gap
    a.skip(333)
    scenario.send_stream(a, [64] * 20)
    scenario.drain()
    new_candidate = scenario.model.connections[a.conn].candidate_seq
    scenario.check_candidates()
    scenario.confirm(a, candidate, resume_pdu(a, resume), rseq=0)
    assert scenario.model.registers.error
    scenario.read_state(a.conn)

    # a new gap while a confirm is pending
    scenario.confirm(a, new_candidate, 0, rseq=a.header_seqs[new_candidate])
    assert scenario.model.connections[a.conn].confirm is not None
    scenario.read_state(a.conn)
    a.skip(100)
    scenario.send_stream(a, [64] * 22)
    scenario.drain()
    assert scenario.model.connections[a.conn].confirm is None
    scenario.read_state(a.conn)
    scenario.check_candidates()
    scenario.confirm(a, new_candidate, 0, rseq=a.header_seqs[new_candidate])
    assert scenario.model.registers.error
    confirm_candidate(scenario, a)
    scenario.send_stream(a, random_sizes(rng, 1200, 40, 120))
    scenario.drain()
    assert scenario.model.connections[a.conn].state == engine.DECRYPT
    scenario.read_state(a.conn)

    # a PDU start that has already passed makes the position stale
    a.skip(64)
    scenario.send_stream(a, [64] * 18)
    scenario.drain()
    scenario.check_candidates()
    context = scenario.model.connections[a.conn]
    stale_seq = (context.candidate_seq + 5) & MASK32
    confirm_candidate(scenario, a, pdu_seq=stale_seq)
    scenario.send_stream(a, [64] * 20)
    scenario.drain()
    assert scenario.model.connections[a.conn].pdu.stale
    scenario.read_state(a.conn)

    # the search finds a header split over two segments, two bytes in the first
    b = Sender(25, rng)
    b.add_records([150, 200, 300, 200])
    scenario.setup(b)
    seq, data = b.take(40)
    scenario.send(b.conn, seq, data)
    b.skip(30)
    header = b.next_header()
    seq, data = b.take(((header - b.stream_seq) & MASK32) + 2)
    scenario.send(b.conn, seq, data)
    seq, data = b.take(61)
    scenario.send(b.conn, seq, data)
    scenario.drain()
    assert scenario.model.connections[b.conn].candidate_seq == header
    scenario.check_candidates()
    confirm_candidate(scenario, b)
    scenario.send_stream(b, [64] * 12)
    scenario.drain()
    scenario.read_state(b.conn)

    # candidate queue overflow on five connections
    senders = [Sender(conn, rng) for conn in (20, 21, 22, 23, 24)]
    for sender in senders:
        sender.add_records([200, 300, 200, 300])
        scenario.setup(sender)
    for sender in senders:
        seq, data = sender.take(40)
        scenario.send(sender.conn, seq, data)
        sender.skip(30)
        seq, data = sender.take(300)
        scenario.send(sender.conn, seq, data)
    scenario.drain()
    assert scenario.model.candidates.overflow
    scenario.read_name("IRQ_STATUS")
    scenario.check_candidates()
    for sender in senders[:2]:
        scenario.read_state(sender.conn)
    confirm_candidate(scenario, senders[4])
    scenario.send_stream(senders[4], [64] * 8)
    scenario.drain()

    # report order behind a flagged record, a report at a pop of a full
    # queue, and READ and CONFIRM while the header after a flagged record is split
    scenario.track_reports()
    for number, kind in enumerate(KINDS):
        held_report_sweep(scenario, 64 + 2 * number, 65 + 2 * number, kind, SWEEP_KEPT[kind])
    full_queue_pop(scenario, range(80, 85), range(POP_CYCLES))
    conn = 70
    for split in range(5):
        split_window(scenario, conn, KINDS[split % 3], split, confirm_first=True)
        conn += 1
    for split in range(1, 5):
        split_window(scenario, conn, KINDS[split % 3], split, confirm_first=False)
        conn += 1

    # reports due at the end of a tag that straddles segments, that shares a
    # segment with the next headers, or that a gap cuts
    tag_report_cases(scenario)

    # a confirm accepted in the split window, then the rest of the header
    for split in range(1, 5):
        split_window(scenario, 89 + split, KINDS[split % 3], split, confirm_first=True, confirm_gap=False)

    # a reason-1 report behind a reason-2 report, with segments of other
    # connections and a split header of a connection in SEARCH behind them
    early_report_cases(scenario)

    # the split window cases and case 1 once in each place of the in-flight table
    hold = PlaceHold(scenario)
    place_split_cases(scenario, hold)
    place_early_cases(scenario, hold)
    return scenario


# ----------------------------------------------------------------------------
# 6 Split records, tags and PDU headers
# ----------------------------------------------------------------------------

def interesting_cuts(sender, rng):
    """Segment lengths that cut headers, tags and PDU headers at every offset."""
    base = sender.stream_seq
    length = sender.available()
    points = set()
    headers = sorted((seq - base) & MASK32 for seq in sender.header_seqs if ((seq - base) & MASK32) < length)
    for number, offset in enumerate(headers):
        points.add(offset + number % 6)
        record_length = int.from_bytes(sender.stream[offset + 3:offset + 5], "big") + 5
        points.add(offset + record_length - 16 + number % 17)
    for number, seq in enumerate(sender.pdu_seqs):
        offset = (seq - base) & MASK32
        if offset < length:
            points.add(offset + number % 9)
    points = sorted(p for p in points if 0 < p < length)
    sizes = []
    previous = 0
    for point in points + [length]:
        while point - previous > 120:
            step = rng.randint(1, 100)
            sizes.append(step)
            previous += step
        if point > previous:
            sizes.append(point - previous)
            previous = point
    return sizes


def split(directory):
    scenario = Scenario("split", 106)
    rng = scenario.rng
    start(scenario)

    # one connection
    a = Sender(5, rng)
    for number in range(40):
        a.add_pdu(random_pdu(rng, rng.choice((0, 8, 30, 100))))
    a.add_records([rng.randint(20, 90) for _ in range(24)])
    a.add_records([len(a.content) - a.content_sent])
    scenario.setup(a)
    scenario.send_stream(a, interesting_cuts(a, rng))
    scenario.drain()
    scenario.read_state(a.conn)

    # two interleaved connections, segments of 1 to 40 bytes
    b = Sender(6, rng)
    c = Sender(7, rng)
    for sender in (b, c):
        for number in range(30):
            sender.add_pdu(random_pdu(rng, rng.choice((0, 5, 20, 60))))
        sender.add_records([rng.randint(17, 70) for _ in range(20)])
        sender.add_records([len(sender.content) - sender.content_sent])
        scenario.setup(sender)
    cuts = {b.conn: interesting_cuts(b, rng), c.conn: interesting_cuts(c, rng)}
    while any(cuts.values()):
        for sender in (b, c):
            if cuts[sender.conn]:
                seq, data = sender.take(cuts[sender.conn].pop(0))
                scenario.send(sender.conn, seq, data)
    scenario.drain()

    # a record header split over three one-byte segments and a tag in single bytes
    d = Sender(8, rng)
    d.add_records([40, 33])
    scenario.setup(d)
    scenario.send_stream(d, [1, 1, 1, 1, 1] + [8] * 5 + [1] * 17 + [1, 2, 2] + [100])
    scenario.drain()
    return scenario


# ----------------------------------------------------------------------------
# 7 Errors
# ----------------------------------------------------------------------------

def errors(directory):
    scenario = Scenario("errors", 107)
    rng = scenario.rng
    start(scenario)
    a = Sender(10, rng)
    scenario.setup(a)

    # bad tag, then good records
    a.add_pdus(6, sizes=(64, 200))
    a.add_record(180)
    a.add_record(150, bad_tag=True)
    a.add_record(len(a.content) - a.content_sent)
    scenario.send_stream(a, random_sizes(rng, a.available(), 20, 80))
    scenario.drain()
    scenario.read_state(a.conn)

    # bad header and data digests
    a.add_pdu(random_pdu(rng, 100, header_digest=True, data_digest=True, bad_header_digest=True))
    a.add_pdu(random_pdu(rng, 64, header_digest=True, data_digest=True, bad_data_digest=True))
    a.add_pdu(random_pdu(rng, 0, header_digest=True, bad_header_digest=True))
    a.add_pdu(random_pdu(rng, 30, header_digest=True, data_digest=True))
    a.add_record(len(a.content) - a.content_sent - 60)
    a.add_record(60)
    scenario.send_stream(a, random_sizes(rng, a.available(), 30, 64))
    scenario.drain()

    # invalid common header: PLEN smaller than HLEN plus digest
    bad = bytearray(traffic.build_pdu(0x05, b"", header_digest=True, data_digest=False, header_length=24))
    bad[4:8] = (20).to_bytes(4, "little")
    a.add_pdu(bytes(bad))
    a.add_pdus(3, sizes=(32,))
    a.add_record(len(a.content) - a.content_sent)
    scenario.send_stream(a, random_sizes(rng, a.available(), 30, 64))
    scenario.drain()
    scenario.read_state(a.conn)

    # set up again at a record boundary, then an implausible record header
    a.add_pdus(4, sizes=(64,))
    scenario.setup(a, pdu_seq=(a.end_seq() + 5) & MASK32)
    a.add_record(len(a.content) - a.content_sent)
    header_seq = a.end_seq()
    a.stream += bytes([0x15, 0x03, 0x03, 0x00, 0x20]) + random_bytes(rng, 0x20)
    # the bad header starts at byte 2 of a beat, so all five bytes share that beat
    sizes = []
    length_before = (header_seq - a.stream_seq) & MASK32
    sizes.append(length_before - 2)
    sizes.append(2 + 5 + 0x20)
    a.add_pdus(4, sizes=(16,))
    a.add_record(len(a.content) - a.content_sent)
    a.add_record(0)
    a.add_pdus(3, sizes=(40,))
    a.add_record(len(a.content) - a.content_sent)
    scenario.send_stream(a, sizes)
    scenario.send_stream(a, [64] * 6)
    scenario.drain()
    scenario.read_state(a.conn)
    scenario.check_candidates()
    confirm_candidate(scenario, a)
    scenario.send_stream(a, [64] * 12)
    scenario.drain()

    # implausible lengths 16 and 16641 inside one beat
    for length in (16, 16641):
        b = Sender(11, rng)
        scenario.setup(b)
        b.add_records([100])
        b.stream += bytes([0x17, 0x03, 0x03, length >> 8, length & 0xFF]) + random_bytes(rng, 11)
        scenario.send_stream(b, [b.available()])
        scenario.drain()
        scenario.read_state(b.conn)
        scenario.check_candidates()

    # failed tags on records whose inner type is not 23: status 2, then TRACK
    for inner_type, padding, content in ((21, 0, bytes([2, 40])), (23, 6, None)):
        c = Sender(12, rng)
        c.add_pdus(3, sizes=(64,))
        c.add_record(len(c.content) - c.content_sent)
        if content is None:
            c.add_pdus(1, sizes=(16,))
            content = bytes(c.content[c.content_sent:])
            c.content_sent = len(c.content)
        c.add_record(content=content, inner_type=inner_type, padding=padding, bad_tag=True)
        c.add_records([200, 300, 300])
        scenario.setup(c)
        scenario.send_stream(c, random_sizes(rng, c.available() - 200, 30, 70))
        scenario.drain()
        ends = [beat.tag_status for beat in scenario.expected if beat.kind == "end" and beat.conn == c.conn]
        assert ends[-1] == 2 and scenario.model.connections[c.conn].state == engine.TRACK
        scenario.read_state(c.conn)
        scenario.check_candidates()
        confirm_candidate(scenario, c)
        scenario.send_stream(c, random_sizes(rng, c.available(), 30, 70))
        scenario.drain()
        scenario.read_state(c.conn)

    # implausible headers whose fault lies in the beat after their first byte:
    # all five bytes leave raw, also those of the earlier beat
    for offset, header in ((6, [0x17, 0x03, 0x03, 0x00, 0x0A]), (4, [0x17, 0x03, 0x03, 0x41, 0x01]),
                           (7, [0x17, 0x03, 0x02, 0x00, 0x30])):
        d = Sender(13, rng)
        d.add_pdus(2, sizes=(64,))
        d.add_record(len(d.content) - d.content_sent)
        scenario.setup(d)
        bad_seq = d.end_seq()
        d.stream += bytes(header) + random_bytes(rng, 40)
        d.add_pdus(3, sizes=(40,))
        d.add_record(len(d.content) - d.content_sent)
        d.add_record(100)
        before = (bad_seq - d.stream_seq) & MASK32
        scenario.send_stream(d, [before - offset, offset + 5 + 40 + 3, 64, 64, 64, 64])
        scenario.drain()
        assert scenario.model.connections[d.conn].state != engine.DECRYPT
        scenario.read_state(d.conn)
        scenario.check_candidates()
    return scenario


# ----------------------------------------------------------------------------
# 8 Record types
# ----------------------------------------------------------------------------

def types(directory):
    scenario = Scenario("types", 108)
    rng = scenario.rng
    start(scenario)
    scenario.write(A["IRQ_ENABLE"], 3)
    a = Sender(12, rng)
    a.add_records([300, 200])
    scenario.setup(a)

    for inner_type, padding, content in ((21, 0, bytes([1, 0])), (22, 0, bytes([24, 0, 0, 1, 0])),
                                         (23, 9, None)):
        if content is None:
            a.add_pdus(1, sizes=(64,))
            content = bytes(a.content[a.content_sent:])
            a._map_pdus(a.content_sent, len(content), (a.end_seq() + 5) & MASK32)
            a.content_sent = len(a.content)
        a.add_record(content=content, inner_type=inner_type, padding=padding)
        if inner_type == 22:
            # the peer switches key after its KeyUpdate
            a.rekey(rseq=0)
            rekeyed = True
        else:
            rekeyed = False
        a.add_records([250, 100, 400])
        scenario.send_stream(a, random_sizes(rng, a.available(), 40, 80))
        scenario.drain()
        scenario.irq()
        scenario.read_state(a.conn)
        scenario.check_candidates()
        if rekeyed:
            scenario.load_keys(a.key, a.subkey, a.iv)
            scenario.command(engine.REKEY, a.conn)
        confirm_candidate(scenario, a)
        scenario.send_stream(a, random_sizes(rng, a.available(), 40, 80))
        scenario.drain()
        scenario.read_state(a.conn)
    scenario.write(A["IRQ_STATUS"], 2)
    scenario.irq()

    # a KeyUpdate in the record at which a CONFIRM takes effect, first with the
    # key in use and then with the next key loaded early, so that its tag fails
    for conn, early in ((14, False), (15, True)):
        b = Sender(conn, rng)
        b.add_records([200, 300, 250])
        candidate = b.add_record(300)
        update = b.add_record(content=bytes([24, 0, 0, 1, 0]), inner_type=22)
        scenario.setup(b)
        b.rekey(rseq=0)
        following = b.add_record(250)
        b.add_records([100, 300])
        while ((candidate - b.stream_seq) & MASK32) > 200:
            seq, data = b.take(64)
            scenario.send(b.conn, seq, data)
        b.skip(40)
        while not 100 <= ((b.stream_seq - candidate) & MASK32) < 1 << 31:
            seq, data = b.take(50)
            scenario.send(b.conn, seq, data)
        scenario.drain()
        context = scenario.model.connections[b.conn]
        assert context.state == engine.TRACK and context.candidate_seq == candidate
        scenario.check_candidates()
        if early:
            scenario.load_keys(b.key, b.subkey, b.iv)
            scenario.command(engine.REKEY, b.conn)
        scenario.confirm(b, candidate, resume_pdu(b, update))
        scenario.read_state(b.conn)
        while not 80 <= ((b.stream_seq - update) & MASK32) < 1 << 31:
            seq, data = b.take(48)
            scenario.send(b.conn, seq, data)
        scenario.drain()
        ends = [beat.tag_status for beat in scenario.expected if beat.kind == "end" and beat.conn == conn]
        assert ends[-1] == (2 if early else 3)
        assert context.state == engine.TRACK and context.candidate_seq == following
        scenario.read_state(b.conn)
        scenario.check_candidates()
        if not early:
            scenario.load_keys(b.key, b.subkey, b.iv)
            scenario.command(engine.REKEY, b.conn)
        confirm_candidate(scenario, b)
        scenario.send_stream(b, random_sizes(rng, b.available(), 40, 80))
        scenario.drain()
        assert context.state == engine.DECRYPT
        scenario.read_state(b.conn)

    # a record of inner type 21 on a connection whose number differs from a
    # streaming one in bit 6 only, with bit 15 of the record sequence clear
    x = Sender(20, rng, rseq=0x3A0000F0)
    y = Sender(84, rng)
    x.add_records([200, 100])
    x.add_record(content=bytes([1, 0]), inner_type=21)
    x.add_records([250, 100, 300, 200])
    y.add_records([900, 300, 900])
    scenario.setup(x)
    scenario.setup(y)
    alternate(scenario, [x, y], size=48)
    scenario.drain()
    context = scenario.model.connections[x.conn]
    assert context.state == engine.TRACK and context.count > 0
    scenario.read_state(x.conn)
    scenario.check_candidates()
    x.add_records([300, 200])
    confirm_candidate(scenario, x)
    alternate(scenario, [x, y], size=48)
    scenario.drain()
    assert context.state == engine.DECRYPT
    scenario.read_state(x.conn)

    # READ and TEARDOWN written just after the segment that ends a record of
    # inner type 21, while that segment is still in the engine
    for conn, opcode in ((22, engine.READ), (23, engine.TEARDOWN)):
        z = Sender(conn, rng)
        z.add_records([100])
        z.add_record(content=bytes([1, 0]), inner_type=21)
        z.add_records([200, 150])
        scenario.setup(z)
        seq, data = z.take(z.available() - 100)
        scenario.send(z.conn, seq, data)
        if opcode == engine.READ:
            scenario.read_state(z.conn)
        else:
            scenario.command(opcode, z.conn)
        seq, data = z.take(100)
        scenario.send(z.conn, seq, data)
        scenario.drain()
        scenario.read_state(z.conn)
        scenario.check_candidates()

    # an implausible header in TRACK: back to SEARCH after its fifth byte
    w = Sender(24, rng)
    w.add_records([200, 150, 300, 250, 200])
    scenario.setup(w)
    seq, data = w.take(64)
    scenario.send(w.conn, seq, data)
    w.skip(100)
    headers = sorted((h - w.stream_seq) & MASK32 for h in w.header_seqs
                     if ((h - w.stream_seq) & MASK32) < len(w.stream))
    w.stream[headers[1]] = 0x16
    third = (w.stream_seq + headers[2]) & MASK32
    scenario.send_stream(w, [48] * ((w.available() + 47) // 48))
    scenario.drain()
    context = scenario.model.connections[w.conn]
    assert context.state == engine.TRACK and context.candidate_seq == third
    scenario.read_state(w.conn)
    scenario.check_candidates()

    # four connections streaming at once, the last to start ending a record
    # of inner type 21
    group = [Sender(conn, rng) for conn in (30, 31, 32, 33)]
    for sender in group[:3]:
        sender.add_records([300, 200, 250])
    late = group[3]
    late.add_records([40])
    late.add_record(content=bytes([1, 0]), inner_type=21)
    late.add_records([200, 150])
    for sender in group:
        scenario.setup(sender)
    # Hold all four behind one gate, so that the first does not stream alone
    # while the others are set up.
    scenario.new_gate()
    scenario.release()
    alternate(scenario, group, size=16)
    scenario.drain()
    assert scenario.model.connections[late.conn].state == engine.TRACK
    scenario.read_state(late.conn)
    scenario.check_candidates()

    # Records of inner type 21 whose last tag byte falls in sixteen successive
    # ingress beat positions, counted from the start of the run. One-beat
    # segments of a connection in OFF move the position, and bit 15 of the
    # record sequence number stays clear.
    v = Sender(40, rng, rseq=0x51000010)
    filler = Sender(41, rng)
    v.add_records([60])
    scenario.setup(v)
    for position in range(16):
        v.add_records([30])
        header = v.add_record(content=bytes([1, 0]), inner_type=21)
        v.add_records([100, 60])
        start_offset = (header - v.stream_seq) & MASK32
        length = int.from_bytes(v.stream[start_offset + 3:start_offset + 5], "big")
        tag_end = start_offset + 5 + length - 1
        landing = len(scenario.beat_words) + 6 * (tag_end // 48) + (tag_end % 48) // 8
        filler.stream += random_bytes(rng, 8 * ((position - landing) % 16))
        scenario.send_stream(filler, [8] * (filler.available() // 8))
        scenario.send_stream(v, [48] * ((v.available() + 47) // 48))
        scenario.drain()
        context = scenario.model.connections[v.conn]
        assert context.state == engine.TRACK
        assert v.header_seqs[header] & 0x8000 == 0
        scenario.read_state(v.conn)
        scenario.check_candidates()
        v.add_records([300, 200])
        while not any(((seq - v.next_header() - 5) & MASK32) < 1 << 30 for seq in v.pdu_seqs):
            v.add_records([200])
        confirm_candidate(scenario, v)
    scenario.send_stream(v, [48] * ((v.available() + 47) // 48))
    scenario.drain()
    assert scenario.model.connections[v.conn].state == engine.DECRYPT
    scenario.read_state(v.conn)

    # Records that are not application data, each followed by an implausible
    # header, in six placements (section 3.1 of the testbench notes)
    conn = 60
    for kind in (21, 22, "padded"):
        for placement in ("same", "next", "flight", "lost", "confirm_gap", "confirm_early"):
            nontype_case(scenario, conn, kind, placement)
            conn += 1

    # The same records followed at once by an implausible and a plausible
    # header that straddle two beats, nine times behind m_axis_tready low and
    # once with it high. Before held case n, n % 8 other connections are left
    # with a flagged record whose tag is still open.
    conn = 90
    other = 130
    for number, (kind, split) in enumerate((kind, split) for kind in (21, 22, "padded")
                                           for split in (2, 3, 4)):
        others = range(other, other + number % 8)
        nontype_straddle(scenario, conn, kind, split, held=True, others=others)
        conn += 1
        other += len(others)
    nontype_straddle(scenario, conn, 21, 3, held=False)
    scenario.irq()

    # READ and other commands while a flagged record's tag is open
    tag_cut_cases(scenario)

    # a READ inside the open tag, once in each place of the in-flight table
    place_tag_cut_cases(scenario, PlaceHold(scenario))
    return scenario


# ----------------------------------------------------------------------------
# 9 Commands
# ----------------------------------------------------------------------------

def stalled_segment(scenario, sender, length=16384, pause_at=1000, pause=2000):
    """Sends a segment whose source pauses before beat pause_at, and waits
    until the pause has begun."""
    seq, data = sender.take(length)
    first = len(scenario.beat_words)
    gaps = [0] * ((len(data) + 7) // 8)
    gaps[pause_at] = pause
    scenario.send(sender.conn, seq, data, gaps=gaps)
    scenario.op(OP_WAIT_BEAT, first + pause_at - 1)
    scenario.wait(40)


def command_in_pause(scenario, opcode, conn):
    """CMD written without waiting for the beats already sent."""
    scenario.write(A["CMD"], opcode | (conn << 8), model=False)
    scenario.model.command(opcode, conn)
    gate = scenario.hold(conn)
    scenario.poll()
    scenario.release(gate)


def commands(directory):
    scenario = Scenario("commands", 109)
    rng = scenario.rng
    start(scenario)

    # registers, strobes and unlisted addresses
    scenario.read_name("ID")
    scenario.read(A["CONFIG"])
    for address in (0x074, 0x078, 0x100, 0x7FC, 0xFFC):
        scenario.read(address)
        scenario.write(address, 0xFFFFFFFF)
    scenario.write(A["IV0"], 0x11223344)
    scenario.write(A["IV0"], 0xAABBCCDD, strobes=0x5)
    scenario.write(A["IV1"], 0x55667788, strobes=0xA)
    scenario.write(A["RSEQ_HI"], 0xCAFEF00D, strobes=0x8)
    scenario.write(A["PDU_SEQ"], 0x01020304, strobes=0x0)
    for name in ("IV0", "IV1", "RSEQ_HI", "PDU_SEQ", "KEY0", "SUBKEY3", "CMD"):
        scenario.read_name(name)
    scenario.write(A["IRQ_ENABLE"], 0xFFFFFF02, strobes=0x1)
    scenario.read_name("IRQ_ENABLE")

    # unknown opcodes are rejected and set done
    for opcode in (0, 6, 15):
        scenario.command(opcode, 3)
        scenario.read_name("STATUS")
    scenario.irq()
    scenario.read_name("IRQ_STATUS")
    scenario.write(A["IRQ_STATUS"], 1)
    scenario.read_name("IRQ_STATUS")
    scenario.write(A["IRQ_STATUS"], 2)
    scenario.read_name("IRQ_STATUS")
    scenario.irq()
    scenario.write(A["IRQ_ENABLE"], 2)

    # SETUP of one connection while another streams back to back
    a = Sender(1, rng)
    b = Sender(2, rng)
    a.add_records([content_for(size) for size in (4000, 500, 3000, 900, 16384, 300, 500)])
    b.add_records([600, 300, 900])
    scenario.setup(a)
    alternate(scenario, [a], limit=20)
    scenario.setup(b)
    scenario.irq()
    alternate(scenario, [a], limit=10)
    alternate(scenario, [a, b], limit=12)

    # REKEY with the same key and a READ while the same connection streams
    scenario.load_keys(a.key, a.subkey, a.iv)
    scenario.command(engine.REKEY, a.conn, quiet=False)
    alternate(scenario, [a], limit=30)
    scenario.read_state_in_stream(a.conn)
    alternate(scenario, [a], limit=30)

    # TEARDOWN of the other connection, then its segments leave raw
    scenario.command(engine.TEARDOWN, b.conn)
    alternate(scenario, [a, b], limit=10)
    scenario.drain()
    scenario.read_state(b.conn)

    # CONFIRM while the same connection streams inside a long tracked record
    long_header = [seq for seq, rseq in a.header_seqs.items()
                   if int.from_bytes(a.stream[(seq - a.stream_seq) & MASK32:][3:5], "big") > 16000][0]
    while ((long_header - a.stream_seq) & MASK32) > 300:
        seq, data = a.take(64)
        scenario.send(a.conn, seq, data)
    a.skip(100)
    while ((long_header - a.stream_seq) & MASK32) > 0:
        seq, data = a.take(min(64, (long_header - a.stream_seq) & MASK32))
        scenario.send(a.conn, seq, data)
    for _ in range(6):
        seq, data = a.take(64)
        scenario.send(a.conn, seq, data)
    scenario.drain()
    scenario.check_candidates()
    context = scenario.model.connections[a.conn]
    assert context.state == engine.TRACK and context.candidate_seq == long_header
    for _ in range(4):
        seq, data = a.take(64)
        scenario.send(a.conn, seq, data)
    resume = (long_header + 5 + context.length) & MASK32
    scenario.confirm(a, long_header, resume_pdu(a, resume), quiet=False, window=40)
    alternate(scenario, [a], limit=60)
    scenario.read_state_in_stream(a.conn)
    alternate(scenario, [a])
    scenario.drain()
    scenario.read_state(a.conn)

    # a held command while m_axis_tready is low, and a CMD write while busy
    c = Sender(3, rng)
    c.add_records([100, 2000])
    scenario.setup(c)
    d = Sender(4, rng)
    d.add_records([3000, 3000])
    scenario.setup(d)
    scenario.tready(TREADY_LOW)
    seq, data = c.take(64)
    scenario.send(c.conn, seq, data)
    scenario.wait_sent()
    alternate(scenario, [d], limit=30)
    scenario.wait(300)
    scenario.write(A["CMD"], engine.TEARDOWN | (c.conn << 8), model=False)
    scenario.model.command(engine.TEARDOWN, c.conn)
    gate = scenario.hold(c.conn)
    scenario.write(A["CMD"], engine.READ | (c.conn << 8), response=2, model=False)
    for _ in range(6):
        scenario.read_name("STATUS", expected=1, mask=1)
        scenario.read_name("ID")
        scenario.wait(200)
    scenario.tready(TREADY_HIGH)
    scenario.poll()
    scenario.release(gate)
    seq, data = c.take(64)
    scenario.send(c.conn, seq, data)
    alternate(scenario, [d])
    scenario.drain()
    scenario.read_state(c.conn)
    scenario.irq()

    # READ and REKEY while m_axis_tready is low and the connection's last
    # segment, which holds two whole records, is still in the engine. READ
    # reflects the whole segment, and REKEY leaves it to the old key.
    for opcode in (engine.READ, engine.REKEY):
        d.add_records([20, 20])
        scenario.tready(TREADY_LOW)
        seq, data = d.take(d.available())
        scenario.send(d.conn, seq, data)
        scenario.wait_sent()
        scenario.wait(300)
        if opcode == engine.REKEY:
            d.rekey(rseq=d.records.rseq)
            scenario.load_keys(d.key, d.subkey, d.iv)
        scenario.write(A["CMD"], opcode | (d.conn << 8), model=False)
        scenario.model.command(opcode, d.conn)
        gate = scenario.hold(d.conn)
        scenario.wait(300)
        scenario.tready(TREADY_HIGH)
        scenario.poll()
        scenario.release(gate)
        if opcode == engine.READ:
            for name in ("RD_STATE", "RD_TCP_SEQ", "RD_RSEQ_LO", "RD_RSEQ_HI", "RD_CAND_SEQ"):
                scenario.read_name(name)
    d.add_records([300, 100])
    alternate(scenario, [d])
    scenario.drain()
    ends = [beat.tag_status for beat in scenario.expected if beat.kind == "end" and beat.conn == d.conn]
    assert ends[-6:] == [1] * 6 and scenario.model.connections[d.conn].state == engine.DECRYPT
    scenario.read_state(d.conn)

    # READ of a tracked connection, again and again, while two others stream
    # one-beat segments back to back
    t = Sender(5, rng)
    t.add_records([200, 150, 300, 250, 200])
    scenario.setup(t)
    seq, data = t.take(64)
    scenario.send(t.conn, seq, data)
    t.skip(100)
    scenario.send_stream(t, [48] * ((t.available() + 47) // 48))
    scenario.drain()
    assert scenario.model.connections[t.conn].state == engine.TRACK
    scenario.check_candidates()
    p = Sender(6, rng)
    q = Sender(7, rng)
    p.add_records([400, 300, 500, 200, 600])
    q.add_records([300, 600, 200, 500, 400])
    scenario.setup(p)
    scenario.setup(q)
    for _ in range(16):
        alternate(scenario, [p, q], size=8, limit=24)
        scenario.read_state(t.conn)
    alternate(scenario, [p, q], size=8)
    scenario.drain()
    scenario.read_state(p.conn)
    scenario.read_state(q.conn)

    # held commands written while a 16384-byte segment of their connection
    # waits 2000 cycles for its source in the middle, and one on another
    # connection in the same pause
    e = Sender(8, rng)
    e.add_records([content_for(size) for size in (8000, 8384, 300, 16384, 200, 400)])
    f = Sender(10, rng)
    f.add_records([300, 200])
    scenario.setup(e)

    stalled_segment(scenario, e)
    scenario.load_keys(f.key, f.subkey, f.iv)
    scenario.load_sequences(f.records.rseq, f.stream_seq, (f.stream_seq + 5) & MASK32)
    command_in_pause(scenario, engine.SETUP, f.conn)
    resume = e.stream_seq
    scenario.load_keys(e.key, e.subkey, e.iv)
    scenario.load_sequences(e.header_seqs[resume], resume, resume_pdu(e, resume))
    command_in_pause(scenario, engine.SETUP, e.conn)
    alternate(scenario, [e, f], limit=6)
    scenario.drain()
    assert scenario.model.connections[e.conn].state == engine.DECRYPT
    scenario.read_state(e.conn)

    # CONFIRM in TRACK, then TEARDOWN in DECRYPT
    e.skip(100)
    for _ in range(4):
        seq, data = e.take(64)
        scenario.send(e.conn, seq, data)
    scenario.drain()
    context = scenario.model.connections[e.conn]
    assert context.state == engine.TRACK
    scenario.check_candidates()
    candidate = context.candidate_seq
    stalled_segment(scenario, e)
    e.add_records([content_for(16384), 300, 300])
    resume = e.next_header()
    scenario.load_sequences(e.header_seqs[candidate], candidate, resume_pdu(e, resume))
    command_in_pause(scenario, engine.CONFIRM, e.conn)
    send_until(scenario, e, (resume + 100) & MASK32)
    scenario.drain()
    assert context.state == engine.DECRYPT
    scenario.read_state(e.conn)
    stalled_segment(scenario, e)
    command_in_pause(scenario, engine.TEARDOWN, e.conn)
    scenario.send_stream(e, [64] * 4)
    scenario.drain()
    scenario.read_state(e.conn)
    return scenario


# ----------------------------------------------------------------------------
# 10 Short records
# ----------------------------------------------------------------------------

def small(directory):
    scenario = Scenario("small", 110)
    rng = scenario.rng
    start(scenario)
    senders = [Sender(30, rng), Sender(31, rng)]
    for sender in senders:
        for _ in range(40):
            sender.add_pdu(random_pdu(rng, rng.choice((0, 4, 12)), header_digest=False))
        while len(sender.content) - sender.content_sent > 30:
            sender.add_record(rng.randint(7, 30))
        sender.add_record(len(sender.content) - sender.content_sent)
        scenario.setup(sender)
    scenario.op(OP_MEASURE_START, 2)
    alternate(scenario, senders)
    scenario.wait_sent()
    scenario.op(OP_MEASURE_END, 2, 5000)
    scenario.drain()
    return scenario


# ----------------------------------------------------------------------------
# 11 Backpressure
# ----------------------------------------------------------------------------

def backpressure(directory):
    scenario = Scenario("backpressure", 111)
    rng = scenario.rng
    start(scenario)
    a = Sender(40, rng)
    b = Sender(41, rng)
    a.add_records([120, 300, 64, 900, 40])
    b.add_records([200, 60, 500])
    scenario.setup(a)
    scenario.setup(b)

    # latency on an empty engine, one beat at a time and then a whole segment
    seq, data = a.take(64)
    send_alone(scenario, a.conn, seq, data, gaps=[40] * 8)
    seq, data = a.take(64)
    send_alone(scenario, a.conn, seq, data)
    seq, data = b.take(61)
    send_alone(scenario, b.conn, seq, data)
    c = Sender(42, rng)
    c.add_records([50])
    seq, data = c.take(30)
    send_alone(scenario, c.conn, seq, data)
    scenario.drain()

    # random m_axis_tready and source gaps
    scenario.tready(TREADY_RANDOM, 55)
    while a.available() or b.available():
        for sender in (a, b):
            if sender.available():
                seq, data = sender.take(rng.randint(1, 120))
                gaps = [rng.choice((0, 0, 0, 1, 3, 9)) for _ in range((len(data) + 7) // 8)]
                scenario.send(sender.conn, seq, data, gaps=gaps)
    scenario.tready(TREADY_RANDOM, 20)
    a.add_records([700, 300])
    scenario.send_stream(a, [64] * 16)
    scenario.drain()
    scenario.tready(TREADY_HIGH)
    return scenario


# ----------------------------------------------------------------------------
# 12 Random mix
# ----------------------------------------------------------------------------

def random_mix(directory):
    scenario = Scenario("random", 112)
    rng = scenario.rng
    start(scenario)
    scenario.write(A["IRQ_ENABLE"], 3)
    senders = [Sender(conn, rng) for conn in (50, 51, 52, 53)]
    for sender in senders:
        sender.add_records([rng.randint(17, 900) for _ in range(8)])
        scenario.setup(sender)
    raw = Sender(99, rng)
    raw.stream += random_bytes(rng, 3000)
    events = []

    for round_number in range(10):
        scenario.tready(rng.choice((TREADY_HIGH, TREADY_RANDOM)), rng.choice((40, 70, 90)))
        for _ in range(30):
            sender = rng.choice(senders + [raw])
            if not sender.available():
                continue
            seq, data = sender.take(rng.choice((64, 64, rng.randint(1, 200))))
            gaps = [rng.choice((0, 0, 0, 2)) for _ in range((len(data) + 7) // 8)]
            scenario.send(sender.conn, seq, data, gaps=gaps)
        event = rng.choice(("gap", "gap", "tag", "reset", "read", "teardown"))
        events.append(event)
        victim = rng.choice(senders)
        if event == "gap" and victim.available() > 600:
            victim.skip(rng.randint(1, 200))
            scenario.send_stream(victim, [64] * 8)
            scenario.drain()
            context = scenario.model.connections[victim.conn]
            scenario.check_candidates()
            if context.state == engine.TRACK and context.phase == "body" and context.count == 0:
                confirm_candidate(scenario, victim)
        elif event == "tag":
            victim.add_record(rng.randint(10, 100), bad_tag=True)
        elif event == "reset":
            scenario.tready(TREADY_HIGH)
            scenario.reset(rng.choice((RESET_CORE, RESET_BOTH)), hold_traffic=rng.random() < 0.5)
            scenario.wait_ready()
            if scenario.model.registers.irq_enable == 0:
                scenario.write(A["IRQ_ENABLE"], 3)
            fresh = []
            for sender in senders:
                replacement = Sender(sender.conn, rng)
                replacement.add_records([rng.randint(17, 900) for _ in range(8)])
                scenario.setup(replacement)
                fresh.append(replacement)
            senders = fresh
        elif event == "read":
            scenario.read_state(victim.conn)
        else:
            scenario.command(engine.TEARDOWN, victim.conn)
        for sender in senders:
            if sender.available() < 400:
                sender.add_records([rng.randint(17, 700) for _ in range(4)])
    scenario.tready(TREADY_HIGH)
    alternate(scenario, senders, size=96)
    scenario.drain()
    scenario.check_candidates()
    scenario.events = events

    # many connections resynchronising at once, one long seed
    resync_random(scenario, RESYNC_ROUNDS_LONG)
    return scenario


# ----------------------------------------------------------------------------
# 13 Records that are not application data, then an implausible header
# ----------------------------------------------------------------------------

# 00 17 03 03 00 40: implausible at its first byte, plausible from its second
SHIFTED_HEADER = bytes([0x00, 0x17, 0x03, 0x03, 0x00, 0x40])


def filler(rng, count):
    """Raw bytes in which no record header can start."""
    values = [value for value in range(256) if value != 0x17]
    return bytes(rng.choice(values) for _ in range(count))


def expect_state(scenario, conn, state, candidate=None, pending=False):
    context = scenario.model.connections[conn]
    assert context.state == state, (conn, context.state, state)
    assert (context.confirm is not None) == pending
    if candidate is not None:
        assert context.candidate_seq == candidate & MASK32


def expect_reports(scenario, reports):
    entries = [(entry.reason, entry.seq) for entry in scenario.model.candidates.entries]
    assert entries == [(reason, seq & MASK32) for reason, seq in reports], entries


def rejected_confirm(scenario, sender, candidate):
    scenario.confirm(sender, candidate, (candidate + 5) & MASK32, rseq=0)
    assert scenario.model.registers.error
    scenario.read_name("STATUS")


def nontype_flagged(scenario, sender, kind):
    """Adds the flagged record and returns the sequence number after it."""
    rng = scenario.rng
    if kind == "padded":
        sender.add_pdus(1, sizes=(64,))
        content = bytes(sender.content[sender.content_sent:])
        sender._map_pdus(sender.content_sent, len(content), (sender.end_seq() + 5) & MASK32)
        sender.content_sent = len(sender.content)
        sender.add_record(content=content, inner_type=23, padding=9)
    elif kind == 21:
        sender.add_record(content=bytes([1, 0]), inner_type=21)
    else:
        sender.add_record(content=bytes([4, 0, 0, 12]) + random_bytes(rng, 12), inner_type=22)
    return sender.end_seq()


def nontype_case(scenario, conn, kind, placement):
    rng = scenario.rng
    s = Sender(conn, rng)
    s.add_records([200, 150])
    bad = nontype_flagged(scenario, s, kind)
    s.stream += SHIFTED_HEADER + filler(rng, 64)
    found = s.add_record(250)
    s.add_records([300, 200])
    scenario.setup(s)

    if placement == "same":
        # the flagged record's tag and the implausible header in one segment
        send_until(scenario, s, (bad - 20) & MASK32)
        seq, data = s.take(50)
        scenario.send(s.conn, seq, data)
        send_until(scenario, s, (found + 100) & MASK32)
        scenario.drain()
        expect_reports(scenario, [(2, bad), (1, found)])

    elif placement == "next":
        # the implausible header starts the next segment
        send_until(scenario, s, bad)
        scenario.drain()
        expect_state(scenario, s.conn, engine.TRACK, bad)
        expect_reports(scenario, [(2, bad)])
        scenario.read_state(s.conn)
        scenario.check_candidates()
        seq, data = s.take(40)
        scenario.send(s.conn, seq, data)
        scenario.drain()
        expect_state(scenario, s.conn, engine.SEARCH)
        scenario.read_state(s.conn)
        scenario.check_candidates()
        rejected_confirm(scenario, s, bad)
        send_until(scenario, s, (found + 100) & MASK32)
        scenario.drain()
        expect_reports(scenario, [(1, found)])

    elif placement == "flight":
        # 16-byte segments keep the header and a gap behind the flagged record
        send_until(scenario, s, (bad - 60) & MASK32)
        send_until(scenario, s, (bad + 30) & MASK32, size=16)
        s.skip(10)
        send_until(scenario, s, (found + 100) & MASK32, size=16)
        scenario.drain()
        expect_reports(scenario, [(2, bad), (1, found)])

    elif placement == "lost":
        # a gap of one byte at the candidate: the search finds the header one byte on
        send_until(scenario, s, (bad - 60) & MASK32)
        send_until(scenario, s, bad, size=16)
        s.skip(1)
        send_until(scenario, s, (bad + 41) & MASK32, size=16)
        scenario.drain()
        expect_reports(scenario, [(2, bad), (1, bad + 1)])
        expect_state(scenario, s.conn, engine.TRACK, bad + 1)

    else:
        # CONFIRM of the reason-2 candidate before its header arrives
        send_until(scenario, s, bad)
        scenario.drain()
        scenario.check_candidates()
        scenario.confirm(s, bad, (found + 5) & MASK32, rseq=s.header_seqs[found])
        assert not scenario.model.registers.error
        expect_state(scenario, s.conn, engine.TRACK, bad, pending=True)
        scenario.read_state(s.conn)
        if placement == "confirm_gap":
            # a gap before the header makes the confirm stale
            s.skip(6)
            send_until(scenario, s, (found + 100) & MASK32, size=48)
            scenario.drain()
            expect_reports(scenario, [(1, found)])
        else:
            # decryption starts at the header, which is implausible in DECRYPT
            seq, data = s.take(40)
            scenario.send(s.conn, seq, data)
            scenario.drain()
            expect_reports(scenario, [(1, bad + 1)])
            expect_state(scenario, s.conn, engine.TRACK, bad + 1)

    if placement in ("lost", "confirm_early"):
        # the candidate one byte on is tracked over 64 bytes to the real header
        scenario.read_state(s.conn)
        scenario.check_candidates()
        rejected_confirm(scenario, s, bad)
        scenario.confirm(s, bad + 1, resume_pdu(s, found), rseq=s.header_seqs[found] - 1)
        assert not scenario.model.registers.error
    else:
        expect_state(scenario, s.conn, engine.TRACK, found)
        scenario.read_state(s.conn)
        scenario.check_candidates()
        rejected_confirm(scenario, s, bad)
        confirm_candidate(scenario, s)
    scenario.send_stream(s, random_sizes(rng, s.available(), 40, 80))
    scenario.drain()
    expect_state(scenario, s.conn, engine.DECRYPT)
    scenario.read_state(s.conn)
    scenario.check_candidates()


def open_flagged(scenario, conn):
    """Sets up a connection and sends it up to the middle of a flagged record's tag."""
    sender = Sender(conn, scenario.rng)
    sender.add_records([100])
    bad = nontype_flagged(scenario, sender, 21)
    sender.add_records([200, 100])
    scenario.setup(sender)
    send_until(scenario, sender, (bad - 8) & MASK32)
    return sender


def nontype_straddle(scenario, conn, kind, split, held, others=()):
    rng = scenario.rng
    s = Sender(conn, rng)
    s.add_records([200, 150])
    bad = nontype_flagged(scenario, s, kind)
    s.stream += SHIFTED_HEADER[:5]
    found = s.add_record(18)
    after = s.end_seq()
    s.add_records([300, 200])
    opened = [open_flagged(scenario, other) for other in others]
    scenario.setup(s)

    # Start the segment inside the tag, one beat before the beat that ends
    # with the first split bytes of the implausible header. The type byte is
    # then found wrong in the segment before, while the tag is still open.
    first = (bad - 16 + split) & MASK32
    send_until(scenario, s, first)
    scenario.drain()
    if held:
        # Stall egress until well after the segment is accepted, so that the
        # header at S + 5 is read before the record end can leave.
        scenario.new_gate()
        scenario.tready(TREADY_LOW)
        scenario.release()
    seq, data = s.take((after - first) & MASK32)
    scenario.send(s.conn, seq, data)
    if held:
        scenario.wait_sent()
        scenario.wait(200)
        scenario.tready(TREADY_HIGH)
    scenario.drain()
    expect_reports(scenario, [(2, bad), (1, found)])
    expect_state(scenario, s.conn, engine.TRACK, found)
    scenario.read_state(s.conn)
    scenario.check_candidates()

    while not any(((seq - s.next_header() - 5) & MASK32) < 1 << 30 for seq in s.pdu_seqs):
        s.add_records([200])
    confirm_candidate(scenario, s)
    scenario.send_stream(s, random_sizes(rng, s.available(), 40, 80))
    scenario.drain()
    expect_state(scenario, s.conn, engine.DECRYPT)
    scenario.read_state(s.conn)
    scenario.check_candidates()

    # other tags closed after the reads
    scenario.new_gate()
    scenario.release()
    for sender in opened:
        send_until(scenario, sender, sender.end_seq())
    scenario.drain()
    for sender in opened:
        expect_state(scenario, sender.conn, engine.TRACK)
    scenario.check_candidates()


# ----------------------------------------------------------------------------
# 14 Report order behind a flagged record
# ----------------------------------------------------------------------------

KINDS = (21, 22, "padded")

# Source idle cycles swept before the other connection's segment, and before
# the report that meets a pop of a full queue
SWEEP_CYCLES = 48
SWEEP_CYCLES_OTHER = 32
POP_CYCLES = 40

# Idle cycles kept from the sweep: both ends, the first three and those in
# which B's header beat was accepted within 3 cycles of the flagged record's
# record end in the debug trace.
SWEEP_KEPT = {21: (0, 1, 2) + tuple(range(23, 30)) + (SWEEP_CYCLES - 1,),
              22: (0, 1, 2) + tuple(range(22, 29)) + (SWEEP_CYCLES_OTHER - 1,),
              "padded": (0, 1, 2) + tuple(range(24, 30)) + (SWEEP_CYCLES_OTHER - 1,)}


def search_segment(rng, lead):
    """Raw bytes with one plausible header after lead bytes, and its 64-byte body."""
    return filler(rng, lead) + traffic.record_header(0x40) + filler(rng, 64)


def confirm_with_pdu(scenario, sender):
    """Confirms the model's candidate, with a PDU start after the record at which
    decryption resumes."""
    while not any(((seq - sender.next_header() - 5) & MASK32) < 1 << 30 for seq in sender.pdu_seqs):
        sender.add_records([200])
    return confirm_candidate(scenario, sender)


def held_report_sweep(scenario, conn_a, conn_b, kind, idles):
    """Connection A ends a flagged record, then a gap and a plausible header
    whose report must wait for the flagged record's report. Connection B, in
    SEARCH, reaches a header after each number of source idle cycles. The
    records are the same in every position, so only B's timing moves."""
    rng = scenario.rng
    a = Sender(conn_a, rng)
    a.add_records([200])
    b = Sender(conn_b, rng)
    scenario.setup(a)
    scenario.setup(b)
    b_seq = b.tcp_seq

    for idle in idles:
        a.add_records([100])
        bad = nontype_flagged(scenario, a, kind)
        lead = a.add_record(60)
        found = a.add_record(120)
        a.add_records([100])
        send_until(scenario, a, (bad - 64) & MASK32)
        scenario.drain()

        # the flagged record's tag ends the segment, the next starts 3 bytes before P
        scenario.new_gate()
        scenario.release()
        seq, data = a.take(64)
        scenario.send(a.conn, seq, data)
        a.skip((found - 3 - a.stream_seq) & MASK32)
        seq, data = a.take(24)
        scenario.send(a.conn, seq, data)
        b_seq = (b_seq + 5000) & MASK32
        data = search_segment(rng, 3)
        scenario.send(b.conn, b_seq, data, gaps=[idle] + [0] * (len(data) // 8))
        scenario.drain()
        expect_state(scenario, a.conn, engine.TRACK, found)
        assert lead != found
        scenario.settle_reports()
        if idle % 8 == 0:
            scenario.read_state(a.conn)
        confirm_with_pdu(scenario, a)
        assert not scenario.model.registers.error
        scenario.send_stream(a, [64] * ((a.available() + 63) // 64))
        scenario.drain()
        expect_state(scenario, a.conn, engine.DECRYPT)


def split_window(scenario, conn, kind, split, confirm_first, confirm_gap=True, hold=None, place=0):
    """An implausible header after a flagged record, its first split bytes at
    the end of a segment. READ and CONFIRM are given between the segments."""
    rng = scenario.rng
    s = Sender(conn, rng)
    s.add_records([150, 200, 250, 200])
    scenario.setup(s)

    # an earlier resync leaves a previous candidate
    seq, data = s.take(64)
    scenario.send(s.conn, seq, data)
    s.skip(100)
    send_until(scenario, s, (s.next_header() + 40) & MASK32)
    scenario.drain()
    scenario.settle_reports()
    previous, _ = confirm_with_pdu(scenario, s)
    s.add_records([120])
    flagged = s.end_seq()
    bad = nontype_flagged(scenario, s, kind)
    s.stream += SHIFTED_HEADER + filler(rng, 64)
    found = s.add_record(250)
    s.add_records([300, 200])

    if hold is not None:
        send_until(scenario, s, flagged)
        scenario.drain()
        hold.enter(place)
    if split % 2:
        send_until(scenario, s, (bad + split) & MASK32)
    else:
        send_until(scenario, s, bad)
        if split:
            send_until(scenario, s, (bad + split) & MASK32)
    if hold is not None:
        hold.leave()
    scenario.drain()
    expect_state(scenario, s.conn, engine.TRACK, bad)
    scenario.read_state(s.conn)
    rejected_confirm(scenario, s, previous)
    scenario.read_state(s.conn)

    if confirm_first:
        # a CONFIRM of the reason-2 candidate is accepted, and a gap makes it stale
        scenario.confirm(s, bad, (found + 5) & MASK32, rseq=0)
        assert not scenario.model.registers.error
        expect_state(scenario, s.conn, engine.TRACK, bad, pending=True)
        scenario.read_state(s.conn)
        if confirm_gap:
            s.skip(5 - split + 6)
        else:
            # the rest of the header ends TRACK, and the confirm with it
            seq, data = s.take(5 - split + 8)
            scenario.send(s.conn, seq, data)
            scenario.drain()
            expect_state(scenario, s.conn, engine.SEARCH)
            scenario.read_state(s.conn)
            rejected_confirm(scenario, s, bad)
    send_until(scenario, s, (found + 100) & MASK32, size=48)
    scenario.drain()
    expect_state(scenario, s.conn, engine.TRACK, found)
    scenario.settle_reports()
    scenario.read_state(s.conn)
    rejected_confirm(scenario, s, bad)
    confirm_with_pdu(scenario, s)
    scenario.send_stream(s, random_sizes(rng, s.available(), 40, 80))
    scenario.drain()
    expect_state(scenario, s.conn, engine.DECRYPT)
    scenario.settle_reports()


def full_queue_pop(scenario, conns, idles):
    """Four reports fill the queue, and a fifth arrives around the write that
    removes the head."""
    rng = scenario.rng
    senders = [Sender(conn, rng) for conn in conns]
    for sender in senders:
        scenario.setup(sender)
    seqs = [sender.tcp_seq for sender in senders]
    for idle in idles:
        scenario.new_gate()
        scenario.release()
        for index, sender in enumerate(senders):
            seqs[index] = (seqs[index] + 5000) & MASK32
            if index == len(senders) - 1:
                scenario.drain()
                scenario.new_gate()
                data = search_segment(rng, 3)
                scenario.send(sender.conn, seqs[index], data, gaps=[idle] + [0] * (len(data) // 8))
                scenario.release()
                scenario.pop_reports(1)
            else:
                scenario.send(sender.conn, seqs[index], search_segment(rng, 3))
        scenario.settle_reports()


# ----------------------------------------------------------------------------
# 15 Many connections resynchronising at once
# ----------------------------------------------------------------------------

RESYNC_CONNS = (100, 113, 126, 139, 152, 165, 178, 191, 204, 217)
RESYNC_ROUNDS_LONG = 1500
RESYNC_ROUNDS_SHORT = 400


def resync_random_run(directory, seed):
    scenario = Scenario("resync_random", seed)
    start(scenario)
    resync_random(scenario, RESYNC_ROUNDS_SHORT)
    return scenario


def refill(scenario, sender, flagged):
    """Appends records, some of them flagged. A flagged record is often
    followed by an implausible header, with a plausible one 5 bytes on."""
    rng = scenario.rng
    for _ in range(3):
        if rng.random() < 0.4:
            flagged.append(nontype_flagged(scenario, sender, rng.choice(KINDS)))
            choice = rng.random()
            if choice < 0.4:
                sender.stream += SHIFTED_HEADER[:5]
            elif choice < 0.6:
                sender.stream += SHIFTED_HEADER[:5] + filler(rng, rng.randint(0, 40))
        sender.add_record(rng.randint(24, 400))


def probe_segment(model, conn, seq, data):
    """True when the segment decides no implausible header that began in an
    earlier segment. The random runs leave such segments to tests/regress."""
    probe = engine.Engine.__new__(engine.Engine)
    probe.registers = model.registers
    probe.segment_count = model.segment_count
    probe.held_count = 0
    probe.connections = list(model.connections)
    probe.connections[conn] = copy.deepcopy(model.connections[conn])
    probe.candidates = engine.CandidateQueue()
    probe.segment = None
    probe.process_segment(conn, seq, data)
    return probe.held_count == 0


def in_split_window(context):
    return context.state == engine.TRACK and context.phase == "header" and 0 < len(context.header) < 5


WINDOW_NAMES = ("straddled tags", "tag, implausible and plausible header in one segment",
                "reason-2 then reason-1 five bytes on", "short segments behind a tag",
                "tready bursts", "tready low cycles", "READs in split windows",
                "CONFIRMs in split windows", "of them accepted", "split windows after a flagged record")


def resync_random(scenario, rounds, conns=RESYNC_CONNS):
    """Random segments, gaps, split headers and tags, flagged records, READs,
    CONFIRMs and pops on many connections, with random m_axis_tready."""
    rng = scenario.rng
    senders = [Sender(conn, rng) for conn in conns]
    candidates = {sender.conn: [] for sender in senders}
    flagged = {sender.conn: [] for sender in senders}
    windows = dict.fromkeys(WINDOW_NAMES, 0)
    for sender in senders:
        sender.add_records([rng.randint(24, 300)])
        refill(scenario, sender, flagged[sender.conn])
        scenario.setup(sender)
    scenario.track_reports()
    popped = 0

    def distance(seq, sender):
        return (seq - sender.stream_seq) & MASK32

    def send(sender, size, gaps=None):
        """Sends a segment and returns the reason-2 reports that it gave, or
        None when the model cannot settle it."""
        seq, data = sender.take(size)
        if not data or not probe_segment(scenario.model, sender.conn, seq, data):
            # dropped, so the next segment of the connection starts with a gap
            return None
        if gaps is None:
            gaps = [rng.choice((0, 0, 0, 1, 3)) for _ in range((len(data) + 7) // 8)]
        offered = len(scenario.model.candidates.offered)
        scenario.send(sender.conn, seq, data, gaps=gaps)
        ends = [entry.seq for entry in scenario.model.candidates.offered[offered:] if entry.reason == 2]
        stop = (seq + len(data)) & MASK32
        context = scenario.model.connections[sender.conn]
        for end in flagged[sender.conn]:
            if context.state == engine.DECRYPT and context.phase == "body" and 0 < ((end - stop) & MASK32) < 16:
                windows["straddled tags"] += 1
            if end in ends and 10 <= ((stop - end) & MASK32) < len(data):
                windows["tag, implausible and plausible header in one segment"] += 1
        return ends

    for _ in range(rounds):
        sender = rng.choice(senders)
        context = scenario.model.connections[sender.conn]
        action = rng.random()
        if context.state == engine.TRACK and context.candidate_seq not in candidates[sender.conn]:
            candidates[sender.conn].append(context.candidate_seq)

        if in_split_window(context) and rng.random() < 0.5:
            # READ and CONFIRM between the segments of a split header
            if context.count < 0:
                windows["split windows after a flagged record"] += 1
            if rng.random() < 0.7:
                scenario.read_state(sender.conn)
                windows["READs in split windows"] += 1
            if rng.random() < 0.6:
                candidate = context.candidate_seq
                if rng.random() < 0.3 and candidates[sender.conn]:
                    candidate = rng.choice(candidates[sender.conn])
                later = [seq for seq in sender.pdu_seqs if 5 <= ((seq - candidate) & MASK32) < 4000]
                pdu_seq = min(later, key=lambda seq: (seq - candidate) & MASK32) if later else (candidate + 5) & MASK32
                scenario.confirm(sender, candidate, pdu_seq, rseq=sender.header_seqs.get(candidate, 0))
                windows["CONFIRMs in split windows"] += 1
                windows["of them accepted"] += int(not scenario.model.registers.error)
            continue

        if action < 0.04:
            scenario.tready(rng.choice((TREADY_HIGH, TREADY_RANDOM, TREADY_RANDOM)), rng.choice((30, 60, 90)))
        elif action < 0.08:
            # a burst of m_axis_tready low over the traffic that follows
            low = rng.randint(16, 64)
            scenario.wait_sent()
            scenario.tready(TREADY_LOW)
            scenario.wait(low)
            scenario.tready(TREADY_HIGH)
            windows["tready bursts"] += 1
            windows["tready low cycles"] += low
        elif action < 0.20 or len(scenario.reports) - popped >= 3:
            # The pop follows the segments before it by a few cycles, and later
            # segments wait for it, so that overflow stays rare.
            scenario.wait_sent()
            scenario.wait(rng.randint(0, 40))
            scenario.pop_reports(rng.choice((0, 0, 1, 2)))
            scenario.new_gate()
            scenario.release()
            popped = len(scenario.reports)
        elif action < 0.24:
            scenario.read_state(sender.conn)
        elif action < 0.36 and context.state == engine.TRACK:
            # the model's candidate, or now and then an older one
            candidate = context.candidate_seq
            if rng.random() < 0.25 and candidates[sender.conn]:
                candidate = rng.choice(candidates[sender.conn])
            later = [seq for seq in sender.pdu_seqs if 5 <= ((seq - candidate) & MASK32) < 4000]
            pdu_seq = min(later, key=lambda seq: (seq - candidate) & MASK32) if later else (candidate + 5) & MASK32
            scenario.confirm(sender, candidate, pdu_seq, rseq=sender.header_seqs.get(candidate, 0))
        else:
            if sender.available() < 500:
                refill(scenario, sender, flagged[sender.conn])
            if action < 0.40 and (context.state != engine.DECRYPT or rng.random() < 0.3):
                sender.skip(rng.randint(1, 300))
            ahead = [end for end in flagged[sender.conn] if distance(end, sender) < sender.available()]
            if ahead and (action < 0.62 or context.state == engine.DECRYPT):
                # end inside the tag, inside the header after it, or after the header 5 bytes on
                end = min(ahead, key=lambda seq: distance(seq, sender))
                place = rng.choice((-rng.randint(1, 15), rng.randint(1, 4), 10 + rng.randint(0, 3)))
                size = max(1, distance(end, sender) + place)
            elif action < 0.70 and sender.headers_ahead():
                # end the segment inside the next header
                header = sender.next_header(strictly_after=True)
                size = distance(header, sender) + rng.randint(1, 4)
            else:
                size = rng.choice((16, 64, 64, rng.randint(1, 200)))
            if send(sender, size) and rng.random() < 0.6:
                # short segments of other connections right behind the tag
                for other in rng.sample([s for s in senders if s is not sender], rng.randint(1, 2)):
                    if other.available() < 500:
                        refill(scenario, other, flagged[other.conn])
                    if send(other, rng.randint(1, 16), gaps=[0, 0]) is not None:
                        windows["short segments behind a tag"] += 1

    scenario.tready(TREADY_HIGH)
    scenario.settle_reports()

    # reason-2 reports followed on their connection by a reason-1 report 5 bytes on
    last = {}
    for conn, reason, seq, _ in scenario.reports:
        if reason == 1 and last.get(conn) == (2, (seq - 5) & MASK32):
            windows["reason-2 then reason-1 five bytes on"] += 1
        last[conn] = (reason, seq)
    scenario.windows = windows


# ----------------------------------------------------------------------------
# 16 Reports due at the last byte of a flagged record's tag
# ----------------------------------------------------------------------------

# Source idle cycles before B's segment, and cycles from the acceptance of A's
# second segment to the release of m_axis_tready
TAG_IDLE_CYCLES = range(40)
TAG_HELD_CYCLES = range(0, 65, 2)

# The place of a record in the in-flight table cannot be seen at the ports, so
# the pairs differ in their low connection bits and up to seven one-beat
# segments of another connection are in flight ahead of A's segments.
TAG_PAIRS = ((130, 139), (133, 146), (135, 140), (136, 149), (138, 155), (141, 150), (143, 152),
             (144, 157))
TAG_PAD_CONN = 160
TAG_SPANS = {"straddle": (1, 2, 7, 8, 15), "whole": (0, 3, 6), "gap": (1, 7, 15)}

# Positions kept from the full sweep, as idle and held cycles. Besides both
# ends and the first three idle cycles, the idle cycles are those in which
# B's header beat was accepted within 3 cycles of F's record end, and the
# held cycles are the pairs between which F's record end starts or stops
# being delayed by the release. A gap keeps the cycles of the straddle with
# the same k. The skipped positions still count, so that every kept one has
# the pad segments and the kind of F that it had in the full sweep.
TAG_KEPT = {
    ("straddle", 1): (tuple(range(3)) + tuple(range(29, 36)) + (39,), (0, 10, 12, 14, 16, 22, 24, 30, 32, 34, 64)),
    ("straddle", 2): (tuple(range(3)) + tuple(range(29, 35)) + (39,), (0, 22, 24, 28, 30, 32, 34, 64)),
    ("straddle", 7): (tuple(range(3)) + tuple(range(27, 34)) + (39,), (0, 8, 10, 12, 18, 20, 26, 28, 30, 64)),
    ("straddle", 8): (tuple(range(3)) + tuple(range(23, 31)) + (39,), (0, 18, 20, 24, 26, 28, 64)),
    ("straddle", 15): (tuple(range(3)) + tuple(range(27, 33)) + (39,), (0, 16, 18, 22, 24, 26, 28, 64)),
    ("whole", 0): (tuple(range(3)) + tuple(range(23, 29)) + (39,), (0, 14, 16, 20, 22, 24, 26, 64)),
    ("whole", 3): (tuple(range(3)) + tuple(range(26, 35)) + (39,), (0, 14, 16, 18, 20, 22, 24, 64)),
    ("whole", 6): (tuple(range(3)) + tuple(range(25, 35)) + (39,), (0, 12, 14, 16, 18, 22, 24, 64)),
}
TAG_KEPT.update({("gap", span): TAG_KEPT[("straddle", span)] for span in TAG_SPANS["gap"]})


class TagSweep:
    def __init__(self, scenario):
        self.scenario = scenario
        self.pad = Sender(TAG_PAD_CONN, scenario.rng)
        self.pad.add_records([100])
        scenario.setup(self.pad)
        self.pad_seq = (self.pad.tcp_seq + 5000) & MASK32
        self.positions = 0
        self.log = []

    def pads(self, count):
        scenario = self.scenario
        for _ in range(count):
            scenario.send(TAG_PAD_CONN, self.pad_seq, filler(scenario.rng, 8))
            self.pad_seq = (self.pad_seq + 8) & MASK32


def tag_report_sweep(scenario, sweep, construction, span, pair, timings):
    """A's flagged record F ends in A's second segment, or is cut by a gap at
    its start. A's reason-1 report of the header P that follows falls due
    right after F's reason-2 report, and B reaches a header behind it."""
    rng = scenario.rng
    a = Sender(pair[0], rng)
    a.add_records([200])
    b = Sender(pair[1], rng)
    scenario.setup(a)
    scenario.setup(b)
    b_seq = b.tcp_seq

    idle_kept, held_kept = TAG_KEPT[(construction, span)]
    for held, cycles in timings:
        position = sweep.positions
        sweep.positions += 1
        if cycles not in (held_kept if held else idle_kept):
            continue
        end = nontype_flagged(scenario, a, KINDS[position % 3])
        if construction == "gap":
            a.stream += filler(rng, 20)
        else:
            a.stream += SHIFTED_HEADER[:5]
        found = a.add_record(40)
        a.add_records([40])
        if construction == "whole":
            cut = (end - 16 - span) & MASK32
        else:
            cut = (end - span) & MASK32

        send_until(scenario, a, (cut - 24) & MASK32)
        scenario.drain(4)
        scenario.new_gate()
        if held:
            scenario.tready(TREADY_LOW)
        scenario.release()
        sweep.pads(position % 8)
        seq, data = a.take(24)
        scenario.send(a.conn, seq, data)
        if construction == "gap":
            # the rest of the tag is lost, and the segment starts 3 bytes before P
            a.skip((found - 3 - a.stream_seq) & MASK32)
        seq, data = a.take(((found + 8) - a.stream_seq) & MASK32)
        scenario.send(a.conn, seq, data)
        second = len(scenario.beat_words) - 1
        b_seq = (b_seq + 5000) & MASK32
        data = search_segment(rng, 3)
        scenario.send(b.conn, b_seq, data, gaps=[0 if held else cycles] + [0] * (len(data) // 8))
        if held:
            scenario.op(OP_WAIT_BEAT, second)
            scenario.wait(cycles)
            scenario.tready(TREADY_HIGH)
        expect_state(scenario, a.conn, engine.TRACK, found)
        expect_state(scenario, b.conn, engine.TRACK)
        sweep.log.append((construction, span, pair, held, cycles, second))
        scenario.settle_reports()
        if position % 8 == 0:
            scenario.read_state(a.conn)

        # PDU_SEQ at P has passed when decryption starts, so the position stays unknown
        scenario.confirm(a, found, found)
        assert not scenario.model.registers.error
    send_until(scenario, a, a.end_seq())
    scenario.drain()
    expect_state(scenario, a.conn, engine.DECRYPT)


def tag_report_cases(scenario):
    sweep = TagSweep(scenario)
    timings = [(False, cycles) for cycles in TAG_IDLE_CYCLES] + [(True, cycles) for cycles in TAG_HELD_CYCLES]
    number = 0
    for construction in ("straddle", "whole", "gap"):
        for span in TAG_SPANS[construction]:
            tag_report_sweep(scenario, sweep, construction, span, TAG_PAIRS[number % len(TAG_PAIRS)], timings)
            number += 1
    return sweep


# ----------------------------------------------------------------------------
# 17 Commands between a flagged record's type byte and its last tag byte
# ----------------------------------------------------------------------------

TAG_CUT_CONN = 170
TAG_CUT_OTHERS = (171, 172)


class TagCut:
    def __init__(self, scenario):
        rng = scenario.rng
        self.scenario = scenario
        self.flagged = Sender(TAG_CUT_CONN, rng)
        self.flagged.add_records([100])
        self.others = [Sender(conn, rng) for conn in TAG_CUT_OTHERS]
        for sender in [self.flagged] + self.others:
            sender.add_records([400])
            scenario.setup(sender)
        self.positions = 0

    def other(self, number, size):
        sender = self.others[number % len(self.others)]
        if sender.available() < size:
            sender.add_records([400])
        seq, data = sender.take(size)
        self.scenario.send(sender.conn, seq, data)


def tag_cut_case(scenario, cut, offset, command, spread, kind, hold=None, place=0):
    """The first segment starts 16 + offset bytes before the flagged record's
    type byte and ends after cut of its 17 type and tag bytes. A command on
    the connection, and segments of other connections, come before the rest."""
    cases = scenario.tag_cut
    rng = scenario.rng
    s = cases.flagged
    position = cases.positions
    cases.positions += 1
    s.add_records([60])
    end = nontype_flagged(scenario, s, kind)
    found = s.add_record(60)
    s.add_records([120])
    type_seq = (end - 17) & MASK32
    first = (type_seq - 16 - offset) & MASK32

    send_until(scenario, s, first)
    scenario.drain(4)
    if hold is None:
        scenario.new_gate()
        scenario.release()
    else:
        hold.enter(place)
    seq, data = s.take(16 + offset + cut)
    scenario.send(s.conn, seq, data)
    if hold is not None:
        hold.leave()
    if spread:
        cases.other(position, rng.randint(1, 16))

    if command == "read":
        scenario.read_state(s.conn)
    elif command == "confirm":
        rejected_confirm(scenario, s, found)
    elif command == "rekey":
        # the same key, so the record's keystream and tag stay as they were
        scenario.load_keys(s.key, s.subkey, s.iv)
        scenario.command(engine.REKEY, s.conn)
    elif command == "unknown":
        scenario.command(6, s.conn)
        assert scenario.model.registers.error

    # the rest of the tag, one byte at a time between other connections
    if spread:
        for _ in range(2):
            if ((end - s.stream_seq) & MASK32) > 1:
                seq, data = s.take(1)
                scenario.send(s.conn, seq, data)
                cases.other(position + 1, rng.randint(1, 8))
    send_until(scenario, s, (found + 8) & MASK32)
    scenario.drain()
    expect_state(scenario, s.conn, engine.TRACK, found)
    expect_reports(scenario, [(2, end)])
    scenario.check_candidates()
    confirm_with_pdu(scenario, s)
    assert not scenario.model.registers.error


def tag_cut_positions():
    """(cut, offset, command, spread, kind) of each position, where cut is the
    number of the 17 type and tag bytes in the first segment."""
    positions = []
    for cut in range(18):
        offset = (5 * cut) % 8
        positions.append((cut, offset, "read", offset % 2 == 0, KINDS[cut % 3]))
    for number, command in enumerate(("confirm", "rekey", "unknown")):
        for cut in (1, 9, 16):
            positions.append((cut, (cut + number) % 8, command, True, KINDS[(cut + number) % 3]))
    for cut in (1, 4, 8, 12, 16):
        positions.append((cut, (3 * cut) % 8, "none", True, KINDS[cut % 3]))
    return positions


def tag_cut_cases(scenario, positions=None):
    scenario.tag_cut = TagCut(scenario)
    for position in tag_cut_positions() if positions is None else positions:
        tag_cut_case(scenario, *position)
    s = scenario.tag_cut.flagged
    send_until(scenario, s, s.end_seq())
    scenario.drain()
    expect_state(scenario, s.conn, engine.DECRYPT)
    scenario.read_state(s.conn)
    return scenario.tag_cut


# ----------------------------------------------------------------------------
# 18 Reason-1 report behind a reason-2 report, other connections between
# ----------------------------------------------------------------------------

EARLY_CONN = 100
EARLY_SEARCH_CONN = 178
EARLY_OTHERS = (191, 152, 113, 126)


class EarlyReport:
    def __init__(self, scenario):
        rng = scenario.rng
        self.scenario = scenario
        self.flagged = Sender(EARLY_CONN, rng)
        self.flagged.add_records([200])
        scenario.setup(self.flagged)
        self.search = Sender(EARLY_SEARCH_CONN, rng)
        scenario.setup(self.search)
        self.search_seq = self.search.tcp_seq

        # The other connections stay in SEARCH on filler. A gap in the
        # segments between A's and B's hides the fault, so it is taken here.
        self.others = [Sender(conn, rng) for conn in EARLY_OTHERS]
        self.other_seqs = []
        for sender in self.others:
            scenario.setup(sender)
            seq = (sender.tcp_seq + 5000) & MASK32
            scenario.send(sender.conn, seq, filler(rng, 8))
            self.other_seqs.append((seq + 8) & MASK32)
        scenario.drain()

    def other(self, number, size):
        scenario = self.scenario
        seq = self.other_seqs[number]
        scenario.send(self.others[number].conn, seq, filler(scenario.rng, size), gaps=[0, 0])
        self.other_seqs[number] = (seq + size) & MASK32


def early_report_case(scenario, others, lead, tag, kind, hold=None, place=0):
    """A's segment holds the last tag bytes of its flagged record F, the
    implausible header at S and the five bytes of a plausible header P. The
    segments of others follow, and then B's segment, whose header starts lead
    bytes into it. A negative lead leaves the first bytes of B's header in an
    earlier segment."""
    cases = scenario.early_report
    rng = scenario.rng
    a = cases.flagged
    end = nontype_flagged(scenario, a, kind)
    a.stream += SHIFTED_HEADER[:5]
    found = a.add_record(40)
    a.add_records([40])
    cut = (end - tag) & MASK32

    # B enters SEARCH with a gap, before A's first segment
    header = traffic.record_header(0x40)
    cases.search_seq = (cases.search_seq + 5000) & MASK32
    if lead < 0:
        early = filler(rng, 24) + header[:-lead]
        scenario.send(EARLY_SEARCH_CONN, cases.search_seq, early)
        cases.search_seq = (cases.search_seq + len(early)) & MASK32
        data = header[-lead:] + filler(rng, 11)
    else:
        data = filler(rng, lead) + header + filler(rng, 11)

    # A's first segment ends inside F's tag, and the engine drains
    send_until(scenario, a, (cut - 64) & MASK32)
    if hold is not None:
        scenario.drain()
        hold.enter(place)
    seq, data_a = a.take(64)
    scenario.send(a.conn, seq, data_a)
    if hold is not None:
        hold.leave()
    scenario.drain(4)

    # the rest of the tag, S and P, then the others and B back to back
    scenario.new_gate()
    scenario.release()
    seq, data_a = a.take(((found + 5) - a.stream_seq) & MASK32)
    scenario.send(a.conn, seq, data_a, gaps=[0, 3, 1])
    for number, size in enumerate(others):
        cases.other(number, size)
    scenario.send(EARLY_SEARCH_CONN, cases.search_seq, data, gaps=[0, 1] + [0] * 2)
    cases.search_seq = (cases.search_seq + len(data)) & MASK32
    expect_state(scenario, a.conn, engine.TRACK, found)
    expect_state(scenario, EARLY_SEARCH_CONN, engine.TRACK)
    scenario.settle_reports()

    # PDU_SEQ at P has passed when decryption starts, so the position stays unknown
    scenario.confirm(a, found, found)
    assert not scenario.model.registers.error


# Lengths of the segments of other connections between A's and B's, one or
# two beats each
EARLY_OTHER_SETS = ((), (8,), (16,), (8, 8), (10, 7), (16, 16), (8, 8, 8), (16, 8, 16), (8, 8, 8, 8),
                    (16, 16, 16, 16))


def early_report_positions():
    """(others, lead, tag, kind) of each position, where others lists the
    lengths of the segments between A's and B's."""
    positions = [(others, -4, 7, 21) for others in EARLY_OTHER_SETS]
    positions += [((10, 7), lead, 7, 21) for lead in (-3, -2, -1, 0, 3, 6)]
    positions += [((10, 7), -4, tag, kind) for tag in range(5, 10) for kind in KINDS
                  if (tag, kind) != (7, 21)]
    return positions


def early_report_cases(scenario, positions=None):
    scenario.early_report = EarlyReport(scenario)
    for position in early_report_positions() if positions is None else positions:
        early_report_case(scenario, *position)
    a = scenario.early_report.flagged
    send_until(scenario, a, a.end_seq())
    scenario.drain()
    expect_state(scenario, a.conn, engine.DECRYPT)
    return scenario.early_report


# ----------------------------------------------------------------------------
# 19 Cases 1 and 3 in every place of the in-flight table
# ----------------------------------------------------------------------------

PLACES = 8
PLACE_CONNS = tuple(range(200, 207))
PLACE_SPLIT_CONN = 210
PLACE_CUTS = (1, 9, 16, 4, 12, 8, 2, 15)


class PlaceHold:
    """Fills the lowest places of the in-flight table with one-beat segments
    of connections in SEARCH, so that the next connection to enter takes the
    place after them."""

    def __init__(self, scenario):
        rng = scenario.rng
        self.scenario = scenario
        self.seqs = []
        for conn in PLACE_CONNS:
            sender = Sender(conn, rng)
            scenario.setup(sender)
            seq = (sender.tcp_seq + 5000) & MASK32
            scenario.send(conn, seq, filler(rng, 8))
            self.seqs.append((seq + 8) & MASK32)
        scenario.drain()
        self.first = None

    def enter(self, place):
        scenario = self.scenario
        scenario.new_gate()
        scenario.tready(TREADY_LOW)
        scenario.release()
        for number in range(place):
            scenario.send(PLACE_CONNS[number], self.seqs[number], filler(scenario.rng, 8))
            self.seqs[number] = (self.seqs[number] + 8) & MASK32
        self.first = len(scenario.beat_words)

    def leave(self):
        # Egress stays stalled until the connection's first beat is in, so no
        # filler segment can have left the table before it. Waiting for all
        # of its beats would stall, because ingress fills up.
        scenario = self.scenario
        assert len(scenario.beat_words) > self.first
        scenario.op(OP_WAIT_BEAT, self.first)
        scenario.wait(8)
        scenario.tready(TREADY_HIGH)


def place_split_cases(scenario, hold):
    conn = PLACE_SPLIT_CONN
    for confirm_first in (False, True):
        for place in range(PLACES):
            split = 1 + (place + 2 * confirm_first) % 4
            kind = KINDS[(place + confirm_first) % 3]
            split_window(scenario, conn, kind, split, confirm_first=confirm_first, confirm_gap=False,
                         hold=hold, place=place)
            conn += 1


def place_early_cases(scenario, hold):
    scenario.early_report.flagged.add_records([100])
    for place in range(PLACES):
        early_report_case(scenario, (10, 7), -4, 7, KINDS[place % 3], hold=hold, place=place)
    a = scenario.early_report.flagged
    send_until(scenario, a, a.end_seq())
    scenario.drain()
    expect_state(scenario, a.conn, engine.DECRYPT)


def place_tag_cut_cases(scenario, hold):
    for place, cut in enumerate(PLACE_CUTS):
        tag_cut_case(scenario, cut, (5 * cut) % 8, "read", False, KINDS[place % 3], hold=hold, place=place)
    s = scenario.tag_cut.flagged
    send_until(scenario, s, s.end_seq())
    scenario.drain()
    expect_state(scenario, s.conn, engine.DECRYPT)
    scenario.read_state(s.conn)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

RUNS = {
    "workload": workload,
    "idle": idle,
    "quarter": quarter,
    "resets": resets,
    "resync": resync,
    "split": split,
    "errors": errors,
    "types": types,
    "commands": commands,
    "small": small,
    "backpressure": backpressure,
    "random": random_mix,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=None,
                        help="write only the short resync_random case with this seed")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.seed is not None:
        scenarios = [("resync_random", resync_random_run(arguments.out, arguments.seed))]
    else:
        scenarios = ((name, RUNS[name](arguments.out)) for name in arguments.runs)
    for name, scenario in scenarios:
        counts = scenario.finish(arguments.out)
        print("%-13s %6d commands %6d beats %6d expected" % (name, counts["ops"], counts["beats"],
                                                                counts["expected"]))
        for window, count in getattr(scenario, "windows", {}).items():
            print("%-13s   %6d %s" % ("", count, window))


if __name__ == "__main__":
    main()
