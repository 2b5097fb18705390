# ============================================================================
# test_model.py
# Published vectors and self-checks of the reference model
# ============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crypto
import engine
import traffic


def unhex(text):
    return bytes.fromhex("".join(text.split()))


# ----------------------------------------------------------------------------
# Published vectors
# ----------------------------------------------------------------------------

class PublishedVectors(unittest.TestCase):

    # FIPS-197 "Advanced Encryption Standard (AES)", Appendix C.1
    def test_aes128_fips197_c1(self):
        cipher = crypto.Aes128(unhex("000102030405060708090a0b0c0d0e0f"))
        result = cipher.encrypt(unhex("00112233445566778899aabbccddeeff"))
        self.assertEqual(result, unhex("69c4e0d86a7b0430d8cdb78070b4c55a"))

    # "The Galois/Counter Mode of Operation (GCM)", Appendix B, test case 2
    def test_gcm_case2(self):
        key = bytes(16)
        self.assertEqual(crypto.Aes128(key).encrypt(bytes(16)),
                         unhex("66e94bd4ef8a2c3b884cfa59ca342b2e"))
        ciphertext, tag = crypto.gcm_encrypt(key, bytes(12), bytes(16), b"")
        self.assertEqual(ciphertext, unhex("0388dace60b6a392f328c2b971b2fe78"))
        self.assertEqual(tag, unhex("ab6e47d42cec13bdf53a67b21257bddf"))

    # Test cases 3 and 4 of the same appendix share key, nonce and plaintext
    key_3 = unhex("feffe9928665731c6d6a8f9467308308")
    nonce_3 = unhex("cafebabefacedbaddecaf888")
    plaintext_3 = unhex("d9313225f88406e5a55909c5aff5269a"
                        "86a7a9531534f7da2e4c303d8a318a72"
                        "1c3c0c95956809532fcf0e2449a6b525"
                        "b16aedf5aa0de657ba637b391aafd255")
    ciphertext_3 = unhex("42831ec2217774244b7221b784d0d49c"
                         "e3aa212f2c02a4e035c17e2329aca12e"
                         "21d514b25466931c7d8f6a5aac84aa05"
                         "1ba30b396a0aac973d58e091473f5985")

    def test_gcm_case3(self):
        self.assertEqual(crypto.Aes128(self.key_3).encrypt(bytes(16)),
                         unhex("b83b533708bf535d0aa6e52980d53b78"))
        ciphertext, tag = crypto.gcm_encrypt(self.key_3, self.nonce_3, self.plaintext_3, b"")
        self.assertEqual(ciphertext, self.ciphertext_3)
        self.assertEqual(tag, unhex("4d5c2af327cd64a62cf35abd2ba6fab4"))

    def test_gcm_case4(self):
        additional = unhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")
        ciphertext, tag = crypto.gcm_encrypt(self.key_3, self.nonce_3, self.plaintext_3[:60], additional)
        self.assertEqual(ciphertext, self.ciphertext_3[:60])
        self.assertEqual(tag, unhex("5bc94fbc3221a5db94fae95ae7121a47"))
        plaintext, check = crypto.gcm_decrypt(self.key_3, self.nonce_3, ciphertext, additional)
        self.assertEqual(plaintext, self.plaintext_3[:60])
        self.assertEqual(check, tag)

    # RFC 3720 "Internet Small Computer Systems Interface (iSCSI)", appendix B.4
    def test_crc32c_check_value(self):
        self.assertEqual(crypto.crc32c(b"123456789"), 0xE3069283)


# ----------------------------------------------------------------------------
# Internal consistency
# ----------------------------------------------------------------------------

class Consistency(unittest.TestCase):

    def test_ghash_table_matches_bitwise(self):
        generator = random.Random(5)
        for _ in range(20):
            h = generator.getrandbits(128)
            x = generator.getrandbits(128)
            table = crypto.Ghash(h.to_bytes(16, "big"))
            self.assertEqual(table.multiply(x), crypto.gf128_multiply(x, h))

    def test_crc32c_incremental(self):
        data = bytes(range(200))
        crc = 0xFFFFFFFF
        for offset in range(0, 200, 7):
            crc = crypto.crc32c_update(crc, data[offset:offset + 7])
        self.assertEqual(crc ^ 0xFFFFFFFF, crypto.crc32c(data))


