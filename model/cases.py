import argparse
import sys
from pathlib import Path

from .constants import EXTENT_SLOTS, MAX_DATA_WORDS, MAX_SECTORS, MIN_MATCH, SECTOR_BYTES, WINDOW_BYTES
from .data import Random, extent_data, phrase_data, seed_of
from .expected import expect
from .frames import open_payload, split_data
from .lz import (
    Token, compress, decompress, decompress_extent, encode_tokens, length_field, parse_tokens,
    raw_token,
)
from .apptag import entry_word
from .pi import good_field, protection_field, reference_tag
from .stimulus import (
    GENERATED, Extent, Frame, Injection, Resync, Stimulus, Stray, Sync, TableWrite, write_expected,
    write_stimulus,
)

CASES = {}


def case(name, long=False):
    def register(function):
        CASES[name] = (function, long)
        return function
    return register


class Builder:
    def __init__(self, name, long):
        self.name = name
        self.long = long
        self.random = Random(seed_of(name))
        self.items = []
        self.tag = 0x0100 + (seed_of(name) % 0x7E) * 0x100

    def new_tag(self):
        self.tag = (self.tag + 1) & 0xFFFF
        return self.tag

    def extent(self, sectors, stream, data=None, stored=False, tag=None, start_lba=None,
               fields=None, frame_words=MAX_DATA_WORDS, application_tag=None, volume=None):
        random = self.random
        tag = self.new_tag() if tag is None else tag
        if start_lba is None:
            start_lba = random.below(2**40)
        if application_tag is None:
            application_tag = random.below(0xFFFF)
        if data is None:
            data = decompress_extent(stream, sectors, stored).output
        data = bytes(data) + bytes(sectors * SECTOR_BYTES - len(data))
        if fields is None:
            fields = [good_field(data[index * SECTOR_BYTES:(index + 1) * SECTOR_BYTES], start_lba,
                                 index, application_tag) for index in range(sectors)]
        if volume is None:
            volume = random.below(0x10000)
        payload = open_payload(start_lba, sectors, len(stream), stored, volume, fields)
        frames = [Frame("open", payload)]
        chunks = split_data(stream, frame_words)
        for index, words in enumerate(chunks):
            frames.append(Frame("data", words, last=index == len(chunks) - 1))
        extent = Extent(tag, frames)
        self.items.append(extent)
        return extent

    def compressed(self, sectors, ratio, **options):
        data = extent_data(self.random, sectors, ratio)
        return self.extent(sectors, compress(data), data, **options)

    def stored(self, sectors, **options):
        data = self.random.bytes(sectors * SECTOR_BYTES)
        return self.extent(sectors, data, data, stored=True, **options)

    def sync(self):
        self.items.append(Sync())

    def table(self, volume, tag, mask, injection=None):
        self.items.append(TableWrite(volume, entry_word(tag, mask), injection))

    def tagged(self, volume, tags, ratio=2, stored=False, errors=None):
        # one sector for every stored application tag, errors XORed into the named fields
        sectors = len(tags)
        if stored:
            data = self.random.bytes(sectors * SECTOR_BYTES)
        elif ratio is None:
            data = repeated_phrase(self.random, sectors)
        else:
            data = extent_data(self.random, sectors, ratio)
        start_lba = self.random.below(2**40)
        errors = errors or {}
        fields = [good_field(data[index * SECTOR_BYTES:(index + 1) * SECTOR_BYTES], start_lba, index, tag)
                  ^ errors.get(index, 0) for index, tag in enumerate(tags)]
        stream = data if stored else compress(data)
        return self.extent(sectors, stream, data, stored=stored, start_lba=start_lba, fields=fields,
                           volume=volume)

    def stimulus(self):
        return Stimulus(self.name, self.long, self.items)


def tokens_for(data):
    # tokens of the compressor, with the closing literals handed to the next token
    tokens = parse_tokens(compress(data))
    return tokens[:-1], tokens[-1].literals


def check_tokens(tokens, size):
    stream = encode_tokens(tokens)
    decoded = decompress(stream, size)
    assert decoded.ok, decoded.detail
    return stream


# ratio streams

@case("ratio_stored")
def ratio_stored(builder):
    builder.stored(1)
    builder.stored(2)


@case("ratio_1to1")
def ratio_1to1(builder):
    builder.compressed(2, 1.05)


