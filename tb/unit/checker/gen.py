#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.constants import (
    DET_NONE, DET_SHORT, DET_STORED_LENGTH, DET_TRAILING, DET_LITERAL_OVER, DET_WINDOW_ECC,
    END_DECODE, END_ECC, END_OK, LW_DATA, LW_END, LW_PI, LW_STATUS, SECTOR_BYTES, SECTOR_WORDS,
    ST_ECC, ST_GUARD, ST_REFTAG,
)
from model.data import Random, seed_of
from model.ecc import secded_encode
from model.frames import lane_end_word, lane_status_word
from model.pi import check_sector, good_field, protection_field, reference_tag

MASK64 = 2**64 - 1
RATE_MINIMUM = 1.85 / 8
UNBOUNDED = 1 << 30


class Extent:
    def __init__(self, random, sectors, slot=0, lba=None, words=None):
        self.tag = random.below(0x10000)
        self.epoch = random.below(0x100)
        self.lba = random.next64() if lba is None else lba
        self.sectors = sectors
        self.slot = slot
        self.data = random.bytes(sectors * SECTOR_BYTES)
        self.words = SECTOR_WORDS * sectors if words is None else words
        self.fields = [good_field(self.sector(index), self.lba, index, random.below(0x10000))
                       for index in range(sectors)]
        self.stash_flips = {}
        self.poisoned = set()
        self.status = END_OK
        self.detail = DET_NONE

    def sector(self, index):
        return self.data[index * SECTOR_BYTES:(index + 1) * SECTOR_BYTES]

    def word(self, index):
        return int.from_bytes(self.data[8 * index:8 * index + 8], "little")

    def fields_line(self):
        return (f"{self.tag:x} {self.epoch:x} {self.lba:x} {self.sectors:x} 0 0 {self.slot}")


