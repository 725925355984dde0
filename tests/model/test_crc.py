import random
import zlib

import psl_model as model


def reverse_bits(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


def crc32_bitwise(payloads):
    crc = 0xFFFFFFFF
    for payload in payloads:
        for bit in range(239, -1, -1):
            feedback = (crc >> 31) ^ ((payload >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


def crc32_zlib(payloads):
    # the reflected CRC-32 of bit-reversed bytes is the bit reverse of the MSB-first CRC-32
    data = b"".join(payload.to_bytes(30, "big") for payload in payloads)
    reflected = bytes(reverse_bits(byte, 8) for byte in data)
    return reverse_bits(zlib.crc32(reflected), 32)


def crc8_division(tag):
    # remainder of tag * x^8 divided by x^8 + x^2 + x + 1
    remainder = tag << 8
    for bit in range(23, 7, -1):
        if remainder >> bit & 1:
            remainder ^= 0x107 << (bit - 8)
    return remainder


def test_crc32_bitwise():
    rng = random.Random(5)
    for count in (1, 2, 7, 14):
        payloads = [rng.getrandbits(240) for _ in range(count)]
        assert model.crc32_payloads(payloads) == crc32_bitwise(payloads)


def test_crc32_zlib():
    rng = random.Random(6)
    cases = [[0], [(1 << 240) - 1], [1 << 239]]
    cases += [[rng.getrandbits(240) for _ in range(rng.randrange(1, 20))] for _ in range(50)]
    for payloads in cases:
        assert model.crc32_payloads(payloads) == crc32_zlib(payloads)


def test_crc32_reference_check_value():
    # the zlib formulation gives the published CRC-32/BZIP2 check value
    data = bytes(reverse_bits(byte, 8) for byte in b"123456789")
    assert reverse_bits(zlib.crc32(data), 32) == 0xFC891918
    assert model.crc32_payloads([0]) == crc32_zlib([0])


def test_crc8():
    for tag in range(1 << 16):
        assert model.crc8_tag(tag) == crc8_division(tag)
    assert model.crc8_tag(0x0000) == 0x00
    assert model.crc8_tag(0x0001) == 0x07
    assert model.crc8_tag(0x0080) == 0x89


def test_eof_carries_crc():
    rng = random.Random(7)
    units = [rng.getrandbits(16) for _ in range(200)]
    words = model.frame_words(units)
    payloads = [model.word_payload(word) for word in words[1:-1]]
    crc = crc32_bitwise(payloads)
    eof = words[-1]
    assert eof >> 240 == 0xF000
    assert (eof >> 224) & 0xFFFF == crc >> 16
    assert (eof >> 208) & 0xFFFF == crc & 0xFFFF
    assert eof & ((1 << 208) - 1) == 0
    inverted = model.frame_words(units, invert_crc=True)[-1]
    assert (inverted >> 208) & 0xFFFFFFFF == crc ^ 0xFFFFFFFF
