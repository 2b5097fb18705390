# ============================================================================
# traffic.py
# TLS records and NVMe/TCP PDUs on the sending side
# ============================================================================

import crypto


def build_pdu(pdu_type, data, header_digest=True, data_digest=True, header_length=24,
              padding=0, specific=None, bad_header_digest=False, bad_data_digest=False,
              data_offset=None, pdu_length=None):
    """Builds one PDU. Empty data gives PDO = 0 unless data_offset is given."""
    flags = (1 if header_digest else 0) | (2 if data_digest else 0)
    header_end = header_length + (4 if header_digest else 0)
    if data_offset is None:
        data_offset = header_end + padding if data else 0
    if data_offset:
        length = data_offset + len(data) + (4 if data_digest else 0)
    else:
        length = header_end
    if pdu_length is not None:
        length = pdu_length
    header = bytearray([pdu_type, flags, header_length, data_offset]) + length.to_bytes(4, "little")
    if specific is None:
        specific = bytes((pdu_type * 7 + i * 13) & 0xFF for i in range(header_length - 8))
    header += specific[:header_length - 8]
    pdu = bytearray(header)
    if header_digest:
        digest = crypto.crc32c(bytes(header))
        if bad_header_digest:
            digest ^= 0x00010000
        pdu += digest.to_bytes(4, "little")
    if data_offset:
        pdu += bytes((0xA5 + i) & 0xFF for i in range(data_offset - len(pdu)))
        pdu += data
        if data_digest:
            digest = crypto.crc32c(bytes(data))
            if bad_data_digest:
                digest ^= 0x80000000
            pdu += digest.to_bytes(4, "little")
    return bytes(pdu)


def record_header(length, record_type=0x17):
    return bytes([record_type, 0x03, 0x03, length >> 8, length & 0xFF])


class RecordSender:
    def __init__(self, key, iv, rseq=0, subkey=None):
        self.key = bytes(key)
        self.iv = bytes(iv)
        self.rseq = rseq
        self.cipher = crypto.Aes128(self.key)
        self.subkey = bytes(subkey) if subkey is not None else self.cipher.encrypt(bytes(16))
        self.hasher = crypto.Ghash(self.subkey)

    def nonce(self, rseq):
        return bytes(a ^ b for a, b in zip(self.iv, rseq.to_bytes(12, "big")))

    def record(self, content, inner_type=23, padding=0, bad_tag=False):
        plaintext = bytes(content) + bytes([inner_type]) + bytes(padding)
        length = len(plaintext) + 16
        header = record_header(length)
        nonce = self.nonce(self.rseq)
        stream = crypto.keystream(self.cipher, nonce, len(plaintext))
        ciphertext = bytes(p ^ k for p, k in zip(plaintext, stream))
        hashed = self.hasher.digest(header, ciphertext)
        mask = self.cipher.encrypt(crypto.counter_block(nonce, 1))
        tag = bytearray(h ^ m for h, m in zip(hashed, mask))
        if bad_tag:
            tag[5] ^= 0x40
        self.rseq += 1
        return header + ciphertext + bytes(tag)