@case("ratio_2to1")
def ratio_2to1(builder):
    builder.compressed(4, 2)
    builder.compressed(1, 2)


@case("ratio_3to1")
def ratio_3to1(builder):
    builder.compressed(3, 3)
    builder.compressed(1, 3)


@case("ratio_4to1")
def ratio_4to1(builder):
    builder.compressed(4, 4)
    builder.compressed(2, 4)


def six_byte_tokens(random, sectors):
    size = sectors * SECTOR_BYTES
    tokens = [Token(random.bytes(1000), 1000, 6)]
    count = (size - 1006 - 1) // 6
    tokens += [Token(b"", 1000, 6)] * count
    tokens.append(Token(random.bytes(size - 1006 - 6 * count)))
    return check_tokens(tokens, size)


def mixed_tokens(random, sectors, lead=2000):
    # two tokens of (1 literal, 4-byte match) for every three of (1 literal, 9-byte match)
    size = sectors * SECTOR_BYTES
    tokens = [Token(random.bytes(lead), random.between(65, lead), 4)]
    produced = lead + 4
    pattern = [4, 9, 9, 4, 9]
    index = 0
    while produced + 10 < size - 1:
        length = pattern[index % len(pattern)]
        index += 1
        distance = random.between(65, min(produced, WINDOW_BYTES))
        tokens.append(Token(random.bytes(1), distance, length))
        produced += 1 + length
    tokens.append(Token(random.bytes(size - produced)))
    return check_tokens(tokens, size)


@case("tokens6")
def tokens6(builder):
    builder.extent(4, six_byte_tokens(builder.random, 4))


@case("tokens_mix")
def tokens_mix(builder):
    builder.extent(4, mixed_tokens(builder.random, 4))


# match distances

def distance_tokens(random, sectors, distances, lengths, lead):
    size = sectors * SECTOR_BYTES
    tokens, pending = tokens_for(lead)
    produced = len(lead) - len(pending)
    step = 0
    for distance in distances:
        for length in lengths:
            literals = pending + random.bytes(step % 8)
            step += 3
            if produced + len(literals) + length >= size:
                break
            tokens.append(Token(literals, distance, length))
            produced += len(literals) + length
            pending = b""
    tokens.append(Token(pending + random.bytes(size - produced - len(pending))))
    return check_tokens(tokens, size)


STRADDLING = [4, 5, 7, 8, 9, 12, 15, 16, 17, 23, 24, 25, 31, 32, 33, 63, 64, 65, 100]


@case("distances")
def distances(builder):
    random = builder.random
    short = list(range(1, 9)) + [63, 64, 65]
    builder.extent(3, distance_tokens(random, 3, short, STRADDLING, phrase_data(random, 200, 0.3)))
    lead = phrase_data(random, WINDOW_BYTES + 40, 0.3)
    far = [WINDOW_BYTES, WINDOW_BYTES - 1, WINDOW_BYTES, 8192, WINDOW_BYTES]
    builder.extent(5, distance_tokens(random, 5, far, STRADDLING, lead))


# decode errors

def valid_prefix(random, size):
    tokens, pending = tokens_for(phrase_data(random, size, 0.3))
    return encode_tokens(tokens), pending


def filler(random):
    return compress(phrase_data(random, 3000, 0.3))


def decode_stream(random, detail, sectors=2):
    # Sector 0 and 100 bytes of sector 1 decode, then the fault follows. Only
    # the overruns (details 3 and 4) could complete sector 1, and they are
    # checked before any of their bytes are output.
    size = sectors * SECTOR_BYTES
    head, pending = valid_prefix(random, SECTOR_BYTES + 100)
    produced = SECTOR_BYTES + 100 - len(pending)
    if detail == 1:
        fault = raw_token(pending + random.bytes(3), 2, distance_field=0x4000 | 40)
    elif detail == 2:
        literals = pending + random.bytes(3)
        fault = raw_token(literals, 2, distance_field=produced + len(literals))
    elif detail == 3:
        length = size - produced + 5
        fault = raw_token(pending + random.bytes(length - len(pending)), 2, distance_field=40)
    elif detail == 4:
        length = size - produced - len(pending) + 1
        fault = raw_token(pending, 15, distance_field=99,
                          match_extension=length_field(length - MIN_MATCH)[1])
    elif detail == 5:
        fault = pending_literals(pending) + raw_token(
            random.bytes(40), 3, distance_field=40, literal_extension=[255] * 257 + [3])
    elif detail == 6:
        return head + raw_token(pending + random.bytes(20), 0, literal_length=len(pending) + 50)
    elif detail == 7:
        tokens, pending = tokens_for(phrase_data(random, size - 40, 0.3))
        tokens.append(Token(pending, 30, 40))
        assert sum(len(token.literals) + token.length for token in tokens) == size
        return encode_tokens(tokens) + raw_token(b"A")
    elif detail == 8:
        return head + raw_token(pending)
    else:
        raise ValueError(detail)
    return head + fault + filler(random)


