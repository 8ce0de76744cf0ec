import argparse
import sys
from pathlib import Path

from .constants import HISTORY_BYTES, MIN_IDLE_WORDS, SECTOR_BYTES, SECTOR_WORDS
from .lz import parse_tokens
from .stimulus import read_stimulus

WINDOW_LATENCY = 3

# both links move one link word a 150 MHz cycle, 4 bytes on the receive link and 8 on the transmit link
LINK_MHZ = 150
SECTOR_SLOTS = SECTOR_WORDS + 4 + MIN_IDLE_WORDS
SHORT_FRAME_SLOTS = 3 + MIN_IDLE_WORDS


def words(length):
    return (length + 7) // 8


def token_cycles(token, queue=True):
    # One cycle for the header and one for every started 8 bytes of literal
    # or match. Without the token queue a window read is issued only after its
    # header, and its three-cycle latency hides the literal copy at best.
    literal_cycles = words(len(token.literals))
    if token.last:
        return 1 + literal_cycles
    match_cycles = words(token.length)
    if queue or token.distance <= HISTORY_BYTES:
        return 1 + literal_cycles + match_cycles
    return 1 + max(literal_cycles, WINDOW_LATENCY) + match_cycles - 1


def stream_rate(stream, queue=True, stored=False):
    if stored:
        return len(stream), words(len(stream))
    tokens = parse_tokens(stream)
    produced = sum(len(token.literals) + token.length for token in tokens)
    return produced, sum(token_cycles(token, queue) for token in tokens)


def body_rate(stream, queue=True):
    # without the first and the last token, which carry the lead-in and closing literals
    tokens = parse_tokens(stream)[1:-1]
    produced = sum(len(token.literals) + token.length for token in tokens)
    return produced, sum(token_cycles(token, queue) for token in tokens)


def receive_slots(extent):
    # a frame word takes two receive link words, and two idle words follow every frame
    return sum(2 * (len(frame.words) + 2) + MIN_IDLE_WORDS for frame in extent.frames)


def transmit_slots(extent):
    # the SECTOR frames, the EXTENT_END and one single-entry CREDIT for every DATA frame
    sectors = extent.descriptor["sectors"]
    return sectors * SECTOR_SLOTS + SHORT_FRAME_SLOTS * (1 + len(extent.data_frames))


def link_bounds(stimulus):
    extents = stimulus.extents
    output = sum(extent.descriptor["sectors"] * SECTOR_BYTES for extent in extents)
    compressed = sum(extent.descriptor["compressed_bytes"] for extent in extents)
    receive = sum(receive_slots(extent) for extent in extents)
    transmit = sum(transmit_slots(extent) for extent in extents)
    return {
        "extents": len(extents),
        "sectors": output // SECTOR_BYTES,
        "ratio": output / compressed,
        "data_frames": sum(len(extent.data_frames) for extent in extents) / len(extents),
        "receive_slots": receive / len(extents),
        "receive_bound": LINK_MHZ * output / receive,
        "transmit_slots": transmit / len(extents),
        "transmit_bound": LINK_MHZ * output / transmit,
    }


def print_links(paths):
    print(f"{'case':<28} {'extents':>7} {'sectors':>7} {'ratio':>6} {'DATA':>5} {'rx words':>9} {'rx MB/s':>8} "
          f"{'tx words':>9} {'tx MB/s':>8}")
    for path in paths:
        stimulus = read_stimulus(path.read_text(), str(path))
        bounds = link_bounds(stimulus)
        print(f"{stimulus.name:<28} {bounds['extents']:>7} {bounds['sectors']:>7} {bounds['ratio']:>6.3f} "
              f"{bounds['data_frames']:>5.2f} {bounds['receive_slots']:>9.1f} {bounds['receive_bound']:>8.1f} "
              f"{bounds['transmit_slots']:>9.1f} {bounds['transmit_bound']:>8.1f}")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.rate")
    parser.add_argument("stimulus", type=Path, nargs="+")
    parser.add_argument("--no-queue", action="store_true", help="engine without a token queue")
    parser.add_argument("--minimum", type=float, help="fail when any body rate is below this")
    parser.add_argument("--links", action="store_true",
                        help="print the receive and transmit link bounds on the output rate instead")
    options = parser.parse_args(arguments)
    if options.links:
        print_links(options.stimulus)
        return 0
    queue = not options.no_queue
    worst = None
    print(f"{'case':<20} {'extents':>7} {'bytes':>9} {'cycles':>9} {'B/cycle':>8} {'body':>8}")
    for path in options.stimulus:
        stimulus = read_stimulus(path.read_text(), str(path))
        produced = cycles = body_bytes = body_cycles = 0
        for extent in stimulus.extents:
            stored = extent.descriptor["stored"]
            extent_bytes, extent_cycles = stream_rate(extent.stream, queue, stored)
            produced += extent_bytes
            cycles += extent_cycles
            if stored:
                body_bytes += extent_bytes
                body_cycles += extent_cycles
            else:
                extent_bytes, extent_cycles = body_rate(extent.stream, queue)
                body_bytes += extent_bytes
                body_cycles += extent_cycles
        rate = produced / cycles
        body = body_bytes / body_cycles
        worst = body if worst is None else min(worst, body)
        print(f"{stimulus.name:<20} {len(stimulus.extents):>7} {produced:>9} {cycles:>9} "
              f"{rate:>8.3f} {body:>8.3f}")
    if options.minimum is not None and worst < options.minimum:
        print(f"FAIL: body rate {worst:.3f} B/cycle is below {options.minimum}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