# ----------------------------------------------------------------------------
# Engine model
# ----------------------------------------------------------------------------

def run_segments(model, conn, stream, sizes, base_seq):
    beats = []
    offset = 0
    for size in sizes:
        segment = stream[offset:offset + size]
        beats += model.process_segment(conn, (base_seq + offset) & 0xFFFFFFFF, segment)
        offset += size
    return beats


class EngineModel(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(11)
        self.key = bytes(self.generator.getrandbits(8) for _ in range(16))
        self.iv = bytes(self.generator.getrandbits(8) for _ in range(12))

    def make_stream(self, pdus, record_sizes, rseq):
        content = b"".join(pdus)
        sender = traffic.RecordSender(self.key, self.iv, rseq)
        stream = bytearray()
        offset = 0
        for size in record_sizes:
            stream += sender.record(content[offset:offset + size])
            offset += size
        self.assertEqual(offset, len(content))
        return bytes(stream)

    def setup_connection(self, model, conn, tcp_seq, pdu_seq, rseq):
        model.registers.write_key(self.key, crypto.Aes128(self.key).encrypt(bytes(16)), self.iv)
        model.registers.set_sequences(rseq, tcp_seq, pdu_seq)
        status = model.command(engine.SETUP, conn)
        self.assertEqual(status & 0x6, 0)

    def test_raw_connection_echoes_beats(self):
        model = engine.Engine()
        data = bytes(range(21))
        beats = model.process_segment(3, 100, data)
        self.assertEqual([b.data for b in beats], [data[0:8], data[8:16], data[16:21]])
        self.assertTrue(all(b.raw for b in beats))
        self.assertEqual([b.last for b in beats], [False, False, True])

    def test_decrypted_pdus_match_plaintext(self):
        pdus = [traffic.build_pdu(0x05, bytes(range(40)), header_digest=True, data_digest=True, header_length=24),
                traffic.build_pdu(0x07, bytes(300), header_digest=False, data_digest=True, header_length=24, padding=8),
                traffic.build_pdu(0x04, b"", header_digest=True, header_length=72)]
        record_sizes = [50, 200, 180]
        total = sum(len(p) for p in pdus)
        record_sizes[-1] = total - sum(record_sizes[:-1])
        stream = self.make_stream(pdus, record_sizes, 7)
        model = engine.Engine()
        self.setup_connection(model, 9, 1000, 1005, 7)
        sizes = []
        remaining = len(stream)
        while remaining:
            size = min(remaining, self.generator.randint(1, 90))
            sizes.append(size)
            remaining -= size
        beats = run_segments(model, 9, stream, sizes, 1000)
        data = b"".join(b.data for b in beats if not b.raw)
        self.assertEqual(data, b"".join(pdus))
        ends = [b.tag_status for b in beats if b.kind == "end"]
        self.assertEqual(ends, [1, 1, 1])
        digests = [b.digest_status for b in beats if b.digest_status]
        self.assertEqual(digests, [1, 1 << 2, 1 << 2, 1])
        self.assertFalse(any(b.raw for b in beats))

    def test_bad_tag_and_digest(self):
        pdu = bytearray(traffic.build_pdu(0x05, bytes(range(16)), header_digest=True, data_digest=True))
        pdu[-1] ^= 1
        stream = bytearray(self.make_stream([bytes(pdu)], [len(pdu)], 0))
        stream[-1] ^= 0x80
        model = engine.Engine()
        self.setup_connection(model, 1, 0, 5, 0)
        beats = model.process_segment(1, 0, bytes(stream))
        self.assertEqual([b.tag_status for b in beats if b.kind == "end"], [2])
        self.assertEqual([b.digest_status for b in beats if b.digest_status], [1, 2 << 2])

    def test_gap_search_and_confirm(self):
        pdus = [traffic.build_pdu(0x05, bytes(range(64)), header_digest=True, data_digest=True)
                for _ in range(6)]
        content = b"".join(pdus)
        record_sizes = [100] * (len(content) // 100)
        record_sizes.append(len(content) - sum(record_sizes))
        stream = self.make_stream(pdus, record_sizes, 0)
        model = engine.Engine()
        self.setup_connection(model, 2, 0, 0, 0)
        model.process_segment(2, 0, stream[:64])

        # 64 bytes are lost, and the search finds the header at 244
        model.process_segment(2, 128, stream[128:300])
        state = model.connections[2]
        self.assertEqual(state.state, engine.TRACK)
        self.assertEqual(state.candidate_seq, 244)
        entry = model.candidates.head()
        self.assertEqual((entry.conn, entry.reason, entry.seq), (2, 1, 244))

        # PDU 4 starts at content byte 384, which is byte 84 of record 3
        model.registers.set_sequences(2, 244, 366 + 5 + 84)
        self.assertEqual(model.command(engine.CONFIRM, 2), 0)
        self.assertEqual(model.command(engine.CONFIRM, 2), engine.STATUS_ERROR)
        beats = model.process_segment(2, 300, stream[300:])
        self.assertEqual(model.connections[2].state, engine.DECRYPT)
        self.assertEqual(model.connections[2].rseq, 2 + 1 + 3)
        self.assertEqual([b.tag_status for b in beats if b.kind == "end"], [1, 1, 1])
        self.assertEqual(b"".join(b.data for b in beats if not b.raw), content[300:])
        known = b"".join(b.data for b in beats if b.kind == "data" and b.digest_status & 3 != 3)
        self.assertEqual(known, b"".join(pdus[4:]))
        self.assertEqual([b.digest_status for b in beats if b.digest_status not in (0, 3)],
                         [1, 4, 1, 4])
        self.assertEqual(sum(len(b.data) for b in beats if b.raw), 66)
        self.assertEqual([len(b.data) for b in beats[8:10]], [2, 1])
    def test_inner_type_enters_track(self):
        pdu = traffic.build_pdu(0x05, bytes(range(32)), header_digest=True, data_digest=True)
        sender = traffic.RecordSender(self.key, self.iv, 4)
        stream = sender.record(pdu) + sender.record(bytes([1, 0]), inner_type=21) + sender.record(bytes(40))
        model = engine.Engine()
        self.setup_connection(model, 6, 500, 505, 4)
        beats = model.process_segment(6, 500, stream)
        self.assertEqual([b.tag_status for b in beats if b.kind == "end"], [1, 3])
        context = model.connections[6]
        self.assertEqual(context.state, engine.TRACK)
        second = 500 + len(stream) - (5 + 41 + 16)
        self.assertEqual(context.candidate_seq, second)
        self.assertEqual(model.candidates.head().reason, 2)
        self.assertEqual(sum(len(b.data) for b in beats if b.raw), 5 + 41 + 16)

    def test_failed_tag_on_other_type_enters_track(self):
        sender = traffic.RecordSender(self.key, self.iv, 0)
        stream = sender.record(bytes([2, 40]), inner_type=21, bad_tag=True) + sender.record(bytes(30))
        model = engine.Engine()
        self.setup_connection(model, 6, 0, 5, 0)
        beats = model.process_segment(6, 0, stream)
        self.assertEqual([b.tag_status for b in beats if b.kind == "end"], [2])
        self.assertEqual(model.connections[6].state, engine.TRACK)
        self.assertEqual(model.candidates.head().reason, 2)

    def test_rseq_in_track_adds_confirm(self):
        sender = traffic.RecordSender(self.key, self.iv, 0)
        stream = sender.record(bytes(20), inner_type=21) + sender.record(bytes(100)) + sender.record(bytes(100))
        model = engine.Engine()
        self.setup_connection(model, 6, 0, 5, 0)
        model.process_segment(6, 0, stream[:60 + 5 + 40])
        context = model.connections[6]
        self.assertEqual((context.state, context.count), (engine.TRACK, 0))
        self.assertEqual(model.read_state(context)["RD_RSEQ_LO"], (0, 0xFFFFFFFF))
        model.registers.set_sequences(0x500000007, context.candidate_seq, 0)
        self.assertEqual(model.command(engine.CONFIRM, 6), 0)
        values = model.read_state(context)
        self.assertEqual((values["RD_RSEQ_LO"][0], values["RD_RSEQ_HI"][0]), (7, 5))

    def test_rseq_zero_in_search_and_off(self):
        sender = traffic.RecordSender(self.key, self.iv, 9)
        stream = sender.record(bytes(30)) + sender.record(bytes(30))
        model = engine.Engine()
        self.setup_connection(model, 6, 0, 5, 9)
        model.process_segment(6, 0, stream[:60])
        context = model.connections[6]
        model.process_segment(6, 1000, bytes(20))
        self.assertEqual(context.state, engine.SEARCH)
        for name in ("RD_RSEQ_LO", "RD_RSEQ_HI"):
            self.assertEqual(model.read_state(context)[name], (0, 0xFFFFFFFF))
        model.command(engine.TEARDOWN, 6)
        self.assertEqual(model.read_state(context)["RD_RSEQ_LO"], (0, 0xFFFFFFFF))

    def test_implausible_header_across_beats(self):
        sender = traffic.RecordSender(self.key, self.iv, 0)
        first = sender.record(bytes(15))
        stream = first + bytes([0x17, 0x03, 0x03, 0x00, 0x0A]) + bytes(9)
        model = engine.Engine()
        self.setup_connection(model, 6, 0, 5, 0)
        beats = model.process_segment(6, 0, stream)
        self.assertEqual(model.connections[6].state, engine.SEARCH)
        self.assertEqual(b"".join(b.data for b in beats if b.raw), stream[37:])
        self.assertEqual([len(b.data) for b in beats if b.raw], [3, 8, 3])
        self.assertEqual([b.kind for b in beats[-4:]], ["end", "raw", "raw", "raw"])

    def test_padded_record_reports_type(self):
        sender = traffic.RecordSender(self.key, self.iv, 0)
        stream = sender.record(bytes(20), inner_type=23, padding=3)
        model = engine.Engine()
        self.setup_connection(model, 6, 0, 5, 0)
        beats = model.process_segment(6, 0, stream)
        self.assertEqual([b.tag_status for b in beats if b.kind == "end"], [3])
        self.assertEqual(sum(len(b.data) for b in beats if b.kind == "data"), 20 + 1 + 2)

    def test_implausible_header_leaves_raw(self):
        sender = traffic.RecordSender(self.key, self.iv, 0)
        first = sender.record(bytes(19))
        stream = first + bytes([0x15, 0x03, 0x03, 0x00, 0x20]) + bytes(3)
        model = engine.Engine()
        self.setup_connection(model, 6, 0, 5, 0)
        beats = model.process_segment(6, 0, stream)
        self.assertEqual(model.connections[6].state, engine.SEARCH)
        self.assertEqual(b"".join(b.data for b in beats if b.raw), stream[len(first):])

    def test_invalid_common_header(self):
        bad = bytearray(traffic.build_pdu(0x05, b"", header_digest=False, header_length=8))
        bad[2] = 6
        content = bytes(bad) + bytes(12)
        stream = traffic.RecordSender(self.key, self.iv, 0).record(content)
        model = engine.Engine()
        self.setup_connection(model, 6, 0, 5, 0)
        beats = [b for b in model.process_segment(6, 0, stream) if b.kind == "data"]
        self.assertEqual([(len(b.data), b.pdu_offset, b.digest_status) for b in beats],
                         [(3, 0, 0), (5, 3, 0), (3, 0, 3), (8, 0, 3), (1, 0, 3)])

    def test_segment_of_tag_bytes_gives_empty_beat(self):
        stream = traffic.RecordSender(self.key, self.iv, 0).record(bytes(10))
        model = engine.Engine()
        self.setup_connection(model, 6, 0, 5, 0)
        model.process_segment(6, 0, stream[:20])
        beats = model.process_segment(6, 20, stream[20:24])
        self.assertEqual([(b.kind, b.last) for b in beats], [("empty", True)])
        beats = model.process_segment(6, 24, stream[24:])
        self.assertEqual([(b.kind, b.tag_status, b.last) for b in beats], [("end", 1, True)])

    def test_stale_pdu_position(self):
        sender = traffic.RecordSender(self.key, self.iv, 0)
        stream = sender.record(bytes(30))
        model = engine.Engine()
        self.setup_connection(model, 6, 100, 99, 0)
        beats = model.process_segment(6, 100, stream)
        self.assertTrue(model.connections[6].pdu.stale)
        self.assertEqual({b.digest_status for b in beats if b.kind == "data"}, {3})
        state, mask = model.read_state(model.connections[6])["RD_STATE"]
        self.assertEqual(state & mask, engine.DECRYPT | 16)


if __name__ == "__main__":
    unittest.main()