def pending_literals(pending):
    # close the prefix with a token that carries its literals and a short match
    return raw_token(pending, 0, distance_field=7) if pending else b""


def register_decode(detail):
    @case(f"decode_{detail}")
    def decode_case(builder):
        random = builder.random
        if detail == 9:
            data = random.bytes(2 * SECTOR_BYTES)
            builder.extent(2, data[:-8], data, stored=True)
        else:
            stream = decode_stream(random, detail)
            decoded = decompress(stream, 2 * SECTOR_BYTES)
            assert decoded.detail == detail, (detail, decoded.detail)
            builder.extent(2, stream)
        builder.compressed(1, 2)


for _detail in range(1, 10):
    register_decode(_detail)


@case("end_after_match")
def end_after_match(builder):
    random = builder.random
    tokens, pending = tokens_for(phrase_data(random, SECTOR_BYTES - 24, 0.4))
    tokens.append(Token(pending, 500, 24))
    builder.extent(1, check_tokens(tokens, SECTOR_BYTES))


# extent sizes and lanes

@case("extent_sizes")
def extent_sizes(builder):
    builder.compressed(1, 3)
    builder.compressed(16, 4)


@case("lanes_twelve")
def lanes_twelve(builder):
    for _ in range(14):
        builder.compressed(1, 2)


def similar_sectors(random, sectors):
    # every sector is the one before it with a few bytes changed, so the extent compresses far
    data = bytearray(phrase_data(random, SECTOR_BYTES, 0.5))
    for _ in range(1, sectors):
        sector = bytearray(data[-SECTOR_BYTES:])
        for _ in range(24):
            sector[random.below(SECTOR_BYTES)] = random.below(256)
        data += sector
    return bytes(data)


@case("queued_sixteen")
def queued_sixteen(builder):
    # Every OPEN goes out before any DATA frame, and the dispatcher fills the
    # empty lanes in order first, so the seventh extent queues behind the first.
    for index in range(7):
        sectors = 16 if index in (0, 6) else 1
        data = similar_sectors(builder.random, sectors)
        builder.extent(sectors, compress(data), data)


@case("frame_sizes")
def frame_sizes(builder):
    data = extent_data(builder.random, 2, 2)
    stream = compress(data)
    words = (len(stream) + 7) // 8
    sizes = [1, 2, 127, 128, 1, 2]
    while words - sum(sizes) > MAX_DATA_WORDS:
        sizes.append(MAX_DATA_WORDS)
    sizes.append(words - sum(sizes))
    assert sizes[-1] >= 1
    builder.extent(2, stream, data, frame_words=sizes)


@case("pi_mismatch")
def pi_mismatch(builder):
    data = extent_data(builder.random, 4, 2)
    start_lba = 0x0000_0001_FFFF_FFFE
    sector = [data[index * SECTOR_BYTES:(index + 1) * SECTOR_BYTES] for index in range(4)]
    fields = [
        good_field(sector[0], start_lba, 0, 0xFFFF),
        good_field(sector[1], start_lba, 1, 0x1234) ^ (1 << 48),
        protection_field(good_field(sector[2], start_lba, 2) >> 48, 0x0042, 0x0000_0001),
        protection_field(0xFFFF, 0xFFFF, 0xFFFF_FFFF),
    ]
    builder.extent(4, compress(data), data, start_lba=start_lba, fields=fields)
    assert reference_tag(start_lba, 2) == 0


# link faults

@case("crc_last_data")
def crc_last_data(builder):
    extent = builder.compressed(2, 2)
    extent.frames[-1].flips.append((5, 17))
    builder.sync()
    builder.compressed(1, 2)


@case("crc_open")
def crc_open(builder):
    extent = builder.compressed(2, 2)
    extent.frames[0].flips.append((6, 0))
    builder.sync()
    again = Extent(extent.tag, [Frame(frame.kind, frame.words, frame.last) for frame in extent.frames])
    builder.items.append(again)


