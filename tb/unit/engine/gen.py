#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.cases import (
    STRADDLING, decode_stream, distance_tokens, filler, mixed_tokens, six_byte_tokens, tokens_for,
)
from model.constants import (
    DET_EPOCH, DET_NONE, DET_SHORT, DET_STAGING_ECC, DET_TRUNCATED, DET_WINDOW_ECC, END_ABORT,
    END_DECODE, END_ECC, END_OK, MAX_DATA_WORDS, MIN_MATCH, SECTOR_BYTES, SECTOR_WORDS, WINDOW_BYTES,
)
from model.data import Random, extent_data, phrase_data, seed_of
from model.lz import (
    Token, compress, decompress, decompress_extent, encode_tokens, parse_tokens, raw_token,
)
from model.rate import stream_rate

NO_LIMIT = 65535
RATE_MINIMUM = 1.85
STORED_MINIMUM = 1.09
WINDOW_DOUBLE = 0b11
WINDOW_SINGLE = 0b01


class Extent:
    def __init__(self, random, sectors, stream, stored=False):
        self.tag = random.below(0x10000)
        self.epoch = random.below(0x100)
        self.lba = random.next64()
        self.sectors = sectors
        self.stream = bytes(stream)
        self.stored = stored
        self.compressed_bytes = len(stream)
        self.slot = 0
        padding = random.bytes(-len(self.stream) % 8)
        padded = self.stream + padding
        self.words = [int.from_bytes(padded[at:at + 8], "little") for at in range(0, len(padded), 8)]

    @property
    def size(self):
        return self.sectors * SECTOR_BYTES

    def fields(self):
        return (f"{self.tag:x} {self.epoch:x} {self.lba:x} {self.sectors:x} "
                f"{self.compressed_bytes:x} {int(self.stored)} {self.slot}")


class Group:
    def __init__(self, name, ready=1000, gaps=0):
        self.name = name
        self.ready = ready
        self.gaps = gaps
        self.actions = []
        self.expected = []
        self.ecc = [0, 0, 0, 0, 0, 0, 0, 0]
        self.rate = None
        self.next_slot = 0
        self.ends = 0

    # actions

    def open(self, extent):
        extent.slot = self.next_slot
        self.next_slot ^= 1
        self.actions.append(f"open {extent.fields()}")
        return extent

    def stage(self, extent, flips=None, closable=0, words=None):
        # frames after an early end are dropped whole, as the dispatcher closes a
        # tag between frames, and closable is the END count that closes this
        # extent, or zero for an extent that ends normally
        flips = flips or {}
        chosen = range(len(extent.words)) if words is None else words
        chosen = list(chosen)
        for start in range(0, len(chosen), MAX_DATA_WORDS):
            frame = chosen[start:start + MAX_DATA_WORDS]
            self.actions.append(f"frame {closable} {len(frame)}")
            for index in frame:
                word = extent.words[index]
                if index in flips:
                    self.actions.append(f"f {word:x} {flips[index]:x}")
                else:
                    self.actions.append(f"s {word:x}")

    def boundary(self, extent, marked=False):
        # a marked BOUNDARY carries the write pointer of the last mark
        self.actions.append(f"boundary {extent.slot} {int(marked)}")

    def command(self, text):
        self.actions.append(text)

    # expectations

    def expect(self, extent, status, detail, output, minimum, maximum, care=None, poison=None,
               cut=False):
        lines = [f"extent {extent.fields()} {minimum} {maximum} {status} {detail} {int(cut)}"]
        for index in range(maximum):
            chunk = output[8 * index:8 * index + 8]
            data = int.from_bytes(chunk + bytes(8 - len(chunk)), "little")
            mask = 0
            for byte in range(8):
                offset = 8 * index + byte
                if offset < len(output) and (care is None or care[offset]):
                    mask |= 1 << byte
            rule = 0 if poison is None else poison[index]
            lines.append(f"r {data:x} {mask:02x} {rule}")
        self.expected.extend(lines)
        if not cut:
            self.ends += 1

    def expect_model(self, extent, injections=None):
        decoded = decompress_extent(extent.stream, extent.sectors, extent.stored, injections)
        if decoded.ok:
            words = extent.size // 8
            self.expect(extent, END_OK, DET_NONE, decoded.output, words, words)
        else:
            minimum, maximum = error_bounds(len(decoded.output))
            self.expect(extent, END_DECODE, decoded.detail, decoded.output, minimum, maximum)
        return decoded

    def finish(self):
        lines = [f"group {self.name} {self.ready} {self.gaps}",
                 "ecc " + " ".join(str(value) for value in self.ecc)]
        if self.rate:
            lines.append(f"rate {self.rate[0]} {int(self.rate[1] * 1000)}")
        return lines + self.actions + self.expected + ["endgroup"]


