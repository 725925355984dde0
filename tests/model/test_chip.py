import random

import psl_model as model


def frames_of(words):
    frames, open_frame = model.deframe(words)
    assert open_frame is None
    return frames


def test_failed_rx_frame_inverts_tx_crc(lanes):
    rng = random.Random(51)
    groups = [model.random_group(rng, 0x2000 + number, lanes) for number in range(4)]
    good = model.frame_words(model.pack_group(groups[0], lanes) + model.pack_group(groups[1], lanes))
    bad = model.frame_words(model.pack_group(groups[2], lanes) + model.pack_group(groups[3], lanes))
    bad[4] ^= 1 << 100
    result = model.run_chip(model.Config(lanes=lanes), good + [model.FILL_WORD] + bad, [])
    tx = frames_of(result.tx_words)
    assert [frame.good for frame in tx] == [True, False]
    payloads = [model.word_payload(word) for word in result.tx_words[len(tx[0].payloads) + 3:-1]]
    expected = model.crc32_payloads(payloads) ^ 0xFFFFFFFF
    units = model.word_units(result.tx_words[-1])
    assert (units[0] << 16 | units[1]) == expected
    assert result.counters["rx_frames"] == 2 and result.counters["crc_errors"] == 1
    assert result.counters["tx_frames"] == 2 and result.counters["unmatched"] == 4


def test_flags(lanes):
    rng = random.Random(52)
    tags = [0x3001, 0x3002, 0x3003]
    groups = [model.random_group(rng, tag, lanes) for tag in tags]
    groups[0].flags |= 0x00A4
    groups[1].flags |= 0x0001
    samples = [sample for tag in tags[:2] for sample in model.random_block_samples(rng, tag, lanes)]
    words = model.frame_words(sum((model.pack_group(group, lanes) for group in groups), []))
    result = model.run_chip(model.Config(lanes=lanes), words, samples, header_cycles=[50, 62, 74])
    out = model.split_groups(frames_of(result.tx_words)[0].units, lanes)
    assert [group.flags & 0xFF for group in out] == [0xA4, 0x01, 0x01]
    assert all(group.flags >> 8 == model.crc8_tag(group.tag) for group in out)


def test_head_frames(lanes):
    rng = random.Random(53)
    samples = []
    for index in range(7):
        samples += model.random_block_samples(rng, 0x4000 | index, lanes, scale=1 << 12)
    result = model.run_chip(model.Config(head=True, groups=3, lanes=lanes), [], samples)
    tx = frames_of(result.tx_words)
    assert len(tx) == 2 and all(frame.good for frame in tx)
    out = [group for frame in tx for group in model.split_groups(frame.units, lanes)]
    assert [group.tag for group in out] == [0x4000 | index for index in range(6)]
    assert all(group.flags == model.crc8_tag(group.tag) << 8 for group in out)
    assert model.Config.from_register(0x00000160, lanes).groups == 2
