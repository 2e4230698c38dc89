#!/usr/bin/env python3
# ============================================================================
# reset_cases.py  Beats, expected pairs and resets for reset_tb
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model.beats import (UndefinedInput, Record, VK_NONE, VK_TABLE, table_record,  # noqa: E402
                         ue_record, se_record, te_record, level_record, runlevel_record)
from model.vlc import code_pair, delta_level, delta_run  # noqa: E402
from model.vlc_tables import H264_TABLES, VC1_TABLES  # noqa: E402
from table_split import in_shared_table  # noqa: E402

LANES = 3
PAIR_BITS = 45
TAG_BITS = 12
COMMANDS = (1, 3, 4)

BACK_TO_BACK_BEATS = 1500
PRESSURE_BEATS = 1500
RESET_BEATS = 3000
RESETS_PER_MODE = 30
RESET_MODES = ("wait", "second_wait", "frozen_wait", "issue", "result")

SHARED_ENTRIES = sorted((table_id, symbol) for table_id, table in H264_TABLES.items()
                        for symbol, code in table.items() if in_shared_table(table_id, code[1]))
LOCAL_ENTRIES = sorted((table_id, symbol) for table_id, table in H264_TABLES.items()
                       for symbol, code in table.items() if not in_shared_table(table_id, code[1]))


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def with_flc(record, tag, generator):
    """Most records carry a 12-bit tag in their FLC part, so that a stale
    pair cannot pass for a new one."""
    if generator.random() < 0.7:
        return record._replace(flen=TAG_BITS, fval=tag % (1 << TAG_BITS))
    length = generator.randrange(TAG_BITS + 1)
    return record._replace(flen=length, fval=generator.randrange(1 << length))


def magnitude(generator, largest):
    """0 to largest, spread evenly over the bit lengths."""
    return min(largest, int(2 ** (generator.random() * largest.bit_length())) - 1)


def vc1_record(generator):
    table_id = generator.choice(sorted(VC1_TABLES))
    last, run, level = generator.choice(sorted(VC1_TABLES[table_id]))
    choice = generator.random()
    if choice < 0.2:
        level += delta_level(table_id, last, run)
    elif choice < 0.4:
        run = min(63, run + delta_run(table_id, last, level) + 1)
    elif choice < 0.5:
        run, level = generator.randrange(64), generator.randrange(1, 2048)
    sign = -1 if generator.random() < 0.5 else 1
    return runlevel_record(table_id, last, run, sign * level)


def random_record(generator, shared=None):
    """A record with a code in the model. With shared set, a table record
    of a shared or a local entry."""
    if shared is not None:
        return table_record(*generator.choice(SHARED_ENTRIES if shared else LOCAL_ENTRIES))
    choice = generator.random()
    if choice < 0.3:
        return table_record(*generator.choice(SHARED_ENTRIES))
    if choice < 0.5:
        return table_record(*generator.choice(LOCAL_ENTRIES))
    if choice < 0.6:
        return ue_record(magnitude(generator, 65534))
    if choice < 0.67:
        return se_record(generator.choice((-1, 1)) * magnitude(generator, 32767))
    if choice < 0.72:
        range_max = generator.randrange(1, 32)
        return te_record(generator.randrange(range_max + 1), range_max)
    if choice < 0.85:
        level = generator.choice((-1, 1)) * magnitude(generator, 20000)
        return level_record(level, generator.randrange(7), generator.random() < 0.3)
    if choice < 0.95:
        return vc1_record(generator)
    return Record(VK_NONE, 0, 0, 0, 0)


def is_shared(record):
    return record.vk == VK_TABLE and in_shared_table(record.varg, H264_TABLES[record.varg][record.vval][1])


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

class Beat:
    def __init__(self, records, mask, command, gap):
        self.records = records
        self.mask = mask
        self.command = command
        self.gap = gap

    def shared_count(self):
        if self.command:
            return 0
        return sum(1 for lane, record in enumerate(self.records)
                   if self.mask >> lane & 1 and is_shared(record))

    def word(self):
        value = 0
        for lane, record in enumerate(self.records):
            value |= record.pack() << (41 * lane)
        value |= self.mask << 123
        value |= self.command << 126
        value |= self.shared_count() << 129
        value |= self.gap << 132
        return value

    def expected(self):
        """{valid, error, length, data} of each lane, 64 bits a lane."""
        value = 0
        for lane, record in enumerate(self.records):
            if self.command or not self.mask >> lane & 1:
                continue
            code, error = code_pair(record)
            data = code.value << (PAIR_BITS - code.length)
            lane_word = (1 << 52) | (int(error) << 51) | (code.length << 45) | data
            value |= lane_word << (64 * lane)
        return value


class Source:
    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.tag = 0

    def record(self, shared=None):
        while True:
            try:
                record = with_flc(random_record(self.generator, shared), self.tag, self.generator)
                code_pair(record)
            except UndefinedInput:
                continue
            self.tag += 1
            return record

    def beat(self, gap=0, colliding=0):
        """A beat of random records. With colliding set, that many lanes
        carry shared entries and the others local table codes."""
        generator = self.generator
        if not colliding and generator.random() < 0.03:
            records = [self.record() for _ in range(LANES)]
            return Beat(records, generator.randrange(1 << LANES), generator.choice(COMMANDS), gap)
        if colliding:
            lanes = generator.sample(range(LANES), colliding)
            records = [self.record(shared=lane in lanes) for lane in range(LANES)]
            return Beat(records, (1 << LANES) - 1, 0, gap)
        mask = (1 << LANES) - 1 if generator.random() < 0.8 else generator.randrange(1, 1 << LANES)
        return Beat([self.record() for _ in range(LANES)], mask, 0, gap)


def build(seed):
    source = Source(seed)
    generator = source.generator
    beats = [source.beat() for _ in range(BACK_TO_BACK_BEATS)]
    beats += [source.beat(gap=generator.choice((0, 0, 0, 1, 2))) for _ in range(PRESSURE_BEATS)]

    # Each reset is armed at a beat followed by colliding beats, three-way
    # ones for a reset on the second wait of a beat.
    modes = [mode for mode in range(len(RESET_MODES)) for _ in range(RESETS_PER_MODE)]
    generator.shuffle(modes)
    spacing = RESET_BEATS // len(modes)
    resets = []
    for mode in modes:
        resets.append((len(beats), mode, generator.randrange(1, 5)))
        colliding = 3 if RESET_MODES[mode] == "second_wait" else generator.choice((2, 3))
        beats += [source.beat(colliding=colliding) for _ in range(4)]
        beats += [source.beat(gap=generator.choice((0, 0, 0, 1))) for _ in range(spacing - 4)]
    return beats, resets


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the cases of the VLC reset bench.")
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    beats, resets = build(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "beats.hex").write_text("".join(f"{beat.word():034x}\n" for beat in beats))
    (arguments.out / "pairs.hex").write_text("".join(f"{beat.expected():048x}\n" for beat in beats))
    (arguments.out / "resets.hex").write_text(
        "".join(f"{beat:04x}{mode:x}{length:x}\n" for beat, mode, length in resets))
    counts = (len(beats), len(resets), BACK_TO_BACK_BEATS, PRESSURE_BEATS)
    (arguments.out / "counts.hex").write_text("".join(f"{count:08x}\n" for count in counts))

    records = sum(bin(beat.mask).count("1") for beat in beats if not beat.command)
    print(f"{len(beats)} beats, {records} records, {len(resets)} resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
