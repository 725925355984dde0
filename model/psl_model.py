#!/usr/bin/env python3
"""Bit-exact reference model of the Organza-PSL data path.

Written from the Organza-PSL interface specification. Matching is modelled
without a cycle-accurate pipeline: the caller gives the core cycle at which
each local sample is taken and each group header reaches the alignment buffer.
"""

import argparse
import os
import random
import struct
import sys
from dataclasses import dataclass, field

LANES = 6
ROWS = 12
UNITS_PER_WORD = 15
HOLD_SAMPLES = 1024
BLOCK_INDEX_LIMIT = 3276
HISTORY_ROW_EXPONENTS = 16

FILL, SOF, DATA, EOF = 0x0, 0x5, 0xA, 0xF
WORD_TYPES = (FILL, SOF, DATA, EOF)
FILL_WORD = 0x0F00 << 240

SUM_MIN = -(1 << 19)
SUM_MAX = (1 << 19) - 1


# Arithmetic helpers

def sat20(value):
    return SUM_MIN if value < SUM_MIN else SUM_MAX if value > SUM_MAX else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


_SIGNED8 = [signed(value, 8) for value in range(256)]


def header_units(lanes=LANES):
    return 2 + (lanes + 3) // 4


def group_units(lanes=LANES):
    return header_units(lanes) + ROWS * lanes


# CRCs

def _crc32_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table.append(crc)
    return table


_CRC32_TABLE = _crc32_table()


def crc32_update(crc, payload):
    """Feed one 240-bit payload, bit 239 first, into a running CRC register."""
    for byte in payload.to_bytes(30, "big"):
        crc = ((crc << 8) & 0xFFFFFFFF) ^ _CRC32_TABLE[(crc >> 24) ^ byte]
    return crc


def crc32_payloads(payloads):
    """CRC-32 of a frame: DATA payloads in order, initial all ones, result inverted."""
    crc = 0xFFFFFFFF
    for payload in payloads:
        crc = crc32_update(crc, payload)
    return crc ^ 0xFFFFFFFF


