# ============================================================================
# engine.py
# Mullan-RXE behaviour at the ports and registers
# ============================================================================

import copy

import crypto

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

OFF = 0
DECRYPT = 1
SEARCH = 2
TRACK = 3

SETUP = 1
TEARDOWN = 2
CONFIRM = 3
REKEY = 4
READ = 5

STATUS_BUSY = 0x1
STATUS_ERROR = 0x2
STATUS_ABORTED = 0x4

ADDRESS = {
    "ID": 0x000, "CONFIG": 0x004, "STATUS": 0x008, "CMD": 0x00C,
    "IRQ_STATUS": 0x010, "IRQ_ENABLE": 0x014, "CAND_INFO": 0x018, "CAND_SEQ": 0x01C,
    "KEY0": 0x020, "KEY1": 0x024, "KEY2": 0x028, "KEY3": 0x02C,
    "SUBKEY0": 0x030, "SUBKEY1": 0x034, "SUBKEY2": 0x038, "SUBKEY3": 0x03C,
    "IV0": 0x040, "IV1": 0x044, "IV2": 0x048,
    "RSEQ_LO": 0x050, "RSEQ_HI": 0x054, "TCP_SEQ": 0x058, "PDU_SEQ": 0x05C,
    "RD_STATE": 0x060, "RD_TCP_SEQ": 0x064, "RD_RSEQ_LO": 0x068, "RD_RSEQ_HI": 0x06C,
    "RD_CAND_SEQ": 0x070,
}

ID_VALUE = 0x4D525845
MASK32 = 0xFFFFFFFF
MAX_LENGTH = 16640
QUEUE_DEPTH = 4


class AmbiguousCase(Exception):
    """The stimulus reaches a case that the interface does not settle."""


def plausible(header):
    length = (header[3] << 8) | header[4]
    return header[0] == 0x17 and header[1] == 0x03 and header[2] == 0x03 and 17 <= length <= MAX_LENGTH


def later(a, b):
    return 0 < ((a - b) & MASK32) < (1 << 31)


# ----------------------------------------------------------------------------
# Egress beat
# ----------------------------------------------------------------------------

class Beat:
    def __init__(self, kind, conn, data=b"", pdu_type=0, pdu_offset=0, digest_status=0, tag_status=0):
        self.kind = kind
        self.conn = conn
        self.data = bytes(data)
        self.pdu_type = pdu_type
        self.pdu_offset = pdu_offset
        self.digest_status = digest_status
        self.tag_status = tag_status
        self.raw = kind == "raw"
        self.last = False
        self.source = 0
        self.epoch = 0
        self.droppable = False
        self.latency = False

    def key(self):
        return (self.kind, self.conn, self.data, self.pdu_type, self.pdu_offset,
                self.digest_status, self.tag_status, self.raw, self.last)

    def __repr__(self):
        return ("Beat(%s conn=%d data=%s type=%d offset=%d digest=%d tag=%d last=%d src=%d)"
                % (self.kind, self.conn, self.data.hex(), self.pdu_type, self.pdu_offset,
                   self.digest_status, self.tag_status, self.last, self.source))


# ----------------------------------------------------------------------------
# PDU delineation
# ----------------------------------------------------------------------------

