#!/usr/bin/env python3
"""Reference CRC-32 and CRC-8 from the interface specification, with test vectors."""
import random
import sys


def crc32_bits(state, value, width):
    """Shift width bits of value into state, most significant bit first."""
    for position in range(width - 1, -1, -1):
        top = (state >> 31) & 1
        state = (state << 1) & 0xFFFFFFFF
        if top ^ ((value >> position) & 1):
            state ^= 0x04C11DB7
    return state


def crc32_frame(payloads):
    state = 0xFFFFFFFF
    for payload in payloads:
        state = crc32_bits(state, payload, 240)
    return state ^ 0xFFFFFFFF


def crc8_tag(tag):
    state = 0
    for position in range(15, -1, -1):
        top = (state >> 7) & 1
        state = (state << 1) & 0xFF
        if top ^ ((tag >> position) & 1):
            state ^= 0x07
    return state


def main():
    # catalogue check values: CRC-32/BZIP2 and CRC-8/SMBUS of "123456789"
    check = int.from_bytes(b"123456789", "big")
    if crc32_bits(0xFFFFFFFF, check, 72) ^ 0xFFFFFFFF != 0xFC891918:
        sys.exit("crc32 reference fails its check value")
    state = 0
    for byte in b"123456789":
        for position in range(7, -1, -1):
            top = (state >> 7) & 1
            state = (state << 1) & 0xFF
            if top ^ ((byte >> position) & 1):
                state ^= 0x07
    if state != 0xF4:
        sys.exit("crc8 reference fails its check value")

    out = sys.argv[1]
    rng = random.Random(7)
    with open(out + "/crc32.hex", "w") as f32:
        # frames of 1 to 20 words: count line, payload lines, CRC line
        for frame in range(40):
            words = rng.randint(1, 20)
            payloads = []
            for _ in range(words):
                kind = rng.random()
                if kind < 0.1:
                    payload = 0
                elif kind < 0.2:
                    payload = (1 << 240) - 1
                else:
                    payload = rng.getrandbits(240)
                payloads.append(payload)
            f32.write("%064x\n" % words)
            for payload in payloads:
                f32.write("%064x\n" % payload)
            f32.write("%064x\n" % crc32_frame(payloads))
    with open(out + "/crc8.hex", "w") as f8:
        tags = [0, 0xFFFF, 0x8000, 0x0001] + [rng.getrandbits(16) for _ in range(252)]
        for tag in tags:
            f8.write("%04x%02x\n" % (tag, crc8_tag(tag)))
    print("reference vectors written")


if __name__ == "__main__":
    main()
