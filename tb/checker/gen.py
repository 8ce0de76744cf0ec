#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

SECTOR_WORDS = 512

OP_WORD, OP_BEGIN, OP_END = 0, 1, 2
OP_STASH, OP_RESET, OP_MODE, OP_DRAIN, OP_FINISH = 4, 5, 6, 8, 15

LW_DATA, LW_PI, LW_STATUS, LW_END = 0, 1, 2, 3
MARK_RESET, MARK_COUNTS = 8, 9

ST_GUARD, ST_REFTAG, ST_ECC = 1, 2, 4

END_OK, END_DECODE, END_ABORT = 0, 1, 3
DET_LITERAL_OVER, DET_EPOCH = 3, 12

MASK64 = (1 << 64) - 1


def crc16_t10dif(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8BB7) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def guard_of(words):
    return crc16_t10dif(b"".join(w.to_bytes(8, "little") for w in words))


def pack_desc(tag, epoch, lba, sectors, slot):
    compressed = sectors * 4096
    return (tag << 96) | (epoch << 88) | (lba << 24) | (sectors << 19) | (compressed << 2) | slot


class Bench:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.stimulus = []
        self.expected = []
        self.corrected = 0
        self.uncorrectable = 0

    def record(self, op, data=0, desc=0, mask=0, addr=0, aux=0, status=0, detail=0, flags=0):
        value = op
        for field, width in ((flags, 4), (status, 8), (detail, 8), (aux, 16), (addr, 8),
                             (mask, 72), (desc, 112), (data, 64)):
            value = (value << width) | field
        self.stimulus.append(value)

    def expect(self, kind, data, slot=0):
        self.expected.append((slot << 72) | (kind << 64) | (data & MASK64))

    def mode(self, valid_percent, full_percent, full_burst=1):
        self.record(OP_MODE, aux=valid_percent, status=full_percent, detail=full_burst)

    def sector_words(self, style):
        if style == "zero":
            return [0] * SECTOR_WORDS
        if style == "ones":
            return [MASK64] * SECTOR_WORDS
        return [self.random.getrandbits(64) for _ in range(SECTOR_WORDS)]

    def extent(self, tag, epoch, lba, slot, sectors, end_status=END_OK, end_detail=0,
               partial_words=0, partial_poison=(), reset_after_partial=False):
        self.record(OP_BEGIN, desc=pack_desc(tag, epoch, lba, len(sectors), slot))
        for index, sector in enumerate(sectors):
            words = self.sector_words(sector.get("style", "random"))
            guard = guard_of(words)
            reftag = (lba + index) & 0xFFFFFFFF
            app = sector.get("app", self.random.getrandbits(16))
            stored = (((guard ^ sector.get("guard_xor", 0)) << 48) | (app << 32)
                      | (reftag ^ sector.get("reftag_xor", 0)))
            flips = sector.get("stash_flips", [])
            mask = sum(1 << bit for bit in flips)
            self.record(OP_STASH, addr=(slot << 4) | index, data=stored, mask=mask)

            as_read = stored
            ecc = 0
            if len(flips) == 1:
                self.corrected += 1
            elif len(flips) == 2:
                self.uncorrectable += 1
                as_read = stored ^ (mask & MASK64)
                ecc = ST_ECC
            poison = set(sector.get("poison", ()))
            for number, word in enumerate(words):
                self.record(OP_WORD, data=word, flags=int(number in poison))
                self.expect(LW_DATA, word, slot)

            status = ecc | (ST_ECC if poison else 0)
            if (as_read >> 48) != guard:
                status |= ST_GUARD
            if (as_read & 0xFFFFFFFF) != reftag:
                status |= ST_REFTAG
            self.expect(LW_PI, as_read, slot)
            self.expect(LW_STATUS, status | (index << 8) | (tag << 16) | (guard << 32) | (epoch << 48), slot)

        for number in range(partial_words):
            word = self.random.getrandbits(64)
            self.record(OP_WORD, data=word, flags=int(number in partial_poison))
            self.expect(LW_DATA, word, slot)
        if reset_after_partial:
            self.record(OP_RESET, aux=4)
            self.expect(MARK_RESET, 0)
            return
        self.record(OP_END, status=end_status, detail=end_detail)
        self.expect(LW_END, end_status | (end_detail << 8) | (tag << 16) | (epoch << 48), slot)

    def finish(self):
        self.record(OP_DRAIN)
        self.expect(MARK_COUNTS, (self.corrected << 32) | self.uncorrectable)
        self.record(OP_FINISH)


def build(seed):
    bench = Bench(seed)

    # full rate, no back pressure
    bench.mode(100, 0)
    bench.extent(0x1234, 5, 0x0000_0010_0000_0100, 0, [{}, {}, {"style": "ones"}])

    # guard, reftag, poison and escape cases under random stalls
    bench.mode(70, 30)
    bench.extent(0x0BAD, 5, 0x0000_0000_0000_2000, 1, [
        {"guard_xor": 0x0001},
        {"reftag_xor": 0x8000_0000},
        {"poison": [77]},
        {"app": 0xFFFF, "guard_xor": 0xFFFF, "reftag_xor": 0x1},
        {"style": "zero"},
    ], end_status=END_DECODE, end_detail=DET_LITERAL_OVER)

    # end inside a sector with a poisoned word that must not leak
    bench.extent(0x00C0, 5, 0x40, 0, [{}], end_status=END_ABORT, end_detail=DET_EPOCH,
                 partial_words=200, partial_poison=(150,))
    bench.extent(0x00D0, 6, 0x80, 1, [])
    bench.extent(0x00E0, 6, 0x90, 0, [{}], end_status=END_ABORT, end_detail=DET_EPOCH)

    # stash errors: data bit, two application tag bits, two guard bits, check bit
    bench.mode(90, 20, 8)
    bench.extent(0x0EEC, 6, 0x1000, 1, [
        {"stash_flips": [5]},
        {"stash_flips": [40, 41]},
        {"stash_flips": [48, 49]},
        {"stash_flips": [66]},
    ])

    # heavy bursty back pressure, reference tag wrap, 16 sectors
    bench.mode(100, 85, 40)
    bench.extent(0xFFFF, 0xFF, 0x0000_0001_FFFF_FFF8, 0, [{} for _ in range(16)])

    # reset in mid-sector, then an extent from the first cycle after it
    bench.mode(100, 10)
    bench.extent(0x0A0A, 7, 0x300, 1, [{}], partial_words=100, reset_after_partial=True)
    bench.extent(0x0B0B, 8, 0x400, 0, [{"poison": [0]}, {"poison": [511]}])

    # bursty stalls, slot 1 after slot 0
    bench.mode(60, 50, 6)
    bench.extent(0x0C0C, 8, 0x500, 1, [{}, {}])
    bench.finish()
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    assert crc16_t10dif(b"123456789") == 0xD0DB

    bench = build(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "stimulus.hex").write_text("".join(f"{r:074x}\n" for r in bench.stimulus))
    (args.out / "expected.hex").write_text("".join(f"{r:020x}\n" for r in bench.expected))
    print(f"{len(bench.stimulus)} stimulus records, {len(bench.expected)} expected words")


if __name__ == "__main__":
    main()
