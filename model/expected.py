from .apptag import APPTAG_STATUS_BIT, TABLE_ERROR, UNCHECKED, AppCheck, VolumeTable, apptag_status
from .constants import (
    DET_EPOCH, DET_NONE, DET_WINDOW_ECC, END_ABORT, END_DECODE, END_ECC, END_OK, EXTENT_SLOTS,
    SECTOR_BYTES, ST_ECC,
)
from .frames import crc32_bytes
from .lz import decompress, decompress_extent
from .pi import check_sector
from .stimulus import Counts, Expected, Extent, ExtentRecord, SectorRecord, Stimulus, Sync, TableWrite

# an empty table: volumes up to 255 are checked with mask zero, the others are unchecked
NO_CHECK = AppCheck(UNCHECKED)


def sector_records(output, descriptor, count, poisoned=(), check=NO_CHECK):
    poisoned_sectors = {offset // SECTOR_BYTES for offset in poisoned}
    records = []
    for index in range(count):
        data = output[index * SECTOR_BYTES:(index + 1) * SECTOR_BYTES]
        field = descriptor["fields"][index]
        status, guard = check_sector(data, field, descriptor["start_lba"], index)
        status |= apptag_status(check, field)
        if index in poisoned_sectors:
            status |= 1 << ST_ECC
        records.append(SectorRecord(index, status, field, guard, crc32_bytes(data)))
    return records


def link_fault(extent):
    # index of the first data frame that the FPGA loses, for an extent whose frames are not all accepted
    opening = extent.frames[0]
    if opening.flips or opening.gap:
        return "absent"
    if opening.resync:
        return 0
    for index, frame in enumerate(extent.data_frames):
        if frame.flips or frame.gap:
            return index
        if frame.resync:
            if frame.last:
                raise ValueError("a RESYNC after the last frame races the end of the extent")
            return index + 1
    if any(frame.nocredit for frame in extent.data_frames):
        # the case must send enough frames that the last one is surely beyond its credit
        return len(extent.data_frames) - 1
    return None


def expect_extent(extent, check=NO_CHECK, cut=False):
    descriptor = extent.descriptor
    sectors = descriptor["sectors"]
    stream = extent.stream
    lost = 0 if cut else link_fault(extent)
    if lost == "absent":
        return ExtentRecord(extent.tag, "absent")

    if lost is not None:
        if extent.injections:
            raise ValueError("window injection and a link fault in one extent")
        whole = decompress_extent(stream, sectors, descriptor["stored"])
        if not whole.ok:
            raise ValueError("a link fault on an extent that also has a decode error")
        available = extent.stream_offset(lost)
        if descriptor["stored"]:
            produced = available
        else:
            produced = len(decompress(stream[:available], sectors * SECTOR_BYTES).output)
        count = min(produced // SECTOR_BYTES, sectors - 1)
        return ExtentRecord(extent.tag, "prefix", sector_records(whole.output, descriptor, count, check=check),
                            END_ABORT, DET_EPOCH, count)

    injections = {}
    for injection in extent.injections:
        if injection.offset % 8:
            raise ValueError("an injection names the first byte of a window word")
        injections[injection.offset // 8] = injection.mask
    decoded = decompress_extent(stream, sectors, descriptor["stored"], injections)
    count = len(decoded.output) // SECTOR_BYTES
    status, detail = (END_OK, DET_NONE) if decoded.ok else (END_DECODE, decoded.detail)
    if decoded.poisoned:
        first = decoded.poisoned[0] // SECTOR_BYTES
        if first < count:
            count = first + 1
            status, detail = END_ECC, DET_WINDOW_ECC
    records = sector_records(decoded.output, descriptor, count, decoded.poisoned, check)
    return ExtentRecord(extent.tag, "exact", records, status, detail, count)


def cut_by_resync(items):
    # A RESYNC right behind an OPEN also cuts the extents opened since the last
    # sync. Their OPENs went out back to back ahead of any DATA frame, so each
    # ends with an abort and no sector.
    cut = set()
    group = []
    plain = True
    for item in items:
        if isinstance(item, Sync):
            group = []
            plain = True
        elif isinstance(item, Extent):
            if item.frames[0].resync:
                if not plain or len(group) + 1 > EXTENT_SLOTS:
                    raise ValueError("a RESYNC behind an OPEN needs at most 12 extents and nothing else since a sync")
                cut.update(id(extent) for extent in group)
            group.append(item)
        elif group or not isinstance(item, TableWrite):
            # a table write holds later items while the DATA frames of the group go out
            plain = False
    return cut


def expect(stimulus: Stimulus):
    table = VolumeTable()
    opening_resync = any(extent.frames[0].resync for extent in stimulus.extents)
    cut = cut_by_resync(stimulus.items) if opening_resync else set()
    records = []
    counts = Counts(0, 0, 0)
    determinate = True
    for item in stimulus.items:
        if isinstance(item, TableWrite):
            table.write(item.volume, item.word, item.injection)
        elif isinstance(item, Extent):
            check = table.lookup(item.descriptor["volume"])
            record = expect_extent(item, check, id(item) in cut)
            records.append(record)
            if record.mode == "absent":
                continue
            counts.unchecked += check.state == UNCHECKED
            counts.table_errors += check.state == TABLE_ERROR
            failed = sum(bool(sector.status >> APPTAG_STATUS_BIT & 1) for sector in record.sectors)
            counts.mismatches += failed
            determinate &= record.mode == "exact" or failed == 0
    # the counts are part of the expected file only for cases that load a table
    configured = any(isinstance(item, TableWrite) for item in stimulus.items)
    return Expected(stimulus.name, records, counts if configured and determinate else None)
