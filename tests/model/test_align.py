import psl_model as model

LANES = model.LANES


def stream(aligner, tags, start_cycle=0):
    cycle = start_cycle
    for tag in tags:
        for row in range(12):
            aligner.sample(cycle, tag, [(row, tag)] * LANES)
            cycle += 1
    return cycle


def group(tag, good=True):
    check = model.crc8_tag(tag) ^ (0 if good else 0x10)
    return model.Group(tag, check << 8, [0] * LANES, [[(0, 0)] * LANES] * 12)


def test_hold_boundary():
    # sample 1,024 overwrites block 0; a header in that same cycle is taken first
    for header_cycle, matched in ((1023, True), (1024, True), (1025, False)):
        counters = model.Counters()
        aligner = model.Aligner(counters)
        events = [(cycle, tag) for cycle, tag in enumerate(tag for tag in range(100) for _ in range(12))]
        for cycle, tag in events:
            if cycle == header_cycle:
                samples = aligner.header(cycle, group(0))
                assert (samples is not None) == matched
            aligner.sample(cycle, tag, [(0, 0)] * LANES)
        assert counters["dropped"] == 15 - int(matched)
        assert counters["unmatched"] == int(not matched)


def test_recovery_after_skipped_tags():
    counters = model.Counters()
    aligner = model.Aligner(counters)
    cycle = stream(aligner, range(80))
    assert aligner.header(cycle + 5, group(2)) is not None
    assert counters["dropped"] == 2
    assert aligner.header(cycle + 6, group(5)) is not None
    assert counters["dropped"] == 4
    assert aligner.header(cycle + 7, group(36)) is not None
    assert counters["dropped"] == 34
    assert aligner.header(cycle + 8, group(37)) is not None
    assert counters["dropped"] == 34


def test_tag_error_and_no_match_leave_buffer():
    counters = model.Counters()
    aligner = model.Aligner(counters)
    cycle = stream(aligner, range(10))
    assert aligner.header(cycle, group(4, good=False)) is None
    assert aligner.header(cycle, group(0x0999)) is None
    assert counters["tag_errors"] == 1 and counters["unmatched"] == 1
    assert len(aligner.held) == 10
    samples = aligner.header(cycle, group(0))
    assert samples == [[(row, 0)] * LANES for row in range(12)]


def test_partial_block_and_tag_change():
    counters = model.Counters()
    aligner = model.Aligner(counters)
    for cycle in range(5):
        aligner.sample(cycle, 7, [(0, 0)] * LANES)
    stream(aligner, [8, 8], 5)
    assert counters["partial"] == 1
    assert [block.tag for block in aligner.held] == [8, 8]
    assert aligner.held[0].start == 0
    assert aligner.header(100, group(8)) is not None
    assert aligner.header(100, group(8)) is not None
    assert aligner.header(100, group(8)) is None


def test_block_matchable_only_when_complete():
    counters = model.Counters()
    aligner = model.Aligner(counters, eligible_delay=2)
    stream(aligner, [3])
    assert aligner.header(12, group(3)) is None
    assert aligner.header(13, group(3)) is not None
