import random

import psl_model as model


def random_groups(rng, count, lanes):
    return [model.random_group(rng, rng.getrandbits(16), lanes) for _ in range(count)]


def test_word_layout():
    assert model.FILL_WORD == 0x0F00 << 240
    assert model.make_word(model.SOF) == 0x5A00 << 240
    assert model.make_word(model.EOF) == 0xF000 << 240
    word = model.make_word(model.DATA, [0x1234, 0xABCD])
    assert word >> 240 == 0xA502
    assert (word >> 224) & 0xFFFF == 0x1234
    assert (word >> 208) & 0xFFFF == 0xABCD
    assert word & ((1 << 208) - 1) == 0
    assert model.word_units(word)[:3] == [0x1234, 0xABCD, 0]


def test_invalid_words():
    invalid = [
        0,
        0x0000 << 240,
        0x5B00 << 240,
        0x5A10 << 240,
        0xA500 << 240,
        0x5A01 << 240,
        0x0F01 << 240,
        0x3C00 << 240,
    ]
    for word in invalid:
        assert model.parse_word(word) is None, hex(word >> 240)
    assert model.parse_word(0xA50F << 240) == (model.DATA, 15)
    assert model.parse_word(model.FILL_WORD) == (model.FILL, 0)


def test_group_layout():
    group = model.Group(0x1ABC, model.crc8_tag(0x1ABC) << 8, [1, 2, 3, 4, 5, 12],
                        [[(lane, -lane) for lane in range(6)] for _ in range(12)])
    units = model.pack_group(group)
    assert len(units) == 76
    assert units[:4] == [0x1ABC, model.crc8_tag(0x1ABC) << 8, 0x1234, 0x5C00]
    assert units[4 + 6 * 11 + 3] == 0x03FD
    assert units[-1] == 0x05FB
    eight = model.pack_group(model.Group(1, 0, [1, 2, 3, 4, 5, 6, 7, 12], [[(0, 0)] * 8] * 12), lanes=8)
    assert len(eight) == 4 + 96
    assert eight[3] == 0x567C


def test_round_trip(lanes):
    rng = random.Random(11)
    groups = random_groups(rng, 5, lanes)
    units = []
    for group in groups:
        units.extend(model.pack_group(group, lanes))
    words = model.frame_words(units)
    assert len(words) == 2 + {6: 26, 8: 34}[lanes]
    assert words[-2] >> 240 == 0xA505
    stream = [model.FILL_WORD] + words[:5] + [model.FILL_WORD] * 3 + words[5:]
    frames, open_frame = model.deframe(stream)
    assert open_frame is None
    assert len(frames) == 1 and frames[0].good
    assert model.split_groups(frames[0].units, lanes) == groups


def test_failed_frames(lanes):
    rng = random.Random(12)
    units = []
    for group in random_groups(rng, 2, lanes):
        units.extend(model.pack_group(group, lanes))
    words = model.frame_words(units)

    flipped = list(words)
    flipped[3] ^= 1 << 17
    with_invalid = words[:4] + [0] + words[4:]
    cut = words[:6] + words
    outside = [words[2]] + words + [words[-1]]

    assert not model.deframe(flipped)[0][0].good
    assert not model.deframe(with_invalid)[0][0].good
    frames, _ = model.deframe(cut)
    assert [frame.good for frame in frames] == [False, True]
    frames, _ = model.deframe(outside)
    assert [frame.good for frame in frames] == [True]
    assert model.deframe(words)[0][0].good