class PduTracker:
    def __init__(self):
        self.known = False
        self.seeking = False
        self.seek_seq = 0
        self.first_pending = False
        self.stale = False
        self.identity = 0
        self.offset = 0
        self.header = bytearray()

    def seek(self, pdu_seq):
        self.known = False
        self.seeking = True
        self.seek_seq = pdu_seq & MASK32
        self.first_pending = True
        self.stale = False

    def lose(self):
        self.known = False
        self.seeking = False
        self.first_pending = False

    def _start(self):
        self.identity += 1
        self.offset = 0
        self.header = bytearray()
        self.header_length = None
        self.header_crc = 0xFFFFFFFF
        self.data_crc = 0xFFFFFFFF
        self.received = bytearray()

    def byte(self, seq, value):
        """Returns (group key, pdu type, offset, digest bits) of one content byte."""
        if not self.known:
            if self.seeking:
                if seq == self.seek_seq:
                    self.known = True
                    self.seeking = False
                    self._start()
                elif self.first_pending and later(seq, self.seek_seq):
                    self.seeking = False
                    self.stale = True
                self.first_pending = False
            if not self.known:
                return ("unknown",), 0, 0, 3

        offset = self.offset
        if offset < 8:
            self.header.append(value)
        pdu_type = self.header[0]
        digest = 0
        ended = False

        if offset < 8:
            self.header_crc = crypto.crc32c_update(self.header_crc, [value])
        if offset == 7:
            self._parse()
            if not self.valid:
                key = ("pdu", self.identity)
                self.lose()
                return key, pdu_type, offset, 0
            ended = self.pdu_length == 8
        if offset >= 8:
            if offset < self.header_length:
                self.header_crc = crypto.crc32c_update(self.header_crc, [value])
            if self.header_digest and self.header_length <= offset < self.header_length + 4:
                self.received.append(value)
                if offset == self.header_length + 3:
                    computed = self.header_crc ^ 0xFFFFFFFF
                    sent = int.from_bytes(self.received, "little")
                    digest |= 1 if computed == sent else 2
                    self.received = bytearray()
            if self.data_offset:
                data_end = self.pdu_length - (4 if self.data_digest else 0)
                if self.data_offset <= offset < data_end:
                    self.data_crc = crypto.crc32c_update(self.data_crc, [value])
                if self.data_digest and offset >= data_end:
                    self.received.append(value)
                    if offset == self.pdu_length - 1:
                        computed = self.data_crc ^ 0xFFFFFFFF
                        sent = int.from_bytes(self.received, "little")
                        digest |= (1 if computed == sent else 2) << 2
            if offset == self.pdu_length - 1:
                ended = True

        key = ("pdu", self.identity)
        if ended:
            self._start()
        else:
            self.offset = offset + 1
        return key, pdu_type, offset, digest

    def _parse(self):
        header = self.header
        flags = header[1]
        self.header_digest = flags & 1
        self.data_digest = (flags >> 1) & 1
        self.header_length = header[2]
        self.data_offset = header[3]
        self.pdu_length = int.from_bytes(header[4:8], "little")
        digest_length = 4 * self.header_digest
        if self.header_length < 8:
            self.valid = False
        elif self.data_offset == 0:
            self.valid = self.pdu_length == self.header_length + digest_length
        else:
            self.valid = (self.data_offset >= self.header_length + digest_length
                          and self.pdu_length >= self.data_offset + 4 * self.data_digest)
        if self.valid and self.data_offset == 0:
            self.data_digest = 0


# ----------------------------------------------------------------------------
# Connection context
# ----------------------------------------------------------------------------

class Connection:
    def __init__(self, index):
        self.index = index
        self.state = OFF
        self.expected_seq = None
        self.key = bytes(16)
        self.subkey = bytes(16)
        self.iv = bytes(12)
        self.rseq = 0
        self.pdu = PduTracker()
        self.candidate_seq = None
        self.count = 0
        self.confirm = None
        self.window = []
        self._clear_record()

    def _clear_record(self):
        self.phase = "header"
        self.header = bytearray()
        self.header_seqs = []
        self.length = 0
        self.position = 0

    def load_keys(self, key, subkey, iv):
        self.key = bytes(key)
        self.subkey = bytes(subkey)
        self.iv = bytes(iv)
        self.cipher = crypto.Aes128(self.key)
        self.hasher = crypto.Ghash(self.subkey)

    def start_record(self):
        nonce = bytes(a ^ b for a, b in zip(self.iv, (self.rseq & ((1 << 64) - 1)).to_bytes(12, "big")))
        self.nonce = nonce
        self.hash_value = self.hasher.multiply(int.from_bytes(bytes(self.header).ljust(16, b"\0"), "big"))
        self.block = bytearray()
        self.stream_block = None
        self.stream_index = -1
        self.tag = bytearray()
        self.inner_type = None

    def keystream_byte(self, position):
        index = position // 16
        if index != self.stream_index:
            self.stream_block = self.cipher.encrypt(crypto.counter_block(self.nonce, index + 2))
            self.stream_index = index
        return self.stream_block[position % 16]

    def hash_byte(self, value, last):
        self.block.append(value)
        if len(self.block) == 16 or last:
            self.hash_value = self.hasher.multiply(
                self.hash_value ^ int.from_bytes(bytes(self.block).ljust(16, b"\0"), "big"))
            self.block = bytearray()

    def finish_tag(self):
        text_length = self.length - 16
        lengths = (40 << 64) | (8 * text_length)
        hashed = self.hasher.multiply(self.hash_value ^ lengths)
        mask = int.from_bytes(self.cipher.encrypt(crypto.counter_block(self.nonce, 1)), "big")
        return (hashed ^ mask).to_bytes(16, "big") == bytes(self.tag)