def crc8_tag(tag):
    """Tag check: CRC-8, polynomial 0x07, initial 0, MSB first, over the 16-bit tag."""
    crc = 0
    for bit in range(15, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((tag >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


# Link words

_WORD_UNITS = struct.Struct(">16H")


def make_word(word_type, units=(), count=None):
    """Build a 256-bit link word; units fill the payload from unit 0."""
    units = list(units)
    if count is None:
        count = len(units) if word_type == DATA else 0
    header = (word_type << 12) | ((~word_type & 0xF) << 8) | (count & 0xF)
    units = [unit & 0xFFFF for unit in units] + [0] * (UNITS_PER_WORD - len(units))
    return int.from_bytes(_WORD_UNITS.pack(header, *units), "big")


def word_units(word):
    return list(_WORD_UNITS.unpack(word.to_bytes(32, "big"))[1:])


def word_payload(word):
    return word & ((1 << 240) - 1)


def parse_word(word):
    """Return (type, count) of a valid word, or None for an invalid one."""
    word_type = (word >> 252) & 0xF
    complement = (word >> 248) & 0xF
    zero_bits = (word >> 244) & 0xF
    count = (word >> 240) & 0xF
    if complement != (~word_type & 0xF) or zero_bits or word_type not in WORD_TYPES:
        return None
    if word_type == DATA and count == 0:
        return None
    if word_type != DATA and count != 0:
        return None
    return word_type, count


def eof_word(crc):
    return make_word(EOF, [crc >> 16, crc & 0xFFFF])


def frame_words(units, invert_crc=False):
    """SOF, DATA words of 15 units (the last one shorter), EOF."""
    words = [make_word(SOF)]
    payloads = []
    for start in range(0, len(units), UNITS_PER_WORD):
        chunk = units[start:start + UNITS_PER_WORD]
        word = make_word(DATA, chunk)
        words.append(word)
        payloads.append(word_payload(word))
    crc = crc32_payloads(payloads)
    if invert_crc:
        crc ^= 0xFFFFFFFF
    words.append(eof_word(crc))
    return words


@dataclass
class RxFrame:
    units: list = field(default_factory=list)
    payloads: list = field(default_factory=list)
    failed: bool = False
    good: bool = False


def deframe(words):
    """Split a received word stream into frames.

    Returns (frames, open_frame). Each frame has its used units and its
    result. A frame cut by an SOF is closed as failed. Words outside a frame
    are ignored.
    """
    frames = []
    current = None
    for word in words:
        parsed = parse_word(word)
        if parsed is None:
            if current is not None:
                current.failed = True
            continue
        word_type, count = parsed
        if word_type == FILL:
            continue
        if word_type == SOF:
            if current is not None:
                current.failed = True
                frames.append(current)
            current = RxFrame()
        elif current is None:
            continue
        elif word_type == DATA:
            current.units.extend(word_units(word)[:count])
            current.payloads.append(word_payload(word))
        else:
            units = word_units(word)
            received = (units[0] << 16) | units[1]
            current.good = not current.failed and received == crc32_payloads(current.payloads)
            current.failed = not current.good
            frames.append(current)
            current = None
    return frames, current


# Groups

@dataclass
class Group:
    tag: int
    flags: int
    exponents: list
    rows: list  # rows[r][k] = (I, Q), signed mantissas

    def block_index(self):
        return self.tag & 0xFFF


def pack_group(group, lanes=LANES):
    units = [group.tag & 0xFFFF, group.flags & 0xFFFF]
    for unit in range(header_units(lanes) - 2):
        value = 0
        for slot in range(4):
            lane = 4 * unit + slot
            if lane < lanes:
                value |= (group.exponents[lane] & 0xF) << (12 - 4 * slot)
        units.append(value)
    for row in group.rows:
        units.extend(((in_phase & 0xFF) << 8) | (quadrature & 0xFF) for in_phase, quadrature in row[:lanes])
    return units


def unpack_group(units, lanes=LANES):
    units = list(units) + [0] * (group_units(lanes) - len(units))
    exponents = []
    for lane in range(lanes):
        exponents.append((units[2 + lane // 4] >> (12 - 4 * (lane % 4))) & 0xF)
    base = header_units(lanes)
    rows = [[(_SIGNED8[(unit >> 8) & 0xFF], _SIGNED8[unit & 0xFF])
             for unit in units[base + lanes * row:base + lanes * (row + 1)]]
            for row in range(ROWS)]
    return Group(units[0], units[1], exponents, rows)


def split_groups(units, lanes=LANES):
    """Cut a frame's units into groups; an incomplete last group is completed with zeros."""
    size = group_units(lanes)
    return [unpack_group(units[start:start + size], lanes) for start in range(0, len(units), size)]


def decompress(mantissa, exponent):
    return mantissa << min(exponent, 12)


def tag_check_ok(group):
    return (group.flags >> 8) & 0xFF == crc8_tag(group.tag)


# Local blocks and matching

@dataclass
class LocalBlock:
    tag: int
    start: int  # sample address of sample 0 in the 1,024-sample buffer
    samples: list = field(default_factory=list)  # samples[s][k] = (I, Q), 16-bit signed
    complete_cycle: int = -1


class Counters(dict):
    NAMES = ("rx_frames", "tx_frames", "crc_errors", "rx_overflows",
             "unmatched", "dropped", "partial", "tag_errors")

    def __init__(self):
        super().__init__({name: 0 for name in self.NAMES})

    def count(self, name, amount=1):
        self[name] = min(0xFFFF, self[name] + amount)


class Aligner:
    """Block forming, the 1,024-sample hold and tag matching.

    A block is matchable from complete_cycle + eligible_delay on. A header and
    a sample in the same cycle are taken header first.
    """

    def __init__(self, counters, eligible_delay=2, lanes=LANES):
        self.counters = counters
        self.eligible_delay = eligible_delay
        self.lanes = lanes
        self.held = []
        self.current = None
        self.write_address = 0
        self.log = []

    def sample(self, cycle, tag, lanes_iq):
        current = self.current
        if current is None or current.tag != tag or len(current.samples) == ROWS:
            if current is not None and len(current.samples) < ROWS:
                # a discarded partial block gives its space back to the next block
                self.counters.count("partial")
                self.log.append(("partial", cycle, current.tag))
                self.write_address = current.start
            current = LocalBlock(tag, self.write_address)
            self.current = current

        address = self.write_address
        for block in list(self.held):
            if (address - block.start) % HOLD_SAMPLES < ROWS:
                self.held.remove(block)
                self.counters.count("dropped")
                self.log.append(("dropped", cycle, block.tag))
        self.write_address = (address + 1) % HOLD_SAMPLES

        current.samples.append(list(lanes_iq))
        if len(current.samples) == ROWS:
            current.complete_cycle = cycle
            self.held.append(current)

    def header(self, cycle, group):
        """Return the matched block's samples, or None."""
        if not tag_check_ok(group):
            self.counters.count("tag_errors")
            self.log.append(("tag_error", cycle, group.tag))
            return None
        eligible = [block for block in self.held
                    if block.complete_cycle + self.eligible_delay <= cycle]
        for position, block in enumerate(eligible):
            if block.tag == group.tag:
                for older in eligible[:position]:
                    self.held.remove(older)
                    self.counters.count("dropped")
                    self.log.append(("dropped", cycle, older.tag))
                self.held.remove(block)
                self.log.append(("matched", cycle, block.tag))
                return block.samples
        self.counters.count("unmatched")
        self.log.append(("unmatched", cycle, group.tag))
        return None


def block_stream(samples, counters, lanes=LANES):
    """Head chip: complete blocks in order from (tag, lanes_iq) samples."""
    aligner = Aligner(counters, lanes=lanes)
    blocks = []
    for cycle, (tag, lanes_iq) in enumerate(samples):
        before = len(aligner.held)
        aligner.sample(cycle, tag, lanes_iq)
        if len(aligner.held) > before:
            blocks.append(aligner.held.pop())
    return blocks


# Adders and requantizer

def combine(group, local_samples, lanes=LANES):
    """Decompressed upstream plus sign-extended local sums, saturated to 20 bits."""
    sums = []
    for row in range(ROWS):
        values = []
        for lane in range(lanes):
            exponent = group.exponents[lane]
            up_i = decompress(group.rows[row][lane][0], exponent)
            up_q = decompress(group.rows[row][lane][1], exponent)
            if local_samples:
                local_i, local_q = local_samples[row][lane]
                up_i += signed(local_i, 16)
                up_q += signed(local_q, 16)
            values.append((sat20(up_i), sat20(up_q)))
        sums.append(values)
    return sums


# f(e) for COEF 0 to 3: none, e >> 2, e >> 1, e
FEEDBACK_SHIFTS = (None, 2, 1, 0)


def quantize_component(values, exponent, coef):
    """Error-feedback quantization of one component's 12 values at one exponent."""
    shift = FEEDBACK_SHIFTS[coef]
    mask = (1 << exponent) - 1
    mantissas = []
    error = 0
    for value in values:
        if shift is not None:
            value += error >> shift
        v = sat20(value)
        mantissa = v >> exponent
        mantissas.append(-128 if mantissa < -128 else 127 if mantissa > 127 else mantissa)
        error = v & mask
    return mantissas


def true_exponent(values):
    low, high = min(values), max(values)
    for exponent in range(13):
        if -128 * (1 << exponent) <= low and high <= 127 * (1 << exponent):
            return exponent
    return 12


class History:
    """Per-lane exponent history, 16 exponents to a row, one valid bit per row for all lanes."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.rows = {}

    def read(self, block_index, defexp):
        if block_index >= BLOCK_INDEX_LIMIT:
            return [min(defexp, 12)] * self.lanes
        row = self.rows.get(block_index // HISTORY_ROW_EXPONENTS)
        if row is None:
            return [min(defexp, 12)] * self.lanes
        return [min(row[lane][block_index % HISTORY_ROW_EXPONENTS], 12) for lane in range(self.lanes)]

    def write(self, block_index, exponents, defexp):
        if block_index >= BLOCK_INDEX_LIMIT:
            return
        number = block_index // HISTORY_ROW_EXPONENTS
        if number not in self.rows:
            # the first write of a row is built from the default row that was read
            self.rows[number] = [[defexp] * HISTORY_ROW_EXPONENTS for _ in range(self.lanes)]
        for lane in range(self.lanes):
            self.rows[number][lane][block_index % HISTORY_ROW_EXPONENTS] = exponents[lane]


def requantize(group, sums, history, coef, defexp, flags, lanes=LANES):
    predicted = history.read(group.block_index(), defexp)
    rows = [[None] * lanes for _ in range(ROWS)]
    truths = []
    for lane in range(lanes):
        in_phase = [sums[row][lane][0] for row in range(ROWS)]
        quadrature = [sums[row][lane][1] for row in range(ROWS)]
        mant_i = quantize_component(in_phase, predicted[lane], coef)
        mant_q = quantize_component(quadrature, predicted[lane], coef)
        for row in range(ROWS):
            rows[row][lane] = (mant_i[row], mant_q[row])
        truths.append(true_exponent(in_phase + quadrature))
    history.write(group.block_index(), truths, defexp)
    out_flags = (crc8_tag(group.tag) << 8) | (flags & 0xFF)
    return Group(group.tag, out_flags, predicted, rows)


# Whole chip

@dataclass
class Config:
    head: bool = False
    coef: int = 0
    defexp: int = 6
    groups: int = 2
    lanes: int = LANES

    @classmethod
    def from_register(cls, value, lanes=LANES):
        groups = (value >> 8) & 0xFF
        return cls(bool(value & 1), (value >> 1) & 3, (value >> 4) & 0xF, max(groups, 2), lanes)


def sample_from_sum(cmb_sum, lanes=LANES):
    """cmb_sum (256-bit) to [(I, Q)] per lane."""
    values = []
    for lane in range(lanes):
        word = (cmb_sum >> (32 * lane)) & 0xFFFFFFFF
        values.append((signed(word >> 16, 16), signed(word, 16)))
    return values


def sum_from_sample(lanes_iq):
    value = 0
    for lane, (in_phase, quadrature) in enumerate(lanes_iq):
        value |= (((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)) << (32 * lane)
    return value


@dataclass
class ChipResult:
    tx_words: list
    counters: Counters
    tx_groups: list
    log: list


def run_chip(config, rx_words, local_samples, sample_cycles=None, header_cycles=None,
             eligible_delay=2, history=None):
    """Run one chip from reset.

    local_samples: accepted combiner samples as (tag, [(I, Q)] * lanes).
    sample_cycles: core cycle of each sample (default: one a cycle from 0).
    header_cycles: core cycle at which each received group's header reaches
    the alignment buffer, in order of arrival (default: all after the samples).
    Returns the TX words without FILL words, for frames that were closed.
    """
    lanes = config.lanes
    counters = Counters()
    history = history if history is not None else History(lanes)
    tx_words = []
    tx_groups = []

    if config.head:
        blocks = block_stream(local_samples, counters, lanes)
        for start in range(0, len(blocks) - config.groups + 1, config.groups):
            units = []
            for block in blocks[start:start + config.groups]:
                upstream = Group(block.tag, crc8_tag(block.tag) << 8, [0] * lanes,
                                 [[(0, 0)] * lanes for _ in range(ROWS)])
                sums = combine(upstream, block.samples, lanes)
                out = requantize(upstream, sums, history, config.coef, config.defexp, 0, lanes)
                tx_groups.append(out)
                units.extend(pack_group(out, lanes))
            tx_words.extend(frame_words(units))
            counters.count("tx_frames")
        return ChipResult(tx_words, counters, tx_groups, [])

    frames, _ = deframe(rx_words)
    received = []
    for frame_number, frame in enumerate(frames):
        for group in split_groups(frame.units, lanes):
            received.append((frame_number, group))

    if sample_cycles is None:
        sample_cycles = list(range(len(local_samples)))
    if header_cycles is None:
        last = sample_cycles[-1] if sample_cycles else 0
        header_cycles = [last + 1 + 12 * number for number in range(len(received))]

    aligner = Aligner(counters, eligible_delay, lanes)
    events = [(cycle, 0, number) for number, cycle in enumerate(header_cycles[:len(received)])]
    events += [(cycle, 1, number) for number, cycle in enumerate(sample_cycles)]
    events.sort()
    matches = {}
    for cycle, kind, number in events:
        if kind == 0:
            matches[number] = aligner.header(cycle, received[number][1])
        else:
            tag, lanes_iq = local_samples[number]
            aligner.sample(cycle, tag, lanes_iq)

    outputs = {}
    for number, (frame_number, group) in enumerate(received):
        local = matches.get(number)
        sums = combine(group, local, lanes)
        flags = group.flags | (0 if local else 1)
        out = requantize(group, sums, history, config.coef, config.defexp, flags, lanes)
        tx_groups.append(out)
        outputs.setdefault(frame_number, []).append(out)

    for frame_number, frame in enumerate(frames):
        counters.count("rx_frames")
        if frame.failed:
            counters.count("crc_errors")
        groups = outputs.get(frame_number, [])
        if not groups:
            continue
        units = []
        for out in groups:
            units.extend(pack_group(out, lanes))
        tx_words.extend(frame_words(units, invert_crc=frame.failed))
        counters.count("tx_frames")
    return ChipResult(tx_words, counters, tx_groups, aligner.log)


# Stimulus

CORE_PER_LINK = 1105.92 / 781.25


def random_block_samples(rng, tag, lanes=LANES, scale=1 << 15):
    return [(tag, [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(lanes)])
            for _ in range(ROWS)]


def random_group(rng, tag, lanes=LANES, flags=None):
    exponents = [rng.randrange(0, 16) for _ in range(lanes)]
    rows = [[(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(lanes)]
            for _ in range(ROWS)]
    if flags is None:
        flags = crc8_tag(tag) << 8
    return Group(tag, flags, exponents, rows)


def schedule_words(frames, start_cycles, lanes=LANES):
    """Lay frames out in link cycles, with FILL words so that no group's first
    word goes out before its start cycle. frames: [(groups, corrupt)], where
    corrupt edits the frame's words. Returns (words, header_link_cycles)."""
    words = []
    header_cycles = []
    group_number = 0
    size = group_units(lanes)
    for groups, corrupt in frames:
        units = []
        for group in groups:
            units.extend(pack_group(group, lanes))
        framed = corrupt(frame_words(units))
        data_seen = 0
        for word in framed:
            parsed = parse_word(word)
            if parsed and parsed[0] == DATA:
                first_unit = data_seen * UNITS_PER_WORD
                data_seen += 1
                starts = [number for number in range(len(groups))
                          if first_unit <= number * size < first_unit + UNITS_PER_WORD]
                for number in starts:
                    while len(words) < start_cycles[group_number + number]:
                        words.append(FILL_WORD)
                    header_cycles.append(len(words))
            words.append(word)
        group_number += len(groups)
    return words, header_cycles


def workload_case(seed=1, lanes=LANES):
    """Middle chip: continuous local blocks, upstream about 300 core cycles
    behind, with skipped tags, a corrupted tag, a bad CRC, an invalid word, a
    repeated tag and a partial local block."""
    rng = random.Random(seed)
    config = Config(head=False, coef=1, defexp=6, groups=2, lanes=lanes)
    blocks = 80
    tags = [((index // 40) << 12) | (index % 40 + 100) for index in range(blocks)]

    samples = []
    for number, tag in enumerate(tags):
        if number == 50:
            samples.extend(random_block_samples(rng, 0x0FFF, lanes)[:5])
        samples.extend(random_block_samples(rng, tag, lanes))
    sample_cycles = list(range(len(samples)))

    upstream_tags = []
    for number, tag in enumerate(tags):
        if number in (10, 20, 21):
            continue
        upstream_tags.append(tag)
        if number == 31:
            upstream_tags.append(tags[30])
    groups = [random_group(rng, tag, lanes) for tag in upstream_tags]
    groups[40].flags ^= 0x0100
    groups[5].flags |= 0x00AA

    lag = 300
    start_core = [12 * (number + 1) + lag for number in range(len(groups))]
    start_link = [int(cycle / CORE_PER_LINK) for cycle in start_core]

    def keep(words):
        return words

    def bad_crc(words):
        return words[:-1] + [words[-1] ^ (1 << 230)]

    def invalid_word(words):
        return words[:3] + [0] + words[3:]

    frames = []
    for start in range(0, len(groups), 2):
        number = start // 2
        corrupt = bad_crc if number == 7 else invalid_word if number == 12 else keep
        frames.append((groups[start:start + 2], corrupt))
    words, header_link = schedule_words(frames, start_link, lanes)
    # header reaches the alignment buffer about ten core cycles after its word is on rx_data
    header_core = [int(cycle * CORE_PER_LINK) + 10 for cycle in header_link]
    words += [FILL_WORD] * 64
    return config, words, samples, sample_cycles, header_core


def head_case(seed=2, lanes=LANES):
    rng = random.Random(seed)
    config = Config(head=True, coef=3, defexp=5, groups=3, lanes=lanes)
    samples = []
    for index in range(30):
        samples.extend(random_block_samples(rng, (1 << 12) | index, lanes, scale=1 << (6 + index % 10)))
        if index == 7:
            samples.extend(random_block_samples(rng, 0x0ABC, lanes)[:3])
    return config, [], samples, list(range(len(samples))), None


CASES = {"workload": workload_case, "head": head_case}


def config_register(config):
    return int(config.head) | (config.coef << 1) | (config.defexp << 4) | (config.groups << 8)


def write_case(name, directory, seed=None, lanes=LANES):
    maker = CASES[name]
    case = maker(lanes=lanes) if seed is None else maker(seed, lanes)
    config, rx_words, samples, sample_cycles, header_cycles = case
    result = run_chip(config, rx_words, samples, sample_cycles, header_cycles)
    os.makedirs(directory, exist_ok=True)
    generator = "model/psl_model.py --write-case %s" % name
    if lanes != LANES:
        generator += " --lanes %d" % lanes
    first = "# generated by %s, do not edit\n" % generator

    with open(os.path.join(directory, "config.txt"), "w") as out:
        out.write(first)
        out.write("CONFIG %08x\n" % config_register(config))
        out.write("LANES %d\n" % config.lanes)
    with open(os.path.join(directory, "rx_words.hex"), "w") as out:
        out.write(first)
        out.write("# one word per link_clk cycle from the first link_clk edge after cmb_ready rises\n")
        for word in rx_words:
            out.write("%064x\n" % word)
    with open(os.path.join(directory, "cmb_samples.txt"), "w") as out:
        out.write(first)
        out.write("# core cycle after cmb_ready rises, cmb_tag, cmb_sum\n")
        for cycle, (tag, lanes_iq) in zip(sample_cycles, samples):
            out.write("%d %04x %064x\n" % (cycle, tag, sum_from_sample(lanes_iq)))
    with open(os.path.join(directory, "expected_tx.hex"), "w") as out:
        out.write(first)
        out.write("# TX words other than FILL, in order\n")
        for word in result.tx_words:
            out.write("%064x\n" % word)
    with open(os.path.join(directory, "expected_counters.txt"), "w") as out:
        out.write(first)
        for key in Counters.NAMES:
            out.write("%s %d\n" % (key, result.counters[key]))
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Organza-PSL reference model")
    parser.add_argument("--write-case", nargs=2, metavar=("CASE", "DIR"),
                        help="write stimulus and expected results of CASE (%s) into DIR"
                        % ", ".join(sorted(CASES)))
    parser.add_argument("--seed", type=int, help="random seed of the case")
    parser.add_argument("--lanes", type=int, choices=(6, 7, 8), default=LANES,
                        help="lane count of the case (default %d)" % LANES)
    parser.add_argument("--crc32", metavar="HEX",
                        help="CRC-32 of DATA payloads given as 60-digit hex words, comma separated")
    parser.add_argument("--crc8", metavar="TAG", help="tag check byte of a 16-bit tag (hex)")
    args = parser.parse_args(argv)

    if args.crc8:
        print("%02x" % crc8_tag(int(args.crc8, 16)))
    if args.crc32:
        print("%08x" % crc32_payloads([int(text, 16) for text in args.crc32.split(",")]))
    if args.write_case:
        name, directory = args.write_case
        if name not in CASES:
            parser.error("unknown case %s" % name)
        result = write_case(name, directory, args.seed, args.lanes)
        print("%s: %d TX words, %s" % (name, len(result.tx_words),
                                      " ".join("%s=%d" % item for item in result.counters.items())))
    if not (args.crc8 or args.crc32 or args.write_case):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
