import psl_model as model


def stream(aligner, tags, start_cycle=0):
    cycle = start_cycle
    for tag in tags:
        for row in range(12):
            aligner.sample(cycle, tag, [(row, tag)] * aligner.lanes)
            cycle += 1
    return cycle


def group(tag, lanes, good=True):
    check = model.crc8_tag(tag) ^ (0 if good else 0x10)
    return model.Group(tag, check << 8, [0] * lanes, [[(0, 0)] * lanes] * 12)


def test_hold_boundary(lanes):
    # sample 1,024 overwrites block 0; a header in that same cycle is taken first
    for header_cycle, matched in ((1023, True), (1024, True), (1025, False)):
        counters = model.Counters()
        aligner = model.Aligner(counters, lanes=lanes)
        events = [(cycle, tag) for cycle, tag in enumerate(tag for tag in range(100) for _ in range(12))]
        for cycle, tag in events:
            if cycle == header_cycle:
                samples = aligner.header(cycle, group(0, lanes))
                assert (samples is not None) == matched
            aligner.sample(cycle, tag, [(0, 0)] * lanes)
        assert counters["dropped"] == 15 - int(matched)
        assert counters["unmatched"] == int(not matched)


def test_recovery_after_skipped_tags(lanes):
    counters = model.Counters()
    aligner = model.Aligner(counters, lanes=lanes)
    cycle = stream(aligner, range(80))
    assert aligner.header(cycle + 5, group(2, lanes)) is not None
    assert counters["dropped"] == 2
    assert aligner.header(cycle + 6, group(5, lanes)) is not None
    assert counters["dropped"] == 4
    assert aligner.header(cycle + 7, group(36, lanes)) is not None
    assert counters["dropped"] == 34
    assert aligner.header(cycle + 8, group(37, lanes)) is not None
    assert counters["dropped"] == 34


def test_tag_error_and_no_match_leave_buffer(lanes):
    counters = model.Counters()
    aligner = model.Aligner(counters, lanes=lanes)
    cycle = stream(aligner, range(10))
    assert aligner.header(cycle, group(4, lanes, good=False)) is None
    assert aligner.header(cycle, group(0x0999, lanes)) is None
    assert counters["tag_errors"] == 1 and counters["unmatched"] == 1
    assert len(aligner.held) == 10
    samples = aligner.header(cycle, group(0, lanes))
    assert samples == [[(row, 0)] * lanes for row in range(12)]


def test_partial_block_and_tag_change(lanes):
    counters = model.Counters()
    aligner = model.Aligner(counters, lanes=lanes)
    for cycle in range(5):
        aligner.sample(cycle, 7, [(0, 0)] * lanes)
    stream(aligner, [8, 8], 5)
    assert counters["partial"] == 1
    assert [block.tag for block in aligner.held] == [8, 8]
    assert aligner.held[0].start == 0
    assert aligner.header(100, group(8, lanes)) is not None
    assert aligner.header(100, group(8, lanes)) is not None
    assert aligner.header(100, group(8, lanes)) is None


def test_block_matchable_only_when_complete(lanes):
    counters = model.Counters()
    aligner = model.Aligner(counters, eligible_delay=2, lanes=lanes)
    stream(aligner, [3])
    assert aligner.header(12, group(3, lanes)) is None
    assert aligner.header(13, group(3, lanes)) is not None
