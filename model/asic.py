import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

from .constants import (
    DET_EPOCH, DET_NONE, DET_SHORT, DET_STORED_LENGTH, DET_TRUNCATED, END_ABORT, END_DECODE,
    END_OK, EXTENT_SLOTS, LANES, MAX_DATA_WORDS, RX_DATA, RX_OPEN, RX_RESYNC, SECTOR_BYTES,
    STAGING_WORDS,
)
from .frames import (
    FrameError, link_trace, parse_frame, parse_open_payload, rx_data, rx_frame_words,
    rx_link_words, rx_open, rx_resync, words_stream,
)
from .lz import decompress_extent
from .stimulus import Extent, Resync, Stray, Sync, TableWrite, read_stimulus


@dataclass
class Sent:
    words: list
    flips: list = field(default_factory=list)

    def link_words(self):
        link = list(rx_link_words(self.words))
        for index, bit in self.flips:
            link[index] ^= 1 << bit
        return link

    def received(self):
        return rx_frame_words(self.link_words())


@dataclass
class OpenExtent:
    extent: Extent
    next: int = 0
    credit: int = 0


class Asic:
    # The send policy that the testbench ASIC follows. Items open in file
    # order, each one when an extent credit is held and its tag is not open.
    # Each granted DATA frame goes in the order in which its grant arrived, and
    # frames marked nocredit, which need no grant, go round robin. Nothing is sent from a RESYNC until the next
    # announce, and a sync item holds later items until every earlier extent
    # has ended or been abandoned and no new epoch is pending. A table write
    # goes over QSPI, so the link sees nothing of it.
    def __init__(self, stimulus):
        self.items = list(stimulus.items)
        self.index = 0
        self.waiting = True
        self.epoch = 0
        self.sequence = 0
        self.extent_credits = 0
        self.open = {}
        self.rotation = deque()
        self.grants = deque()
        self.epoch_pending = False
        self.resync_next = False
        self.opened = []
        self.abandoned = []

    @property
    def finished(self):
        return self.index == len(self.items) and not self.open and not self.waiting

    def link_status(self, epoch, announce):
        if not announce:
            return
        for tag in list(self.open):
            self.abandoned.append(self.open.pop(tag).extent)
        self.rotation.clear()
        self.grants.clear()
        self.epoch = epoch
        self.sequence = 0
        self.extent_credits = EXTENT_SLOTS
        self.waiting = False
        self.epoch_pending = False

    def credit(self, tag, frames):
        if tag in self.open:
            self.open[tag].credit += frames
            self.grants.extend([(tag, self.open[tag])] * frames)

    def extent_end(self, tag, status, detail):
        if tag in self.open:
            del self.open[tag]
            self.rotation.remove(tag)
            self.extent_credits += 1
        if status == END_ABORT and detail == DET_EPOCH:
            self.epoch_pending = True

    def _numbered(self, frame, gap):
        if gap:
            self.sequence = (self.sequence + 1) % 256
        frame.header.sequence = self.sequence
        frame.header.epoch = self.epoch
        self.sequence = (self.sequence + 1) % 256
        return frame.words()

    def _resync(self):
        self.resync_next = False
        self.waiting = True
        self.epoch_pending = True
        return Sent(rx_resync().words())

    def next_frame(self):
        if self.resync_next:
            return self._resync()
        if self.waiting:
            return None

        while self.index < len(self.items):
            item = self.items[self.index]
            if isinstance(item, Sync):
                if self.open or self.epoch_pending:
                    break
                self.index += 1
            elif isinstance(item, Resync):
                self.index += 1
                return self._resync()
            elif isinstance(item, TableWrite):
                self.index += 1
            elif isinstance(item, Stray):
                self.index += 1
                return Sent(self._numbered(rx_data(item.tag, item.words, False), False))
            elif self.extent_credits and item.tag not in self.open:
                self.index += 1
                self.extent_credits -= 1
                self.open[item.tag] = OpenExtent(item)
                self.rotation.append(item.tag)
                self.opened.append(item)
                opening = item.frames[0]
                self.resync_next = opening.resync
                return Sent(self._numbered(rx_open(item.tag, opening.words), opening.gap),
                            opening.flips)
            else:
                break

        while self.grants:
            tag, state = self.grants.popleft()
            if self.open.get(tag) is not state or state.credit <= 0 or state.next == len(state.extent.data_frames):
                continue
            return self._data(tag, state)

        for _ in range(len(self.rotation)):
            tag = self.rotation[0]
            self.rotation.rotate(-1)
            state = self.open[tag]
            frames = state.extent.data_frames
            if state.next == len(frames):
                continue
            frame = frames[state.next]
            if state.credit <= 0 and not frame.nocredit:
                continue
            return self._data(tag, state)
        return None

    def _data(self, tag, state):
        frame = state.extent.data_frames[state.next]
        state.next += 1
        state.credit -= 1
        self.resync_next = frame.resync
        words = self._numbered(rx_data(tag, frame.words, frame.last), frame.gap)
        return Sent(words, frame.flips)