class Group:
    def __init__(self, name, gaps=0, depth=UNBOUNDED, drain=1000, desc_mode=0):
        self.name = name
        self.settings = (gaps, depth, drain, desc_mode)
        self.actions = []
        self.expected = []
        self.stash = [0, 0, 0, 0]
        self.rate = None

    def write_stash(self, extent):
        for index, field in enumerate(extent.fields):
            word = secded_encode(field) ^ extent.stash_flips.get(index, 0)
            self.actions.append(f"stash {(extent.slot << 4) | index:x} {word:x}")

    def send(self, extent, words=None, between=None):
        # between maps a word index to actions placed before that word
        self.actions.append(f"begin {extent.fields_line()}")
        count = extent.words if words is None else words
        for index in range(count):
            for action in (between or {}).get(index, []):
                self.actions.append(action)
            self.actions.append(f"w {extent.word(index):x} {int(index in extent.poisoned)}")
        if words is None:
            self.actions.append(f"end {extent.status} {extent.detail}")

    def expect(self, extent, cut=False):
        lines = []
        for index in range(extent.words):
            lines.append((LW_DATA, extent.word(index), MASK64))
            if index % SECTOR_WORDS == SECTOR_WORDS - 1:
                lines += self.trailer(extent, index // SECTOR_WORDS)
        lines.append((LW_END, lane_end_word(extent.status, extent.detail, extent.tag, extent.epoch),
                      MASK64))
        for kind, data, mask in lines:
            self.expected.append(f"lane {kind} {data:x} {mask:x} {int(cut)} {extent.slot}")

    def trailer(self, extent, index):
        status, guard = check_sector(extent.sector(index), extent.fields[index], extent.lba, index)
        first = index * SECTOR_WORDS
        if any(first <= word < first + SECTOR_WORDS for word in extent.poisoned):
            status |= 1 << ST_ECC
        flips = extent.stash_flips.get(index, 0)
        field_mask = status_mask = MASK64
        if bin(flips).count("1") == 2:
            # the stored field cannot be trusted, so neither can its comparisons
            status |= 1 << ST_ECC
            field_mask = 0
            status_mask = MASK64 ^ ((1 << ST_GUARD) | (1 << ST_REFTAG))
        word = lane_status_word(status, index, extent.tag, guard, extent.epoch)
        return [(LW_PI, extent.fields[index], field_mask), (LW_STATUS, word, status_mask)]

    def command(self, text):
        self.actions.append(text)

    def finish(self):
        gaps, depth, drain, desc_mode = self.settings
        lines = [f"group {self.name} {gaps} {depth} {drain} {desc_mode}",
                 "ecc " + " ".join(str(value) for value in self.stash)]
        if self.rate:
            lines.append(f"rate {self.rate[0]} {int(self.rate[1] * 1000)}")
        return lines + self.actions + self.expected + ["endgroup"]


def single(group, extent):
    group.write_stash(extent)
    group.send(extent)
    group.expect(extent)
    return group


def group_good(random):
    return single(Group("good"), Extent(random, 2))


def group_guard(random):
    extent = Extent(random, 3)
    extent.fields[1] ^= 1 << 48
    extent.fields[2] ^= 0x8000 << 48
    return single(Group("guard_mismatch", gaps=100), extent)


def group_reftag(random):
    extent = Extent(random, 4)
    extent.fields[0] ^= 1
    extent.fields[2] ^= (1 << 48) | (1 << 31)
    # the T10 escape values disable neither check
    extent.fields[1] = protection_field(0xFFFF, 0xFFFF, 0xFFFF_FFFF)
    extent.fields[3] = protection_field(extent.fields[3] >> 48, 0xFFFF, reference_tag(extent.lba, 3))
    return single(Group("reftag_mismatch", gaps=100), extent)


def group_poison(random):
    extent = Extent(random, 3)
    extent.poisoned = {511, 700, 701}
    extent.status, extent.detail = END_ECC, DET_WINDOW_ECC
    return single(Group("poisoned_word", gaps=200), extent)


def group_stash(random):
    group = Group("stash_ecc", gaps=100)
    group.stash = [2, 2, 1, 1]
    extent = Extent(random, 3)
    extent.stash_flips = {0: (1 << 3) | (1 << 60), 1: 1 << 20, 2: 1 << 70}
    return single(group, extent)


def group_end_mid(random):
    group = Group("end_mid_sector", gaps=100)
    partial = Extent(random, 2, words=700)
    partial.status, partial.detail = END_DECODE, DET_LITERAL_OVER
    empty = Extent(random, 2, slot=1, words=0)
    empty.status, empty.detail = END_DECODE, DET_STORED_LENGTH
    boundary = Extent(random, 3, words=SECTOR_WORDS)
    boundary.status, boundary.detail = END_DECODE, DET_SHORT
    last = Extent(random, 1, slot=1)
    last.status, last.detail = END_DECODE, DET_TRAILING
    for extent in (partial, empty, boundary, last):
        single(group, extent)
    return group


def group_sixteen(random):
    extent = Extent(random, 16, lba=0x0000_00AB_FFFF_FFF9)
    assert reference_tag(extent.lba, 7) == 0
    extent.fields[12] ^= 1 << 31
    return single(Group("sixteen_wrap", gaps=50), extent)


def group_back_pressure(random, name, depth, drain, gaps):
    group = Group(name, gaps=gaps, depth=depth, drain=drain)
    extent = Extent(random, 4)
    extent.fields[2] ^= 1 << 50
    extent.poisoned = {3 * SECTOR_WORDS + 5}
    extent.status, extent.detail = END_ECC, DET_WINDOW_ECC
    single(group, extent)
    return single(group, Extent(random, 1, slot=1))


def group_two_slots(random):
    # the stash of the queued extent is written while the running one is checked
    group = Group("two_slots", gaps=100, depth=16, drain=700)
    first = Extent(random, 2, slot=0)
    second = Extent(random, 3, slot=1)
    third = Extent(random, 1, slot=0)
    group.write_stash(first)
    early = Group("scratch")
    early.write_stash(second)
    group.send(first, between={300: early.actions})
    group.expect(first)
    late = Group("scratch")
    late.write_stash(third)
    group.send(second, between={1000: late.actions})
    group.expect(second)
    group.send(third)
    group.expect(third)
    return group


def group_desc_mode(random):
    group = Group("desc_only_at_begin", gaps=100, desc_mode=1)
    first = Extent(random, 2)
    first.fields[1] ^= 1
    single(group, first)
    return single(group, Extent(random, 1, slot=1))


def group_reset(random):
    group = Group("reset_mid_extent", gaps=100, depth=64, drain=600)
    first = Extent(random, 3)
    after = Extent(random, 2, slot=1)
    group.write_stash(first)
    group.write_stash(after)
    group.send(first, words=900)
    group.expect(first, cut=True)
    group.command("waitwrites 700")
    group.command("reset 3")
    group.send(after)
    group.expect(after)
    return group


def group_rate(random):
    group = Group("rate")
    group.rate = ("checker_words", RATE_MINIMUM)
    return single(group, Extent(random, 16))


def build():
    random = Random(seed_of("unit checker"))
    return [group_good(random), group_guard(random), group_reftag(random), group_poison(random),
            group_stash(random), group_end_mid(random), group_sixteen(random),
            group_back_pressure(random, "back_pressure", 4, 300, 300),
            group_back_pressure(random, "back_pressure_hard", 1, 80, 0),
            group_two_slots(random),
            group_desc_mode(random), group_reset(random), group_rate(random)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--only", nargs="*", help="write these groups only")
    options = parser.parse_args()
    groups = build()
    if options.only:
        groups = [group for group in groups if group.name in options.only]
        if not groups:
            parser.error("no group matches")
    lines = []
    for group in groups:
        lines += group.finish()
    lines.append("finish")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(groups)} groups to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
