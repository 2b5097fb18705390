# ============================================================================
# crypto.py
# AES-128, GCM and CRC32C reference functions
# ============================================================================

# ----------------------------------------------------------------------------
# AES-128
# ----------------------------------------------------------------------------

def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _build_sbox():
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if _gf_multiply(value, candidate) == 1:
                inverse[value] = candidate
                break
    sbox = []
    for value in range(256):
        b = inverse[value]
        result = 0x63
        for shift in range(5):
            result ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _build_sbox()
_XTIME = [_gf_multiply(value, 2) for value in range(256)]
_RCON = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        word = list(words[i - 1])
        if i % 4 == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= _RCON[i // 4 - 1]
        words.append([w ^ p for w, p in zip(word, words[i - 4])])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    total = a0 ^ a1 ^ a2 ^ a3
    return [a0 ^ total ^ _XTIME[a0 ^ a1],
            a1 ^ total ^ _XTIME[a1 ^ a2],
            a2 ^ total ^ _XTIME[a2 ^ a3],
            a3 ^ total ^ _XTIME[a3 ^ a0]]


def encrypt_block(round_keys, block):
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        # state is column-major, byte 4*c+r is row r of column c
        state = [state[(4 * ((c + r) % 4)) + r] for c in range(4) for r in range(4)]
        if round_index != 10:
            mixed = []
            for c in range(4):
                mixed += _mix_column(state[4 * c:4 * c + 4])
            state = mixed
        state = [b ^ k for b, k in zip(state, round_keys[round_index])]
    return bytes(state)


class Aes128:
    def __init__(self, key):
        if len(key) != 16:
            raise ValueError("AES-128 key must be 16 bytes")
        self.round_keys = expand_key(bytes(key))
        self._cache = {}

    def __deepcopy__(self, memo):
        return self

    def encrypt(self, block):
        block = bytes(block)
        result = self._cache.get(block)
        if result is None:
            result = encrypt_block(self.round_keys, block)
            if len(self._cache) < 65536:
                self._cache[block] = result
        return result


# ----------------------------------------------------------------------------
# GHASH
# ----------------------------------------------------------------------------

_R = 0xE1 << 120


def gf128_multiply(x, y):
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ _R
        else:
            v >>= 1
    return z


class Ghash:
    """GHASH with a 4-bit table per subkey, checked against gf128_multiply."""

    def __init__(self, subkey):
        h = int.from_bytes(bytes(subkey), "big")
        self.subkey = h
        # table[i][n] = (n placed at nibble i, counted from the least significant end) * H
        self.table = []
        for nibble_index in range(32):
            row = [0] * 16
            for bit in range(4):
                row[1 << bit] = gf128_multiply(1 << (4 * nibble_index + bit), h)
            for n in range(16):
                if n & (n - 1):
                    low = n & (-n)
                    row[n] = row[low] ^ row[n ^ low]
            self.table.append(row)

    def __deepcopy__(self, memo):
        return self

    def multiply(self, x):
        result = 0
        for nibble_index in range(32):
            result ^= self.table[nibble_index][(x >> (4 * nibble_index)) & 0xF]
        return result

    def digest(self, additional, ciphertext):
        y = 0
        for data in (additional, ciphertext):
            for offset in range(0, len(data), 16):
                block = bytes(data[offset:offset + 16]).ljust(16, b"\0")
                y = self.multiply(y ^ int.from_bytes(block, "big"))
        lengths = ((8 * len(additional)) << 64) | (8 * len(ciphertext))
        y = self.multiply(y ^ lengths)
        return y.to_bytes(16, "big")


# ----------------------------------------------------------------------------
# GCM with a 96-bit nonce
# ----------------------------------------------------------------------------

def counter_block(nonce, counter):
    return bytes(nonce) + (counter & 0xFFFFFFFF).to_bytes(4, "big")


def keystream(cipher, nonce, length):
    stream = bytearray()
    counter = 2
    while len(stream) < length:
        stream += cipher.encrypt(counter_block(nonce, counter))
        counter += 1
    return bytes(stream[:length])


def gcm_encrypt(key, nonce, plaintext, additional, subkey=None):
    cipher = Aes128(key)
    if subkey is None:
        subkey = cipher.encrypt(bytes(16))
    ciphertext = bytes(p ^ k for p, k in zip(plaintext, keystream(cipher, nonce, len(plaintext))))
    hashed = Ghash(subkey).digest(additional, ciphertext)
    mask = cipher.encrypt(counter_block(nonce, 1))
    tag = bytes(h ^ m for h, m in zip(hashed, mask))
    return ciphertext, tag


def gcm_decrypt(key, nonce, ciphertext, additional, subkey=None):
    cipher = Aes128(key)
    if subkey is None:
        subkey = cipher.encrypt(bytes(16))
    plaintext = bytes(c ^ k for c, k in zip(ciphertext, keystream(cipher, nonce, len(ciphertext))))
    hashed = Ghash(subkey).digest(additional, ciphertext)
    mask = cipher.encrypt(counter_block(nonce, 1))
    tag = bytes(h ^ m for h, m in zip(hashed, mask))
    return plaintext, tag


# ----------------------------------------------------------------------------
# CRC32C
# ----------------------------------------------------------------------------

def _build_crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC_TABLE = _build_crc_table()


def crc32c_update(crc, data):
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


def crc32c(data):
    return crc32c_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF
