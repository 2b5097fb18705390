#!/usr/bin/env python3
# ============================================================================
# ref_crypto.py
# Reference AES-128, GHASH and CRC32C for the unit benches
# ============================================================================
"""Reference models and vector files for the unit testbenches.

Blocks, keys and subkeys are integers with byte 0 in bits 127..120.
"""

import argparse
import random
import sys


# ----------------------------------------------------------------------------
# AES-128
# ----------------------------------------------------------------------------

def gf256_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def make_sbox():
    table = []
    for value in range(256):
        inverse = 0
        if value:
            inverse = next(c for c in range(1, 256) if gf256_multiply(value, c) == 1)
        result = 0x63
        for bit in range(8):
            parity = 0
            for shift in (0, 4, 5, 6, 7):
                parity ^= (inverse >> ((bit + shift) % 8)) & 1
            result ^= parity << bit
        table.append(result)
    return table


SBOX = make_sbox()


def to_bytes(value):
    return list(value.to_bytes(16, "big"))


def from_bytes(data):
    return int.from_bytes(bytes(data), "big")


def expand_key(key):
    words = [to_bytes(key)[4 * i:4 * i + 4] for i in range(4)]
    constant = 1
    for index in range(4, 44):
        temp = list(words[index - 1])
        if index % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= constant
            constant = gf256_multiply(constant, 2)
        words.append([a ^ b for a, b in zip(words[index - 4], temp)])
    return [sum((words[4 * r + i] for i in range(4)), []) for r in range(11)]


def xtime(a):
    return ((a << 1) ^ (0x1B if a & 0x80 else 0)) & 0xFF


def aes128_encrypt(key, block):
    round_keys = expand_key(key)
    state = [a ^ b for a, b in zip(to_bytes(block), round_keys[0])]
    for round_number in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[4 * ((i // 4 + i % 4) % 4) + i % 4] for i in range(16)]
        if round_number < 10:
            mixed = []
            for column in range(4):
                a = state[4 * column:4 * column + 4]
                for row in range(4):
                    mixed.append(xtime(a[row] ^ a[(row + 1) % 4]) ^ a[(row + 1) % 4]
                                 ^ a[(row + 2) % 4] ^ a[(row + 3) % 4])
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[round_number])]
    return from_bytes(state)


# ----------------------------------------------------------------------------
# GHASH multiply, GCM bit order (x^0 is bit 127 of the integer)
# ----------------------------------------------------------------------------

GCM_R = 0xE1 << 120


def gf128_multiply(x, y):
    product = 0
    value = y
    for index in range(128):
        if (x >> (127 - index)) & 1:
            product ^= value
        if value & 1:
            value = (value >> 1) ^ GCM_R
        else:
            value >>= 1
    return product


def ghash(h, blocks):
    y = 0
    for block in blocks:
        y = gf128_multiply(y ^ block, h)
    return y


# ----------------------------------------------------------------------------
# CRC32C, reflected polynomial 0x82F63B78, raw register value
# ----------------------------------------------------------------------------

def crc32c_update(crc, data):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc


# ----------------------------------------------------------------------------
# Self-check on published vectors
# ----------------------------------------------------------------------------

def self_check():
    # FIPS-197 "Advanced Encryption Standard (AES)", Appendix C.1 and Appendix B
    assert aes128_encrypt(0x000102030405060708090A0B0C0D0E0F,
                          0x00112233445566778899AABBCCDDEEFF) == 0x69C4E0D86A7B0430D8CDB78070B4C55A
    assert aes128_encrypt(0x2B7E151628AED2A6ABF7158809CF4F3C,
                          0x3243F6A8885A308D313198A2E0370734) == 0x3925841D02DC09FBDC118597196A0B32
    # "The Galois/Counter Mode of Operation (GCM)", Appendix B, test case 2
    h = aes128_encrypt(0, 0)
    assert h == 0x66E94BD4EF8A2C3B884CFA59CA342B2E
    assert ghash(h, [0x0388DACE60B6A392F328C2B971B2FE78, 128]) == 0xF38CBB1AD69223DCC3457AE5B6B0F885
    # RFC 3720, appendix B.4 check value
    assert crc32c_update(0xFFFFFFFF, b"123456789") ^ 0xFFFFFFFF == 0xE3069283


# ----------------------------------------------------------------------------
# Vector files, one hex word a line
# ----------------------------------------------------------------------------

def write_ring(out, count, rng):
    for _ in range(count):
        key = rng.getrandbits(128)
        block = rng.getrandbits(128)
        out.write(f"{key:032x}{block:032x}{aes128_encrypt(key, block):032x}\n")


def write_clmul(out, count, rng):
    special = [0, 1 << 127, 1, (1 << 128) - 1]
    for index in range(count):
        if index < len(special) ** 2:
            x = special[index // len(special)]
            h = special[index % len(special)]
        else:
            x = rng.getrandbits(128)
            h = rng.getrandbits(128)
        out.write(f"{x:032x}{h:032x}{gf128_multiply(x, h):032x}\n")


def write_crc(out, count, rng):
    ranges = [(first, length) for first in range(8) for length in range(9 - first)]
    for _ in range(count):
        crc = rng.getrandbits(32)
        data = rng.getrandbits(64)
        first, length = rng.choice(ranges)
        chunk = data.to_bytes(8, "little")[first:first + length]
        out.write(f"{crc:08x}{data:016x}{first:01x}{length:01x}{crc32c_update(crc, chunk):08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["check", "ring", "clmul", "crc"])
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    args = parser.parse_args()

    self_check()
    if args.kind == "check":
        print("PASS ref_crypto self-check")
        return 0

    rng = random.Random(args.seed)
    writers = {"ring": write_ring, "clmul": write_clmul, "crc": write_crc}
    with open(args.out, "w") as out:
        writers[args.kind](out, args.count, rng)
    return 0


if __name__ == "__main__":
    sys.exit(main())