@dataclass
class StubExtent:
    tag: int
    descriptor: dict
    received: list = field(default_factory=list)
    granted: int = 0
    last: bool = False

    @property
    def outstanding(self):
        return self.granted - len(self.received)

    def needs(self):
        words = sum(len(frame) for frame in self.received)
        needed = -(-self.descriptor["compressed_bytes"] // 8) - words
        return not self.last and needed > self.outstanding * MAX_DATA_WORDS


class FpgaStub:
    # A coarse stand-in for the FPGA that takes one frame a tick. It places
    # and grants as the dispatcher does, drains one staged frame a lane every
    # few ticks, decodes an extent at once when its data is complete, and
    # starts a new epoch on every event that starts one.
    def __init__(self, drain_ticks=3, latency_ticks=4):
        self.drain_ticks = drain_ticks
        self.latency_ticks = latency_ticks
        self.epoch = 0
        self.expected = 0
        self.extents = {}
        self.lanes = [[] for _ in range(LANES)]
        self.staged = [deque() for _ in range(LANES)]
        self.outbox = deque()
        self.tick = 0
        self.ends = []
        self.dropped = 0
        self._send(0, ("link_status", 0, True))

    def _send(self, delay, event):
        self.outbox.append((self.tick + self.latency_ticks + delay, event))

    def deliver(self):
        while self.outbox and self.outbox[0][0] <= self.tick:
            yield self.outbox.popleft()[1]

    def _lane_of(self, extent):
        return next(index for index, lane in enumerate(self.lanes) if extent in lane)

    def _end(self, extent, status, detail, delivered):
        del self.extents[extent.tag]
        self.lanes[self._lane_of(extent)].remove(extent)
        self.ends.append((extent.tag, status, detail, delivered))
        self._send(0, ("extent_end", extent.tag, status, detail))

    def _new_epoch(self):
        for extent in list(self.extents.values()):
            self._end(extent, END_ABORT, DET_EPOCH, 0)
        for staged in self.staged:
            staged.clear()
        self.epoch = (self.epoch + 1) % 256
        self.expected = 0
        self._send(1, ("link_status", self.epoch, True))

    def receive(self, words):
        try:
            frame = parse_frame(words)
        except FrameError:
            self._new_epoch()
            return
        header = frame.header
        if header.kind == RX_RESYNC:
            self._new_epoch()
            return
        if header.epoch != self.epoch:
            self.dropped += 1
            return
        if header.sequence != self.expected:
            self._new_epoch()
            return
        self.expected = (self.expected + 1) % 256
        if header.kind == RX_OPEN:
            self._open(header.tag, frame.payload)
        elif header.kind == RX_DATA:
            self._data(header.tag, frame.payload, bool(header.special & 1))

    def _open(self, tag, payload):
        try:
            descriptor = parse_open_payload(payload)
        except FrameError:
            self._new_epoch()
            return
        free = [index for index, lane in enumerate(self.lanes) if len(lane) < 2]
        if tag in self.extents or not free or len(payload) != 2 + descriptor["sectors"]:
            self._new_epoch()
            return
        empty = [index for index in free if not self.lanes[index]]
        lane = (empty or free)[0]
        extent = StubExtent(tag, descriptor)
        self.extents[tag] = extent
        self.lanes[lane].append(extent)
        if descriptor["stored"] and descriptor["compressed_bytes"] != descriptor["sectors"] * SECTOR_BYTES:
            self._end(extent, END_DECODE, DET_STORED_LENGTH, 0)

    def _data(self, tag, payload, last):
        extent = self.extents.get(tag)
        if extent is None:
            self.dropped += 1
            return
        if extent.outstanding <= 0:
            self.dropped += 1
            self._new_epoch()
            return
        extent.received.append(payload)
        self.staged[self._lane_of(extent)].append(len(payload))
        extent.last = last
        words = [word for frame in extent.received for word in frame]
        length = extent.descriptor["compressed_bytes"]
        decoded = decompress_extent(words_stream(words, length), extent.descriptor["sectors"],
                                    extent.descriptor["stored"])
        if not last and (extent.descriptor["stored"] or decoded.detail in (DET_TRUNCATED, DET_SHORT)):
            return
        if decoded.ok and not last:
            return
        if decoded.ok:
            status, detail = END_OK, DET_NONE
        else:
            status, detail = END_DECODE, decoded.detail
        self._end(extent, status, detail, len(decoded.output) // SECTOR_BYTES)

    def step(self):
        self.tick += 1
        if self.tick % self.drain_ticks == 0:
            for staged in self.staged:
                if staged:
                    staged.popleft()
        for lane, staged in zip(self.lanes, self.staged):
            free = STAGING_WORDS - sum(staged) - MAX_DATA_WORDS * sum(item.outstanding for item in lane)
            for position, extent in enumerate(lane):
                if position == 1 and not lane[0].last:
                    break
                count = 0
                while free >= MAX_DATA_WORDS and extent.needs():
                    extent.granted += 1
                    free -= MAX_DATA_WORDS
                    count += 1
                if count:
                    self._send(0, ("credit", extent.tag, count))


def run(stimulus, limit=200000, drain_ticks=3):
    asic = Asic(stimulus)
    fpga = FpgaStub(drain_ticks)
    sent = []
    for _ in range(limit):
        fpga.step()
        for event in fpga.deliver():
            if event[0] == "link_status":
                asic.link_status(event[1], event[2])
            elif event[0] == "credit":
                asic.credit(event[1], event[2])
            else:
                asic.extent_end(event[1], event[2], event[3])
        frame = asic.next_frame()
        if frame is not None:
            sent.append(frame)
            fpga.receive(frame.received())
        if asic.finished and not fpga.outbox and not fpga.extents:
            return asic, fpga, sent
    raise RuntimeError(f"{stimulus.name}: no progress after {limit} ticks")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.asic")
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("--trace", type=Path, help="write the receive link words, frame lane first")
    options = parser.parse_args(arguments)
    stimulus = read_stimulus(options.stimulus.read_text(), str(options.stimulus))
    asic, fpga, sent = run(stimulus)
    print(f"{stimulus.name}: {len(sent)} frames in {fpga.tick} ticks, {fpga.dropped} dropped")
    for tag, status, detail, delivered in fpga.ends:
        print(f"  extent {tag:04x} status {status} detail {detail} delivered {delivered}")
    for extent in asic.abandoned:
        print(f"  extent {extent.tag:04x} abandoned")
    if options.trace:
        trace = link_trace([frame.link_words() for frame in sent])
        lines = [f"{flag} {word:08x}" for flag, word in trace]
        options.trace.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
