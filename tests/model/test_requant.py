import random

import pytest

import psl_model as model


def tx_groups(result, lanes):
    frames, _ = model.deframe(result.tx_words)
    assert all(frame.good for frame in frames)
    groups = []
    for frame in frames:
        groups.extend(model.split_groups(frame.units, lanes))
    return groups


def upstream_words(groups, lanes):
    words = []
    for start in range(0, len(groups), 2):
        units = []
        for group in groups[start:start + 2]:
            units.extend(model.pack_group(group, lanes))
        words.extend(model.frame_words(units))
    return words


def zero_group(tag, lanes):
    return model.Group(tag, model.crc8_tag(tag) << 8, [0] * lanes, [[(0, 0)] * lanes] * 12)


def check_steps(values, mantissas, exponent):
    """Every subcarrier that lies a step inside the range comes out within one step."""
    step = 1 << exponent
    inside = 0
    for x, mantissa in zip(values, mantissas):
        if -128 * step + step <= x <= 127 * step - step:
            assert abs(x - mantissa * step) < step, (x, mantissa, exponent)
            inside += 1
        elif x > 0:
            assert mantissa == 127
        else:
            assert mantissa == -128
    return inside


def test_clipped_first_subcarrier(lanes):
    rng = random.Random(21)
    config = model.Config(head=False, coef=1, defexp=4, lanes=lanes)
    limit = 127 * 16
    samples = []
    for tag in (0x1010, 0x1011):
        for row in range(12):
            values = []
            for lane in range(lanes):
                if row == 0:
                    sign = 1 if lane % 2 else -1
                    values.append((sign * limit * 3 // 2, -sign * limit * 3 // 2))
                else:
                    values.append((rng.randrange(-limit + 16, limit - 15),
                                  rng.randrange(-limit + 16, limit - 15)))
            samples.append((tag, values))
    rx = upstream_words([zero_group(0x1010, lanes), zero_group(0x1011, lanes)], lanes)
    result = model.run_chip(config, rx, samples, header_cycles=[100, 112])
    assert result.counters["unmatched"] == 0

    for number, group in enumerate(tx_groups(result, lanes)):
        assert group.exponents == [4] * lanes
        assert group.flags & 1 == 0
        block = samples[12 * number:12 * number + 12]
        for lane in range(lanes):
            for component in range(2):
                values = [block[row][1][lane][component] for row in range(12)]
                mantissas = [group.rows[row][lane][component] for row in range(12)]
                assert mantissas[0] in (127, -128)
                assert check_steps(values, mantissas, 4) == 11


@pytest.mark.parametrize("coef", [1, 2, 3])
def test_block_doubles_between_symbols(coef, lanes):
    rng = random.Random(30 + coef)
    config = model.Config(head=True, coef=coef, defexp=9, groups=2, lanes=lanes)
    exponents = [3 + lane % 4 for lane in range(lanes)]
    base = []
    for row in range(12):
        values = []
        for lane in range(lanes):
            top = 127 << exponents[lane]
            if row == 3:
                values.append((top, -rng.randrange(top)))
            else:
                values.append((rng.randrange(-top, top), rng.randrange(-top, top)))
        base.append(values)

    samples = []
    for symbol in range(3):
        scale = 1 if symbol == 0 else 2
        tag = (symbol << 12) | 10
        samples += [(tag, [(i * scale, q * scale) for i, q in row]) for row in base]
        samples += [((symbol << 12) | 11, [(5, -5)] * lanes)] * 12
    result = model.run_chip(config, [], samples)
    groups = tx_groups(result, lanes)
    assert [group.tag for group in groups] == [0x000A, 0x000B, 0x100A, 0x100B, 0x200A, 0x200B]
    assert groups[0].exponents == [9] * lanes
    assert groups[2].exponents == exponents
    assert groups[4].exponents == [exponent + 1 for exponent in exponents]

    clipped = 0
    for lane in range(lanes):
        for component in range(2):
            values = [2 * base[row][lane][component] for row in range(12)]
            mantissas = [groups[2].rows[row][lane][component] for row in range(12)]
            clipped += 12 - check_steps(values, mantissas, exponents[lane])
    assert clipped > 0


def test_two_symbols_every_prediction(lanes):
    rng = random.Random(41)
    config = model.Config(head=False, coef=2, defexp=6, lanes=lanes)
    choices = [0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12]
    truth = {}
    groups = []
    for symbol in range(2):
        for index in range(model.BLOCK_INDEX_LIMIT):
            exponents = [choices[(index * 5 + lane * 7 + symbol * 3) % 12] for lane in range(lanes)]
            truth[symbol, index] = exponents
            values = iter(rng.choices(range(-100, 100), k=24 * lanes))
            rows = [[(next(values), next(values)) for _ in range(lanes)] for _ in range(12)]
            extreme_row = index % 12
            rows[extreme_row] = [(127, -128) if lane % 2 else (-128, 5) for lane in range(lanes)]
            tag = (symbol << 12) | index
            groups.append(model.Group(tag, model.crc8_tag(tag) << 8, exponents, rows))

    result = model.run_chip(config, upstream_words(groups, lanes), [])
    out = tx_groups(result, lanes)
    assert len(out) == 2 * model.BLOCK_INDEX_LIMIT
    for index in range(model.BLOCK_INDEX_LIMIT):
        assert out[index].exponents == [6] * lanes
        second = out[model.BLOCK_INDEX_LIMIT + index]
        assert second.tag == (1 << 12) | index
        assert second.exponents == truth[0, index], index
        assert all(second.exponents[lane] != 6 for lane in range(lanes))