@case("sequence_gap")
def sequence_gap(builder):
    extent = builder.compressed(4, 2)
    assert len(extent.data_frames) >= 7
    extent.data_frames[5].gap = True
    builder.sync()
    builder.compressed(1, 2)


@case("unknown_tag")
def unknown_tag(builder):
    builder.compressed(2, 2)
    stray = builder.new_tag()
    builder.items.append(Stray(stray, [builder.random.next64() for _ in range(16)]))
    builder.sync()
    builder.compressed(1, 2, tag=stray)


@case("beyond_credit")
def beyond_credit(builder):
    # Full frames sent back to back outrun the engine at 4:1 by three times,
    # so a frame beyond the four that the staging FIFO holds is certain.
    extent = builder.compressed(16, 4)
    assert len(extent.data_frames) >= 12
    for frame in extent.data_frames:
        frame.nocredit = True
    builder.sync()
    builder.compressed(1, 2)


@case("resync")
def resync(builder):
    extent = builder.compressed(4, 2)
    assert len(extent.data_frames) >= 7
    extent.data_frames[4].resync = True
    builder.sync()
    builder.compressed(1, 2)
    builder.sync()
    builder.items.append(Resync())
    builder.sync()
    builder.compressed(1, 2)


@case("tag_reuse")
def tag_reuse(builder):
    random = builder.random
    stream = raw_token(random.bytes(150), 2, distance_field=300)
    stream += compress(phrase_data(random, 4 * SECTOR_BYTES, 0.05))
    assert decompress(stream, 4 * SECTOR_BYTES).detail == 2
    extent = builder.extent(4, stream)
    assert len(extent.data_frames) >= 8
    builder.compressed(1, 2, tag=extent.tag)


# window ECC

def window_read_tokens(random, sectors):
    # Word 100 (bytes 800 to 807) is read exactly once, by the match that
    # starts sector 1. Every later match reads from 2,048 bytes back or less,
    # so no other window read comes near it.
    size = sectors * SECTOR_BYTES
    tokens = [Token(random.bytes(SECTOR_BYTES), SECTOR_BYTES - 784, 32)]
    produced = SECTOR_BYTES + 32
    while produced + 60 < size:
        literals = random.bytes(random.between(1, 12))
        length = random.between(4, 40)
        tokens.append(Token(literals, random.between(65, 2048), length))
        produced += len(literals) + length
    tokens.append(Token(random.bytes(size - produced)))
    return check_tokens(tokens, size)


@case("window_double")
def window_double(builder):
    extent = builder.extent(4, window_read_tokens(builder.random, 4))
    extent.injections.append(Injection(800, SECTOR_BYTES, 0b11))
    builder.sync()
    builder.compressed(1, 2)


@case("window_single")
def window_single(builder):
    extent = builder.extent(4, window_read_tokens(builder.random, 4))
    extent.injections.append(Injection(800, SECTOR_BYTES, 0b01))


# application-tag check