# ----------------------------------------------------------------------------
# Candidate queue
# ----------------------------------------------------------------------------

class CandidateEntry:
    def __init__(self, conn, reason, seq):
        self.conn = conn
        self.reason = reason
        self.seq = seq


class CandidateQueue:
    def __init__(self):
        self.entries = []
        self.overflow = False
        self.offered = []

    def push(self, entry):
        self.offered.append(entry)
        if len(self.entries) >= QUEUE_DEPTH:
            self.overflow = True
        else:
            self.entries.append(entry)

    def head(self):
        return self.entries[0] if self.entries else None

    def pop(self):
        if self.entries:
            self.entries.pop(0)
        self.overflow = False


# ----------------------------------------------------------------------------
# Control registers
# ----------------------------------------------------------------------------

class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.key = [0] * 4
        self.subkey = [0] * 4
        self.iv = [0] * 3
        self.rseq_lo = 0
        self.rseq_hi = 0
        self.tcp_seq = 0
        self.pdu_seq = 0
        self.irq_enable = 0
        self.done = 0
        self.error = 0
        self.aborted = 0
        self.read_values = {name: (0, MASK32) for name in
                            ("RD_STATE", "RD_TCP_SEQ", "RD_RSEQ_LO", "RD_RSEQ_HI", "RD_CAND_SEQ")}

    def key_bytes(self):
        return b"".join(w.to_bytes(4, "big") for w in self.key)

    def subkey_bytes(self):
        return b"".join(w.to_bytes(4, "big") for w in self.subkey)

    def iv_bytes(self):
        return b"".join(w.to_bytes(4, "big") for w in self.iv)

    def rseq(self):
        return (self.rseq_hi << 32) | self.rseq_lo

    def write_key(self, key, subkey, iv):
        self.key = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(4)]
        self.subkey = [int.from_bytes(subkey[4 * i:4 * i + 4], "big") for i in range(4)]
        self.iv = [int.from_bytes(iv[4 * i:4 * i + 4], "big") for i in range(3)]

    def set_sequences(self, rseq, tcp_seq, pdu_seq):
        self.rseq_lo = rseq & MASK32
        self.rseq_hi = (rseq >> 32) & MASK32
        self.tcp_seq = tcp_seq & MASK32
        self.pdu_seq = pdu_seq & MASK32


def apply_strobes(old, data, strobes):
    result = old
    for lane in range(4):
        if (strobes >> lane) & 1:
            mask = 0xFF << (8 * lane)
            result = (result & ~mask) | (data & mask)
    return result & MASK32


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    # RD_RSEQ in TRACK is checked when set, and masked otherwise
    rseq_in_track = True

    def __init__(self):
        self.registers = Registers()
        self.segment_count = 0
        self.held_count = 0
        self.core_reset()

    def core_reset(self):
        self.connections = [Connection(i) for i in range(256)]
        self.candidates = CandidateQueue()
        self.segment = None

    # ------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------

    def begin_segment(self, conn, seq):
        context = self.connections[conn]
        seq &= MASK32
        if context.state != OFF and context.expected_seq != seq:
            self._gap(context)
        self.segment_count += 1
        self.segment = {"conn": conn, "seq": seq, "offset": 0, "events": [], "id": self.segment_count}

    def _gap(self, context):
        context.state = SEARCH
        context.window = []
        context.candidate_seq = None
        context.confirm = None
        context._clear_record()
        context.pdu.lose()

    def process_beat(self, data):
        """Processes one ingress beat of the open segment."""
        segment = self.segment
        context = self.connections[segment["conn"]]
        events = []
        segment["events"].append(events)
        for value in data:
            seq = (segment["seq"] + segment["offset"]) & MASK32
            self._byte(context, seq, value, events)
            segment["offset"] += 1

    def segment_beats(self):
        """Egress beats of each ingress beat of the open segment so far."""
        conn = self.segment["conn"]
        groups = [self._group(conn, events) for events in self.segment["events"]]
        if self.segment.get("held"):
            groups[0].insert(0, Beat("raw", conn, self.segment["held"]))
        return groups

    def end_segment(self):
        """Closes the segment and returns the egress beats of each of its ingress beats."""
        segment = self.segment
        context = self.connections[segment["conn"]]
        context.expected_seq = (segment["seq"] + segment["offset"]) & MASK32
        groups = self.segment_beats()
        if not groups[-1]:
            groups[-1].append(Beat("empty", segment["conn"]))
        groups[-1][-1].last = True
        self.segment = None
        return groups

    def process_segment(self, conn, seq, data):
        self.begin_segment(conn, seq)
        for offset in range(0, len(data), 8):
            self.process_beat(data[offset:offset + 8])
        return [beat for group in self.end_segment() for beat in group]

    def cut_segment(self):
        """A core reset arrives inside the open segment. Returns its beats so far."""
        groups = self.segment_beats() if self.segment else []
        self.segment = None
        return groups

    # ------------------------------------------------------------------
    # Byte classes
    # ------------------------------------------------------------------

    def _byte(self, context, seq, value, events):
        if context.state == OFF:
            events.append(("raw", value))
        elif context.state == SEARCH:
            events.append(("raw", value))
            self._search(context, seq, value)
        elif context.state == TRACK:
            self._track(context, seq, value, events)
        else:
            self._decrypt(context, seq, value, events)

    def _search(self, context, seq, value):
        context.window.append((seq, value))
        if len(context.window) > 5:
            context.window.pop(0)
        if len(context.window) == 5 and plausible([v for _, v in context.window]):
            header = [v for _, v in context.window]
            context.state = TRACK
            context.candidate_seq = context.window[0][0]
            context.count = 0
            context.confirm = None
            context.phase = "body"
            context.length = (header[3] << 8) | header[4]
            context.position = 0
            context.header = bytearray()
            context.window = []
            self.candidates.push(CandidateEntry(context.index, 1, context.candidate_seq))

    def _track(self, context, seq, value, events):
        if context.phase == "header" and not context.header and context.confirm and context.confirm["armed"]:
            self._resume(context)
            self._decrypt(context, seq, value, events)
            return
        events.append(("raw", value))
        if context.phase == "body":
            context.position += 1
            if context.position == context.length:
                context.phase = "header"
                context.header = bytearray()
                if context.confirm:
                    context.confirm["armed"] = True
            return
        context.header.append(value)
        if len(context.header) < 5:
            return
        if not plausible(context.header):
            # as a gap, but the search starts after the header's fifth byte
            self._gap(context)
            return
        context.count += 1
        context.phase = "body"
        context.length = (context.header[3] << 8) | context.header[4]
        context.position = 0
        if context.confirm:
            context.confirm["armed"] = True

    def _resume(self, context):
        confirm = context.confirm
        context.state = DECRYPT
        context.rseq = (confirm["rseq"] + context.count + 1) & ((1 << 64) - 1)
        context.confirm = None
        context.phase = "header"
        context.header = bytearray()
        context.header_seqs = []
        context.pdu.seek(confirm["pdu_seq"])

    def _decrypt(self, context, seq, value, events):
        if context.phase == "header":
            segment = self.segment
            context.header.append(value)
            context.header_seqs.append((segment["id"], len(segment["events"]) - 1, len(events)))
            events.append(("strip",))
            header = context.header
            bad = ((len(header) >= 1 and header[0] != 0x17) or
                   (len(header) >= 2 and header[1] != 0x03) or
                   (len(header) >= 3 and header[2] != 0x03) or
                   (len(header) == 5 and not plausible(header)))
            if bad:
                self._implausible(context, events)
                return
            if len(header) == 5:
                context.phase = "body"
                context.length = (header[3] << 8) | header[4]
                context.position = 0
                context.start_record()
            return

        position = context.position
        text_length = context.length - 16
        if position < text_length:
            plain = value ^ context.keystream_byte(position)
            context.hash_byte(value, position == text_length - 1)
            if position < text_length - 1:
                key, pdu_type, offset, digest = context.pdu.byte(seq, plain)
                events.append(("data", plain, key, pdu_type, offset, digest))
            else:
                context.inner_type = plain
                events.append(("strip",))
        else:
            context.tag.append(value)
            events.append(("strip",))
        context.position = position + 1
        if context.position == context.length:
            matched = context.finish_tag()
            if not matched:
                status = 2
            elif context.inner_type == 23:
                status = 1
            else:
                status = 3
            events.append(("end", status))
            context.rseq = (context.rseq + 1) & ((1 << 64) - 1)
            context.phase = "header"
            context.header = bytearray()
            context.header_seqs = []
            if context.inner_type != 23:
                context.pdu.lose()
                context.state = TRACK
                context.candidate_seq = (seq + 1) & MASK32
                context.count = -1
                context.confirm = None
                self.candidates.push(CandidateEntry(context.index, 2, context.candidate_seq))

    def _implausible(self, context, events):
        # The header's bytes of this segment leave raw in the beats that carried
        # them. Those of earlier segments left as header bytes without a beat,
        # so they leave as one raw beat of their own ahead of this segment's beats.
        header = bytes(context.header)
        segment = self.segment
        held = bytearray()
        for (number, beat, place), value in zip(context.header_seqs, header):
            if number == segment["id"]:
                segment["events"][beat][place] = ("raw", value)
            else:
                held.append(value)
        if held:
            segment["held"] = bytes(held)
            self.held_count += 1
        context.state = SEARCH
        context.window = []
        context.pdu.lose()
        base = (segment["seq"] + segment["offset"] - len(header) + 1) & MASK32
        context._clear_record()
        for index, value in enumerate(header):
            self._search(context, (base + index) & MASK32, value)

    # ------------------------------------------------------------------
    # Beat grouping
    # ------------------------------------------------------------------

    def _group(self, conn, events):
        beats = []
        current = None
        for event in events:
            kind = event[0]
            if kind == "raw":
                if current is None or current[0] != ("raw",):
                    current = [("raw",), bytearray(), 0, 0, 0]
                    beats.append(current)
                current[1].append(event[1])
            elif kind == "data":
                _, value, key, pdu_type, offset, digest = event
                group = ("data", key)
                if current is None or current[0] != group:
                    current = [group, bytearray(), pdu_type if key[0] == "pdu" else 0,
                               offset if key[0] == "pdu" else 0, 0]
                    beats.append(current)
                current[1].append(value)
                current[4] |= digest
            elif kind == "strip":
                current = None
            else:
                beats.append([("end",), event[1]])
                current = None

        result = []
        for item in beats:
            if item[0] == ("end",):
                result.append(Beat("end", conn, tag_status=item[1]))
            elif item[0] == ("raw",):
                result.append(Beat("raw", conn, item[1]))
            else:
                result.append(Beat("data", conn, item[1], item[2], item[3], item[4]))
        return result

    # ------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------

    def command(self, opcode, conn):
        """Applies a command between segments and returns STATUS bits."""
        registers = self.registers
        context = self.connections[conn & 0xFF]
        error = 0
        if opcode == SETUP:
            context.load_keys(registers.key_bytes(), registers.subkey_bytes(), registers.iv_bytes())
            context.state = DECRYPT
            context.rseq = registers.rseq()
            context.expected_seq = registers.tcp_seq
            context._clear_record()
            context.confirm = None
            context.window = []
            context.pdu.seek(registers.pdu_seq)
        elif opcode == TEARDOWN:
            context.state = OFF
            context.confirm = None
            context._clear_record()
            context.pdu.lose()
        elif opcode == CONFIRM:
            if (context.state == TRACK and context.candidate_seq == registers.tcp_seq
                    and context.confirm is None):
                armed = not (context.phase == "header" and context.header)
                context.confirm = {"rseq": registers.rseq(), "pdu_seq": registers.pdu_seq, "armed": armed}
                context.pdu.stale = False
            else:
                error = STATUS_ERROR
        elif opcode == REKEY:
            context.load_keys(registers.key_bytes(), registers.subkey_bytes(), registers.iv_bytes())
        elif opcode == READ:
            registers.read_values = self.read_state(context)
        else:
            error = STATUS_ERROR
        registers.error = 1 if error else 0
        registers.aborted = 0
        registers.done = 1
        return error

    def read_state(self, context):
        """RD_* words with masks; fields that the interface leaves open are masked."""
        state_word = context.state
        state_mask = 0x1F
        if context.confirm is not None:
            state_word |= 4
        if context.state == DECRYPT:
            if context.pdu.known:
                state_word |= 8
            if context.pdu.stale:
                state_word |= 16
        else:
            state_mask &= ~0x18
        values = {"RD_STATE": (state_word, state_mask)}

        if context.expected_seq is None:
            values["RD_TCP_SEQ"] = (0, 0)
        else:
            values["RD_TCP_SEQ"] = (context.expected_seq, MASK32)

        # Whether the number steps at a record's end or at the next header is
        # not settled, so it is masked from a record's end to the next header's end.
        rseq_mask = 0 if context.phase == "header" else MASK32
        if context.state == DECRYPT:
            number = context.rseq
        elif context.state == TRACK:
            number = max(context.count, 0)
            if context.confirm is not None:
                number = (number + context.confirm["rseq"]) & ((1 << 64) - 1)
            if context.count < 0 or not self.rseq_in_track:
                rseq_mask = 0
        else:
            number = 0
            rseq_mask = MASK32
        values["RD_RSEQ_LO"] = (number & MASK32, rseq_mask)
        values["RD_RSEQ_HI"] = ((number >> 32) & MASK32, rseq_mask)

        if context.state == TRACK and context.candidate_seq is not None:
            values["RD_CAND_SEQ"] = (context.candidate_seq, MASK32)
        else:
            values["RD_CAND_SEQ"] = (0, 0)
        return values

    def abort_command(self):
        self.registers.aborted = 1
        self.registers.error = 0
        self.registers.done = 1

    # ------------------------------------------------------------------
    # Register reads and writes
    # ------------------------------------------------------------------

    def read_register(self, address):
        """Returns (data, mask, response)."""
        registers = self.registers
        name = next((n for n, a in ADDRESS.items() if a == address), None)
        if name is None:
            return 0, 0, 2
        if name == "ID":
            return ID_VALUE, MASK32, 0
        if name == "CONFIG":
            return 0x33, 0, 0
        if name == "STATUS":
            return (registers.error << 1) | (registers.aborted << 2), 0xF, 0
        if name == "CMD" or name.startswith("KEY") or name.startswith("SUBKEY"):
            return 0, MASK32, 0
        if name == "IRQ_STATUS":
            value = (1 if self.candidates.entries else 0) | (registers.done << 1)
            return value, 0x3, 0
        if name == "IRQ_ENABLE":
            return registers.irq_enable, 0x3, 0
        if name == "CAND_INFO":
            head = self.candidates.head()
            overflow = int(self.candidates.overflow) << 30
            if head is None:
                return overflow, 0xC0000000, 0
            return (1 << 31) | overflow | (head.reason << 8) | head.conn, 0xC00003FF, 0
        if name == "CAND_SEQ":
            head = self.candidates.head()
            return (head.seq, MASK32, 0) if head else (0, 0, 0)
        if name.startswith("IV"):
            return registers.iv[int(name[2])], MASK32, 0
        if name == "RSEQ_LO":
            return registers.rseq_lo, MASK32, 0
        if name == "RSEQ_HI":
            return registers.rseq_hi, MASK32, 0
        if name == "TCP_SEQ":
            return registers.tcp_seq, MASK32, 0
        if name == "PDU_SEQ":
            return registers.pdu_seq, MASK32, 0
        value, mask = registers.read_values[name]
        return value & mask, mask, 0

    def write_register(self, address, data, strobes=0xF):
        """Applies a write other than CMD and returns its response."""
        registers = self.registers
        name = next((n for n, a in ADDRESS.items() if a == address), None)
        if name is None:
            return 2
        if name == "CMD":
            raise ValueError("CMD goes through command()")
        if name.startswith("KEY"):
            registers.key[int(name[3])] = data & MASK32
        elif name.startswith("SUBKEY"):
            registers.subkey[int(name[6])] = data & MASK32
        elif name.startswith("IV"):
            index = int(name[2])
            registers.iv[index] = apply_strobes(registers.iv[index], data, strobes)
        elif name == "RSEQ_LO":
            registers.rseq_lo = apply_strobes(registers.rseq_lo, data, strobes)
        elif name == "RSEQ_HI":
            registers.rseq_hi = apply_strobes(registers.rseq_hi, data, strobes)
        elif name == "TCP_SEQ":
            registers.tcp_seq = apply_strobes(registers.tcp_seq, data, strobes)
        elif name == "PDU_SEQ":
            registers.pdu_seq = apply_strobes(registers.pdu_seq, data, strobes)
        elif name == "IRQ_ENABLE":
            registers.irq_enable = apply_strobes(registers.irq_enable, data, strobes) & 0x3
        elif name == "IRQ_STATUS":
            if data & 0x2:
                registers.done = 0
        elif name == "CAND_INFO":
            self.candidates.pop()
        return 0

    def irq(self):
        status = (1 if self.candidates.entries else 0) | (self.registers.done << 1)
        return 1 if status & self.registers.irq_enable else 0

    def clone(self):
        return copy.deepcopy(self)