def error_bounds(produced):
    # every sector that the model completes must be output, and the words of
    # the partial sector may stop anywhere short of completing it
    complete = produced // SECTOR_BYTES
    maximum = min((produced + 7) // 8, (complete + 1) * SECTOR_WORDS - 1)
    return complete * SECTOR_WORDS, max(maximum, complete * SECTOR_WORDS)


def pair(group, first, second, boundary_after_end=False):
    # first runs while second is queued behind it
    group.open(first)
    group.open(second)
    decoded = group.expect_model(first)
    closable = 0 if decoded.ok else group.ends
    group.stage(first, closable=closable)
    if closable and boundary_after_end:
        group.command(f"waitends {closable}")
    group.boundary(first)
    group.stage(second)
    group.boundary(second)
    group.expect_model(second)


def sequence(group, extents):
    # at most two extents on the lane, each staged after the one before it
    group.open(extents[0])
    if len(extents) > 1:
        group.open(extents[1])
    for index, extent in enumerate(extents):
        if index >= 2:
            group.command(f"waitends {index - 1}")
            group.open(extent)
        decoded = group.expect_model(extent)
        group.stage(extent, closable=0 if decoded.ok else group.ends)
        group.boundary(extent)


def good(random, sectors=1, ratio=2):
    data = extent_data(random, sectors, ratio)
    return Extent(random, sectors, compress(data))


# token streams

def random_tokens(random, sectors, distances, lengths):
    size = sectors * SECTOR_BYTES
    tokens = []
    produced = 0
    while True:
        literals = random.bytes(random.between(0 if produced else 1, 9))
        reach = produced + len(literals)
        usable = [distance for distance in distances if distance <= reach]
        distance = usable[random.below(len(usable))]
        if random.chance(0.5):
            length = lengths[random.below(len(lengths))]
        else:
            length = random.between(MIN_MATCH, 300)
        if reach + length + 1 > size:
            break
        tokens.append(Token(literals, distance, length))
        produced = reach + length
    tokens.append(Token(random.bytes(size - produced)))
    stream = encode_tokens(tokens)
    assert decompress(stream, size).ok
    return stream


def window_tokens(random, sectors):
    # only the match that starts sector 1 reads window word 0, and every later
    # match stays within 2,048 bytes, so word 0 is read exactly once
    size = sectors * SECTOR_BYTES
    tokens = [Token(random.bytes(SECTOR_BYTES), SECTOR_BYTES, 32)]
    produced = SECTOR_BYTES + 32
    while produced + 60 < size:
        literals = random.bytes(random.between(1, 12))
        length = random.between(4, 40)
        tokens.append(Token(literals, random.between(65, 2048), length))
        produced += len(literals) + length
    tokens.append(Token(random.bytes(size - produced)))
    stream = encode_tokens(tokens)
    assert decompress(stream, size).ok
    return stream


def taint(stream, size, poisoned):
    # bytes that derive from a poisoned byte through later matches
    marks = bytearray(size)
    for offset in poisoned:
        marks[offset] = 1
    position = 0
    for token in parse_tokens(stream):
        position += len(token.literals)
        for _ in range(token.length):
            marks[position] |= marks[position - token.distance]
            position += 1
    return marks


# groups

def group_basic(random):
    group = Group("basic", ready=700, gaps=200)
    pair(group, good(random, 4), good(random, 1))
    return group


def group_distances_short(random):
    group = Group("distances_short", ready=800, gaps=100)
    short = list(range(1, 9)) + [63, 64, 65]
    stream = distance_tokens(random, 3, short, STRADDLING, phrase_data(random, 200, 0.3))
    pair(group, Extent(random, 3, stream), good(random, 1))
    return group


def group_distances_far(random):
    group = Group("distances_far", ready=800, gaps=100)
    lead = phrase_data(random, WINDOW_BYTES + 40, 0.3)
    far = [WINDOW_BYTES, WINDOW_BYTES - 1, WINDOW_BYTES, 8192, WINDOW_BYTES]
    stream = distance_tokens(random, 5, far, STRADDLING, lead)
    pair(group, Extent(random, 5, stream), good(random, 1))
    return group


def group_distances_random(random):
    group = Group("distances_random", ready=900, gaps=50)
    distances = (list(range(1, 18)) + [31, 32, 33, 55, 56, 57, 63, 64, 65, 66, 100, 1000, 4095,
                                        8191, WINDOW_BYTES - 1, WINDOW_BYTES])
    first = Extent(random, 16, random_tokens(random, 16, distances, STRADDLING))
    second = Extent(random, 2, random_tokens(random, 2, distances, STRADDLING))
    pair(group, first, second)
    return group


def group_stored(random):
    group = Group("stored", ready=600, gaps=100)
    one = Extent(random, 1, random.bytes(SECTOR_BYTES), stored=True)
    sixteen = Extent(random, 16, random.bytes(16 * SECTOR_BYTES), stored=True)
    sequence(group, [one, sixteen, good(random, 1)])
    return group


def finish_single(group, extent):
    group.open(extent)
    group.expect_model(extent)
    group.stage(extent)
    group.boundary(extent)
    return group


def group_decode(random, detail):
    group = Group(f"decode_{detail}", ready=750, gaps=150)
    if detail == 9:
        data = random.bytes(2 * SECTOR_BYTES)
        first = Extent(random, 2, data[:-8], stored=True)
    else:
        stream = decode_stream(random, detail)
        assert decompress(stream, 2 * SECTOR_BYTES).detail == detail
        first = Extent(random, 2, stream)
    pair(group, first, good(random, 1), boundary_after_end=detail % 2 == 1)
    return group


def edge_cases(random):
    # (name, sectors, stream, detail) for the tie rules and limits of the format
    cases = []
    exact = raw_token(b"x", 15, distance_field=0, match_extension=[255] * 256 + [236])
    cases.append(("match_65535", 16, exact, DET_NONE))
    over = raw_token(b"x", 15, distance_field=0, match_extension=[255] * 256 + [237])
    cases.append(("match_65536", 16, over + filler(random), 5))
    literal = raw_token(random.bytes(20), 0, literal_extension=[255] * 256 + [241])
    cases.append(("literal_65536", 16, literal, 5))

    head, pending = tokens_for(phrase_data(random, 300, 0.3))
    head = encode_tokens(head)
    produced = 300 - len(pending)
    both = raw_token(pending + b"ab", 2, distance_field=0x8000 | 0x3FFF)
    cases.append(("reserved_and_range", 2, head + both + filler(random), 1))
    range_then_length = raw_token(pending + b"ab", 15, distance_field=produced + 100,
                                  match_extension=[255] * 300)
    cases.append(("range_before_length", 2, head + range_then_length, 2))
    reserved_then_length = raw_token(pending, 15, distance_field=0x4000,
                                     match_extension=[255] * 300)
    cases.append(("reserved_before_length", 2, head + reserved_then_length, 1))
    cases.append(("first_match", 1, raw_token(b"", 3, distance_field=0) + filler(random), 2))
    reach = produced + len(pending)
    cases.append(("range_by_one", 2, head + raw_token(pending, 1, distance_field=reach)
                  + filler(random), 2))
    cases.append(("range_exact", 1, head + raw_token(pending, 1, distance_field=reach - 1)
                  + raw_token(random.bytes(SECTOR_BYTES - produced - len(pending) - 5)), DET_NONE))

    cases.append(("end_in_distance", 1, head + raw_token(pending, 2) + b"\x05", 6))
    cases.append(("end_in_literal_ext", 1, head + raw_token(b"", 0, literal_extension=[255, 255]),
                  6))
    cases.append(("end_in_match_ext", 1, head + raw_token(pending, 15, distance_field=3,
                                                           match_extension=[255]), 6))
    cases.append(("last_match_code", 1, head + raw_token(pending + b"abc", 4), 6))
    long_literal = raw_token(random.bytes(4200), 0, literal_length=5000)
    cases.append(("truncated_after_sector", 2, long_literal, 6))

    tokens, tail = tokens_for(phrase_data(random, SECTOR_BYTES - 40, 0.3))
    tokens.append(Token(tail, 30, 40))
    complete = encode_tokens(tokens)
    cases.append(("end_after_match", 1, complete, DET_NONE))
    cases.append(("trailing_after_match", 1, complete + b"\x00", 7))
    cases.append(("short_after_match", 2, complete, 8))
    cases.append(("short_after_literal", 2, complete + raw_token(b"xyz"), 8))

    fill = raw_token(pending + random.bytes(SECTOR_BYTES - produced - len(pending) - 4), 0,
                     distance_field=200)
    cases.append(("match_fits", 1, head + fill, DET_NONE))
    cases.append(("match_over_by_one", 1, head + raw_token(
        pending + random.bytes(SECTOR_BYTES - produced - len(pending) - 4), 1, distance_field=200)
        + filler(random), 4))
    cases.append(("literal_over_by_one", 1, head + raw_token(
        pending + random.bytes(SECTOR_BYTES - produced - len(pending) + 1)) + filler(random), 3))
    return cases


def group_edges(random):
    groups = []
    for name, sectors, stream, detail in edge_cases(random):
        decoded = decompress(stream, sectors * SECTOR_BYTES)
        assert decoded.detail == detail, (name, decoded.detail, detail)
        group = Group(f"edge_{name}", ready=900, gaps=100)
        pair(group, Extent(random, sectors, stream), good(random, 1),
             boundary_after_end=len(groups) % 2 == 0)
        groups.append(group)
    return groups


def group_foreign_window(random):
    # the window still holds the first extent, which a match of the second must not reach
    group = Group("foreign_window", ready=1000, gaps=0)
    first = good(random, 2)
    second = Extent(random, 1, raw_token(random.bytes(50), 2, distance_field=99) + filler(random))
    pair(group, first, second)
    return group


def group_queued_pair(random):
    group = Group("queued_sixteen", ready=500, gaps=200)
    pair(group, good(random, 16, 3), good(random, 16, 2))
    return group


def group_early_end(random):
    # the first extent fails at its first match and leaves its staged words for
    # the BOUNDARY to discard, and a third extent opens once it has ended
    group = Group("early_end_discard", ready=800, gaps=100)
    stream = raw_token(random.bytes(100), 2, distance_field=150) + compress(
        extent_data(random, 4, 1.2))
    first = Extent(random, 4, stream)
    second = good(random, 2)
    third = good(random, 1)
    group.open(first)
    group.open(second)
    group.expect_model(first)
    group.stage(first, words=range(min(len(first.words), 400)))
    group.command("waitends 1")
    group.boundary(first)
    group.open(third)
    group.stage(second)
    group.boundary(second)
    group.stage(third)
    group.boundary(third)
    group.expect_model(second)
    group.expect_model(third)
    return group


def abort_expect(group, extent):
    output = decompress_extent(extent.stream, extent.sectors, extent.stored).output
    group.expect(extent, END_ABORT, DET_EPOCH, output, 0, extent.size // 8)


def group_late_boundary(random, failing):
    # the BOUNDARY reaches the engine after its END, with nothing left to
    # discard and the first words of the queued extent already staged
    name = "late_boundary_error" if failing else "late_boundary_ok"
    group = Group(name, ready=1000, gaps=0)
    if failing:
        tokens, pending = tokens_for(phrase_data(random, SECTOR_BYTES - 40, 0.3))
        tokens.append(Token(pending, 30, 40))
        first = Extent(random, 2, encode_tokens(tokens))
    else:
        first = good(random, 1)
    second = good(random, 1)
    group.open(first)
    group.open(second)
    group.expect_model(first)
    group.stage(first)
    group.command("mark")
    group.stage(second, words=range(16))
    group.command("waitends 1")
    group.command("delay 10")
    group.boundary(first, marked=True)
    group.stage(second, words=range(16, len(second.words)))
    group.boundary(second)
    group.expect_model(second)
    return group


def group_short_stream(random):
    # the last frame arrives before the declared compressed length is reached,
    # so the BOUNDARY falls inside the stream and the engine can only judge the
    # bytes that it received
    group = Group("short_stream", ready=900, gaps=100)
    first = good(random, 2)
    second = good(random, 1)
    delivered = len(first.words) // 2
    group.open(first)
    group.open(second)
    # a stream that stops before its compressed length ends with detail 6,
    # even where it stops at a token boundary
    decoded = decompress(first.stream[:8 * delivered], first.size)
    assert not decoded.ok
    detail = DET_TRUNCATED if decoded.detail == DET_SHORT else decoded.detail
    minimum, maximum = error_bounds(len(decoded.output))
    group.expect(first, END_DECODE, detail, decoded.output, minimum, maximum)
    group.stage(first, words=range(delivered))
    group.boundary(first)
    group.stage(second)
    group.boundary(second)
    group.expect_model(second)
    return group


def group_abort(random):
    group = Group("abort_running_queued", ready=800, gaps=100)
    running = good(random, 16)
    queued = good(random, 2)
    after = good(random, 1)
    group.open(running)
    group.open(queued)
    group.stage(running, words=range(600))
    group.command("waitwords 800")
    group.command("abort")
    group.boundary(running)
    group.boundary(queued)
    abort_expect(group, running)
    group.expect(queued, END_ABORT, DET_EPOCH, b"", 0, 0)
    return finish_single(group, after)


def group_abort_single(random):
    group = Group("abort_running_only", ready=600, gaps=200)
    running = good(random, 4)
    group.open(running)
    group.stage(running, words=range(300))
    group.command("waitwords 200")
    group.command("abort")
    group.boundary(running)
    abort_expect(group, running)
    return finish_single(group, good(random, 1))


def group_abort_sweep(random):
    # ABORT at a different phase of the output stream each time, with the
    # output always taken, so that some abort meets a word pushed in its own
    # cycle while the head of the output queue is empty
    group = Group("abort_sweep", ready=1000, gaps=0)
    for index in range(24):
        extent = good(random, 4)
        group.open(extent)
        group.stage(extent)
        group.command(f"delay {(7 * index) % 41}")
        group.command("abort")
        group.boundary(extent)
        abort_expect(group, extent)
        group.command(f"waitends {index + 1}")
    return group


def group_mixed(random):
    # decode errors between good extents, each BOUNDARY sent as soon as its words are staged
    group = Group("mixed_errors", ready=700, gaps=300)
    extents = []
    for index in range(12):
        if index % 2:
            detail = 1 + random.below(8)
            extents.append(Extent(random, 2, decode_stream(random, detail)))
        else:
            extents.append(good(random, 1 + random.below(2), 2 + random.below(3)))
    sequence(group, extents)
    return group


def group_abort_staged(random):
    # the running extent is fully staged and bounded, the queued one partly staged
    group = Group("abort_staged_queued", ready=800, gaps=100)
    running = good(random, 8)
    queued = good(random, 4)
    after = good(random, 1)
    group.open(running)
    group.open(queued)
    group.stage(running)
    group.boundary(running)
    group.stage(queued, words=range(200))
    group.command("waitwords 1500")
    group.command("abort")
    group.boundary(queued)
    abort_expect(group, running)
    group.expect(queued, END_ABORT, DET_EPOCH, b"", 0, 0)
    return finish_single(group, after)


def group_abort_after_end(random):
    # ABORT reaches the lane after the running extent has already ended
    group = Group("abort_after_end", ready=1000, gaps=0)
    failing = Extent(random, 2, raw_token(random.bytes(300), 2, distance_field=400)
                     + filler(random))
    queued = good(random, 2)
    after = good(random, 1)
    group.open(failing)
    group.open(queued)
    group.expect_model(failing)
    group.stage(failing, closable=1)
    group.command("waitends 1")
    group.command("delay 20")
    group.command("abort")
    group.boundary(failing)
    group.boundary(queued)
    group.expect(queued, END_ABORT, DET_EPOCH, b"", 0, 0)
    return finish_single(group, after)


def group_stage_single(random):
    group = Group("stage_single", ready=800, gaps=100)
    group.ecc[0:2] = [3, 3]
    first = good(random, 4)
    count = len(first.words)
    flips = {count // 4: 1 << 17, count // 2: 1 << 66, 3 * count // 4: 1 << 71}
    second = good(random, 1)
    group.open(first)
    group.open(second)
    group.expect_model(first)
    group.stage(first, flips=flips)
    group.boundary(first)
    group.stage(second)
    group.boundary(second)
    group.expect_model(second)
    return group


def group_stage_double(random):
    group = Group("stage_double", ready=800, gaps=100)
    group.ecc[2:4] = [1, 1]
    first = good(random, 4)
    second = good(random, 1)
    bad = 5 * len(first.words) // 8
    trusted = decompress(first.stream[:8 * bad], first.size).output
    group.open(first)
    group.open(second)
    group.expect(first, END_ECC, DET_STAGING_ECC, trusted, 0, len(trusted) // 8)
    group.stage(first, flips={bad: (1 << 9) | (1 << 40)}, closable=1)
    group.boundary(first)
    group.stage(second)
    group.boundary(second)
    group.expect_model(second)
    return group


def group_window(random, double):
    # the request is aimed at one of the four window words that the match
    # starting sector 1 reads
    name = "window_double" if double else "window_single"
    group = Group(name, ready=800, gaps=100)
    target = 2 if double else 0
    if double:
        group.ecc[6:8] = [1, NO_LIMIT]
    else:
        group.ecc[4:6] = [1, NO_LIMIT]
    first = Extent(random, 4, window_tokens(random, 4))
    second = good(random, 1)
    group.command(f"inject {2 if double else 1} {target}")
    group.command("delay 4")
    group.open(first)
    group.open(second)
    if double:
        decoded = decompress(first.stream, first.size, {target: WINDOW_DOUBLE})
        assert decoded.poisoned and decoded.ok
        marks = taint(first.stream, first.size, decoded.poisoned)
        hit = sorted({offset // 8 for offset in decoded.poisoned})
        words = first.size // 8
        poison = [0 if index < hit[0] else (1 if index in hit else 2) for index in range(words)]
        care = [not mark for mark in marks]
        group.expect(first, END_ECC, DET_WINDOW_ECC, decoded.output, hit[-1] + 1, words, care,
                     poison)
    else:
        decoded = decompress(first.stream, first.size, {target: WINDOW_SINGLE})
        assert decoded.ok and not decoded.poisoned
        group.expect_model(first)
    group.stage(first, closable=1 if double else 0)
    group.boundary(first)
    group.stage(second)
    group.boundary(second)
    group.expect_model(second)
    return group


def group_window_aimed(random, name, requests, reset=False):
    # Each extent reads window words 0 to 3 exactly once, so the corrected
    # count is exact. The second extent writes the same words again and shows
    # that the request disarmed after its one write.
    group = Group(name, ready=900, gaps=100)
    corrected = 0 if reset else 1
    group.ecc[4:8] = [corrected, corrected, 0, 0]
    for kind, address in requests:
        group.command(f"inject {kind} {address}")
    group.command("delay 4")
    if reset:
        group.command("reset 3")
        group.command("delay 4")
    first = Extent(random, 2, window_tokens(random, 2))
    second = Extent(random, 2, window_tokens(random, 2))
    pair(group, first, second)
    return group


def group_boundary_after_frames(random):
    # The first extent fails at its first match, its later frames never arrive
    # and the queued extent is staged before the BOUNDARY. The declared length
    # reaches far into the queued extent's words, so only the BOUNDARY pointer
    # may end the discard.
    group = Group("boundary_after_queued_words", ready=900, gaps=100)
    stream = raw_token(random.bytes(100), 2, distance_field=150) + compress(
        extent_data(random, 4, 1.2))
    first = Extent(random, 4, stream)
    second = good(random, 1)
    assert len(first.words) > 128 + len(second.words)
    group.open(first)
    group.open(second)
    group.expect_model(first)
    group.stage(first, words=range(128))
    group.command("mark")
    group.stage(second)
    group.command("waitends 1")
    group.command("delay 40")
    group.boundary(first, marked=True)
    group.boundary(second)
    group.expect_model(second)
    return group


def group_passed_boundary(random):
    # The queued extent's BOUNDARY names the pointer before the running
    # extent's words, which the engine has passed when the queued extent
    # starts. It counts as reached, so the queued extent finds its stream
    # ended before its compressed length and the third extent still starts on
    # its own first word.
    group = Group("passed_boundary", ready=1000, gaps=0)
    first = good(random, 1)
    second = good(random, 1)
    third = good(random, 1)
    assert len(first.words) < 512
    group.open(first)
    group.open(second)
    group.command("mark")
    group.boundary(second, marked=True)
    group.expect_model(first)
    group.expect(second, END_DECODE, DET_TRUNCATED, b"", 0, 0)
    group.stage(first)
    group.boundary(first)
    group.command("waitends 2")
    group.open(third)
    group.expect_model(third)
    group.stage(third)
    group.boundary(third)
    return group


def group_reset(random):
    # reset with one extent running and one queued, then an OPEN in the first cycle after
    group = Group("reset_mid_extent", ready=800, gaps=100)
    running = good(random, 16)
    queued = good(random, 1)
    after = good(random, 2)
    group.open(running)
    group.open(queued)
    group.stage(running, words=range(800))
    group.command("waitwords 1000")
    output = decompress(running.stream, running.size).output
    group.expect(running, END_OK, DET_NONE, output, 0, running.size // 8, cut=True)
    group.expect(queued, END_OK, DET_NONE, b"", 0, 0, cut=True)
    group.command("reset 3")
    group.next_slot = 0
    return finish_single(group, after)


def group_many(random):
    group = Group("many_small", ready=300, gaps=500)
    extents = []
    for index in range(10):
        sectors = 1 + random.below(3)
        if index == 4:
            extents.append(Extent(random, sectors, random.bytes(sectors * SECTOR_BYTES), True))
        else:
            extents.append(good(random, sectors, [1.2, 2, 3, 4][index % 4]))
    sequence(group, extents)
    return group


def group_rate(random, name, make, stored=False, minimum=RATE_MINIMUM, count=4):
    group = Group(f"rate_{name}", ready=1000, gaps=0)
    group.rate = (name, minimum)
    extents = [make(random) for _ in range(count)]
    produced = cycles = 0
    for extent in extents:
        extent_bytes, extent_cycles = stream_rate(extent.stream, True, stored)
        produced += extent_bytes
        cycles += extent_cycles
    sequence(group, extents)
    return group, produced / cycles


def build():
    random = Random(seed_of("unit engine"))
    groups = [group_basic(random), group_distances_short(random), group_distances_far(random),
              group_distances_random(random), group_stored(random)]
    groups += [group_decode(random, detail) for detail in range(1, 10)]
    groups += group_edges(random)
    groups += [group_late_boundary(random, False), group_late_boundary(random, True),
               group_short_stream(random)]
    groups += [group_foreign_window(random), group_queued_pair(random), group_early_end(random),
               group_abort(random), group_abort_single(random), group_abort_staged(random),
               group_abort_after_end(random), group_abort_sweep(random),
               group_stage_single(random), group_stage_double(random),
               group_window(random, False), group_window(random, True),
               group_window_aimed(random, "window_disarm", [(1, 3)]),
               group_window_aimed(random, "window_replaced", [(2, 1), (1, 3)]),
               group_window_aimed(random, "window_reset_disarm", [(2, 1)], reset=True),
               group_boundary_after_frames(random), group_passed_boundary(random), group_reset(random),
               group_many(random), group_mixed(random)]
    rates = []
    for name, make, stored, minimum in (
            ("2to1", lambda r: good(r, 16, 2), False, RATE_MINIMUM),
            ("tokens6", lambda r: Extent(r, 16, six_byte_tokens(r, 16)), False, RATE_MINIMUM),
            ("mix", lambda r: Extent(r, 16, mixed_tokens(r, 16)), False, RATE_MINIMUM),
            ("stored", lambda r: Extent(r, 16, r.bytes(16 * SECTOR_BYTES), True), True,
             STORED_MINIMUM)):
        group, model_rate = group_rate(random, name, make, stored, minimum)
        groups.append(group)
        rates.append((name, model_rate))
    return groups, rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--only", nargs="*", help="write these groups only")
    options = parser.parse_args()
    groups, rates = build()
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
    for name, rate in rates:
        print(f"model rate {name} {rate:.3f} B/cycle")
    print(f"wrote {len(groups)} groups to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