def repeated_phrase(random, sectors):
    # a 48-byte phrase repeated, a few frames of stream for a sector, so that bursts of OPENs stay small
    phrase = random.bytes(48)
    return (phrase * (sectors * SECTOR_BYTES // 48 + 1))[:sectors * SECTOR_BYTES]


GUARD_ERROR = 1 << 48
REFERENCE_ERROR = 1


@case("apptag_masked_unmasked")
def apptag_masked_unmasked(builder):
    # two volumes with complementary masks, every tag bit flipped once, and
    # eight extents so that two of them wait in the second stash slot of a lane
    expected = 0x5A3C
    builder.table(0x11, expected, 0x0FF0)
    builder.table(0x12, expected, 0xF00F)
    one_bit = [expected ^ (1 << bit) for bit in range(16)]
    builder.tagged(0x11, one_bit, ratio=None)
    builder.tagged(0x12, one_bit, ratio=None)
    pattern = [expected, expected ^ 0x0010, expected ^ 0x8001, expected ^ 0x0801]
    for index in range(6):
        builder.tagged(0x11 if index % 2 == 0 else 0x12, pattern, ratio=2 if index < 2 else None)


@case("apptag_mask_zero")
def apptag_mask_zero(builder):
    random = builder.random
    builder.table(0x20, 0x1234, 0x0000)
    builder.table(0x21, 0x0000, 0x0000)
    builder.tagged(0x20, [random.below(0x10000) for _ in range(4)])
    builder.tagged(0x21, [0xFFFF, 0x1234, 0x0000, 0xA5A5])
    builder.tagged(0x22, [random.below(0x10000) for _ in range(2)])
    builder.tagged(0x20, [0xEDCB, 0x1234, 0x0000], errors={1: GUARD_ERROR, 2: REFERENCE_ERROR})


@case("apptag_exact")
def apptag_exact(builder):
    builder.table(0x30, 0xBEEF, 0xFFFF)
    builder.tagged(0x30, [0xBEEF] * 16, ratio=4)
    builder.tagged(0x30, [0xBEEF, 0xBEEF, 0xBEEE, 0xBEEF], errors={1: REFERENCE_ERROR})
    builder.tagged(0x30, [0xBEEF ^ 0x8000], errors={0: GUARD_ERROR})
    builder.tagged(0x30, [0xBEEF, 0xBEEF], stored=True)


@case("apptag_escape")
def apptag_escape(builder):
    builder.table(0x40, 0x1234, 0xFFFF)
    builder.table(0x41, 0xFFFF, 0xFFFF)
    builder.table(0x42, 0xFFFF, 0x00FF)
    builder.tagged(0x40, [0xFFFF, 0x1234])
    builder.tagged(0x41, [0xFFFF, 0x7FFF, 0xFFFE, 0x0000])
    builder.tagged(0x42, [0x12FF, 0xFF00])
    data = extent_data(builder.random, 1, 2)
    escape = protection_field(0xFFFF, 0xFFFF, 0xFFFF_FFFF)
    builder.extent(1, compress(data), data, fields=[escape], volume=0x40)


@case("apptag_unchecked")
def apptag_unchecked(builder):
    # 256 and 511 would reach entries 0 and 255 if the volume number were cut to eight bits
    builder.table(0x00, 0x0001, 0xFFFF)
    builder.table(0xFF, 0x0001, 0xFFFF)
    builder.tagged(0xFF, [0x0002, 0x0001])
    builder.tagged(0x00, [0x0002])
    for volume in (0x100, 0x1FF, 0x12C, 0xFFFF):
        builder.tagged(volume, [0x0002, 0xFFFF])


@case("apptag_table_parity")
def apptag_table_parity(builder):
    # each sector carries the tag as the flip leaves it stored, so only the parity check fails it
    builder.table(0x52, 0x00C3, 0xFFFF)
    builder.table(0x50, 0x1357, 0xFFFF, "single")
    builder.table(0x51, 0x2468, 0xFFFF, "double")
    builder.tagged(0x50, [0x1356, 0x1356])
    builder.tagged(0x51, [0x2569])
    builder.tagged(0x52, [0x00C3, 0x00C2])
    builder.tagged(0x50, [0x1356])
    builder.sync()
    builder.table(0x50, 0x1357, 0xFFFF)
    builder.tagged(0x50, [0x1357, 0x1356])


@case("apptag_table_write")
def apptag_table_write(builder):
    # the first extent decodes for long after the entry changes, and keeps the answer of its OPEN
    builder.table(0x60, 0x1111, 0xFFFF)
    builder.tagged(0x60, [0x1111] * 16, ratio=4)
    builder.table(0x60, 0x2222, 0xFFFF)
    builder.tagged(0x60, [0x2222, 0x1111])
    builder.tagged(0x61, [0x3333])


BURST_VOLUMES = [0x80, 0x180, 0x81, 0x80, 0x82, 0x1FF, 0x80, 0x81, 0x180, 0x80, 0x82, 0x80]


def burst_tables(builder):
    # every sector carries 0x0081, so volume 0x80 fails it and every other volume passes it
    builder.table(0x80, 0x00F0, 0xFFFF)
    builder.table(0x81, 0x0081, 0xFFFF)
    builder.table(0x82, 0x0000, 0x0000)


def burst_group(builder, rotation):
    for index in range(EXTENT_SLOTS):
        volume = BURST_VOLUMES[(index + rotation) % len(BURST_VOLUMES)]
        builder.tagged(volume, [0x0081], ratio=None)


@case("apptag_epoch_lookup")
def apptag_epoch_lookup(builder):
    burst_tables(builder)
    for index in range(8):
        builder.tagged(BURST_VOLUMES[index], [0x0081], ratio=None)
    builder.items[-1].frames[0].resync = True
    builder.sync()
    burst_group(builder, 1)


@case("apptag_burst")
def apptag_burst(builder):
    burst_tables(builder)
    for group in range(6):
        if group:
            builder.sync()
        burst_group(builder, group)


# traffic of the scenarios made from the lookup model's counterexamples; volume 3 keeps a zero entry,
# volume 9 compares every bit, volume 10 the low byte, and 300 has no entry

TAG_9 = 0x9009
TAG_10 = 0x00A0


def counterexample_tables(builder):
    builder.table(0x03, 0x0000, 0x0000)
    builder.table(0x09, TAG_9, 0xFFFF)
    builder.table(0x0A, TAG_10, 0x00FF)


def wrong_first(volume, sectors):
    expected = TAG_9 if volume == 0x09 else TAG_10
    return [expected ^ 0x0001] + [expected] * (sectors - 1)


@case("apptag_cycle")
def apptag_cycle(builder):
    # sector 1 fails under any mask, sector 2 differs only in the high byte, outside the mask of volume 10
    counterexample_tables(builder)
    expected = {0x09: TAG_9, 0x0A: TAG_10, 0x03: 0x5555, 300: 0x5555}
    for group in range(16):
        builder.sync()
        for volume in (0x09, 0x0A, 0x03, 300):
            tag = expected[volume]
            high = 0x0000 if volume == 0x09 else 0x3C00
            builder.tagged(volume, [tag, tag ^ 0x0010, tag ^ high, tag], ratio=None)


@case("apptag_alternate")
def apptag_alternate(builder):
    counterexample_tables(builder)
    for group in range(5):
        builder.sync()
        for index in range(EXTENT_SLOTS):
            builder.tagged(0x03 if index % 2 == 0 else 0x09, [TAG_9 ^ 0x0100], ratio=None)


@case("apptag_pairs")
def apptag_pairs(builder):
    counterexample_tables(builder)
    for pair in range(6):
        builder.sync()
        builder.tagged(0x03, [0x1234], ratio=None)
        builder.sync()
        builder.tagged(0x09, wrong_first(0x09, 2), ratio=None)


@case("apptag_queue")
def apptag_queue(builder):
    counterexample_tables(builder)
    builder.sync()
    for index in range(EXTENT_SLOTS - 1):
        builder.tagged(0x03 if index % 2 == 0 else 0x09, [TAG_9 ^ 0x0002], ratio=None)
    builder.tagged(0x0A, wrong_first(0x0A, 2), ratio=None)
    builder.sync()
    for lane in range(6):
        builder.tagged(0x0A, wrong_first(0x0A, 2), ratio=None)


@case("apptag_long_open")
def apptag_long_open(builder):
    counterexample_tables(builder)
    for run in range(2):
        builder.sync()
        builder.tagged(300, [0x0300 + index for index in range(16)], ratio=None)
        builder.sync()
        builder.tagged(0x09, wrong_first(0x09, 2), ratio=None)


@case("apptag_idle_open")
def apptag_idle_open(builder):
    counterexample_tables(builder)
    for attempt in range(4):
        builder.sync()
        builder.tagged(0x09, wrong_first(0x09, 2), ratio=None)


@case("apptag_crc_lookup")
def apptag_crc_lookup(builder):
    # the DATA frame goes without a credit, right behind its OPEN, and arrives with a CRC error
    counterexample_tables(builder)
    for attempt in range(3):
        builder.sync()
        extent = builder.tagged(0x09, wrong_first(0x09, 2), ratio=None)
        extent.data_frames[0].nocredit = True
        extent.data_frames[0].flips.append((3, 9))
        builder.sync()
        builder.tagged(0x09, wrong_first(0x09, 1), ratio=None)


@case("small_extents")
def small_extents(builder):
    # One-sector extents, then sizes of one to six sectors. The ASIC opens twelve at once, so every lane
    # holds a queued extent behind its running one. Volumes 0x70 and 0x71 are written, 0x72 keeps its
    # empty entry and 0x1F0 is outside the table. Every fifth extent carries a wrong tag in its first
    # sector, which only the full mask of volume 0x70 sees.
    builder.table(0x70, 0x7070, 0xFFFF)
    builder.table(0x71, 0x0071, 0x00FF)
    expected = {0x70: 0x7070, 0x71: 0xA571, 0x72: 0x1234, 0x1F0: 0x4321}
    volumes = list(expected)
    for index in range(40):
        sectors = 1 if index < 24 else builder.random.between(1, 6)
        volume = volumes[index % len(volumes)]
        tags = [expected[volume]] * sectors
        if index % 5 == 4:
            tags[0] ^= 0x0100
        builder.tagged(volume, tags, ratio=2 if index % 8 == 1 else None)


# rate runs

RATE_EXTENTS = 24


def every_volume(builder):
    # every table entry written, so that every OPEN of the run takes a lookup; the tags differ from
    # the entries in masked-out bits only
    entries = []
    for volume in range(256):
        tag = builder.random.below(0x10000)
        mask = 1 + builder.random.below(0xFFFF)
        builder.table(volume, tag, mask)
        entries.append((tag, mask))

    def options():
        volume = builder.random.below(256)
        tag, mask = entries[volume]
        return {"volume": volume, "application_tag": tag ^ (builder.random.below(0x10000) & ~mask & 0xFFFF)}
    return options


@case("rate_stored", long=True)
def rate_stored(builder):
    checked = every_volume(builder)
    for _ in range(RATE_EXTENTS):
        builder.stored(16, **checked())


def register_rate(ratio):
    @case(f"rate_{ratio}to1", long=True)
    def rate_case(builder):
        checked = every_volume(builder)
        for _ in range(RATE_EXTENTS):
            builder.compressed(16, ratio, **checked())


for _ratio in (2, 3, 4):
    register_rate(_ratio)


@case("rate_tokens6", long=True)
def rate_tokens6(builder):
    checked = every_volume(builder)
    for _ in range(RATE_EXTENTS):
        builder.extent(16, six_byte_tokens(builder.random, 16), **checked())


@case("rate_tokens_mix", long=True)
def rate_tokens_mix(builder):
    checked = every_volume(builder)
    for _ in range(RATE_EXTENTS):
        builder.extent(16, mixed_tokens(builder.random, 16), **checked())


# rate runs by extent size, each about as long as the 16-sector runs

RATE_SECTORS = RATE_EXTENTS * MAX_SECTORS
MIXED_LEAD = 125


def rate_sizes(builder, sectors):
    if sectors is not None:
        return [sectors] * (RATE_SECTORS // sectors)
    sizes = []
    while sum(sizes) < RATE_SECTORS:
        sizes.append(builder.random.between(1, MAX_SECTORS))
    return sizes


def register_sized_rate(stream, sectors):
    size_name = "mixed_sizes" if sectors is None else f"s{sectors}"

    @case(f"rate_{stream}_{size_name}", long=True)
    def sized_rate_case(builder):
        checked = every_volume(builder)
        for extent_sectors in rate_sizes(builder, sectors):
            if stream == "stored":
                builder.stored(extent_sectors, **checked())
            elif stream == "tokens_mix":
                # a literal lead in proportion to the extent keeps the stream at 2:1 for every size
                tokens = mixed_tokens(builder.random, extent_sectors, MIXED_LEAD * extent_sectors)
                builder.extent(extent_sectors, tokens, **checked())
            else:
                builder.compressed(extent_sectors, int(stream[0]), **checked())


for _stream in ("2to1", "4to1", "tokens_mix", "stored"):
    for _sectors in (1, 2, 4, 8, None):
        register_sized_rate(_stream, _sectors)


# output

def build(name):
    function, long = CASES[name]
    builder = Builder(name, long)
    function(builder)
    stimulus = builder.stimulus()
    return stimulus, expect(stimulus)


def write(out, names):
    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        stimulus, expected = build(name)
        (out / f"{name}.stim").write_text(write_stimulus(stimulus))
        (out / f"{name}.exp").write_text(write_expected(expected))
    index = [GENERATED] + [f"case {name} {'long' if CASES[name][1] else 'short'}" for name in CASES]
    (out / "index.txt").write_text("\n".join(index) + "\n")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--only", nargs="*", help="write these cases and the index only")
    parser.add_argument("--short", action="store_true", help="write the short cases and the index only")
    options = parser.parse_args(arguments)
    names = list(CASES)
    if options.short:
        names = [name for name in names if not CASES[name][1]]
    if options.only:
        unknown = set(options.only) - set(CASES)
        if unknown:
            parser.error(f"unknown cases: {', '.join(sorted(unknown))}")
        names = options.only
    write(options.out, names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
