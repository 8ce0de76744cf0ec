from pathlib import Path

import pytest

from model.apptag import (
    APPTAG_STATUS_BIT, CHECKED, TABLE_ERROR, UNCHECKED, AppCheck, VolumeTable, apptag_status, byte_parity,
    entry_word, parity_good, stored_entry, table_error_entry,
)
from model.data import Random
from model.expected import expect
from model.pi import protection_field
from model.stimulus import FormatError, read_expected, read_stimulus

CASE_DIRECTORY = Path(__file__).resolve().parent / "cases"
FAIL = 1 << APPTAG_STATUS_BIT


def field_with_tag(tag):
    return protection_field(0x1234, tag, 0x0000_0042)


# table entry and parity

def test_entry_word_puts_the_mask_above_the_tag():
    assert entry_word(0xBEEF, 0x0FF0) == 0x0FF0_BEEF


def test_parity_is_even_for_each_byte():
    assert byte_parity(0) == 0
    assert byte_parity(0x0000_0001) == 0b0001
    assert byte_parity(0x0000_0300) == 0b0000
    assert byte_parity(0x8000_0000) == 0b1000
    assert byte_parity(0x0101_0101) == 0b1111
    for word in (0x0FF0_5A3C, 0xFFFF_FFFF, 0x1234_5678):
        stored = stored_entry(word)
        for byte in range(4):
            ones = bin((stored >> (8 * byte)) & 0xFF).count("1") + ((stored >> (32 + byte)) & 1)
            assert ones % 2 == 0


def test_every_single_flip_of_a_stored_entry_fails_parity():
    stored = stored_entry(0xA5C3_0F1E)
    assert parity_good(stored)
    for bit in range(36):
        assert not parity_good(stored ^ (1 << bit)), bit


def test_injection_flips_bit_0_or_bits_0_and_8():
    word = entry_word(0x1357, 0xFFFF)
    assert stored_entry(word, "single") & 0xFFFF_FFFF == word ^ 0x001
    assert stored_entry(word, "double") & 0xFFFF_FFFF == word ^ 0x101
    assert not parity_good(stored_entry(word, "single"))
    double = stored_entry(word, "double")
    assert byte_parity(double & 0xFFFF_FFFF) ^ (double >> 32) == 0b0011


# lookup answers

def test_an_empty_table_checks_nothing():
    table = VolumeTable()
    for volume in (0, 1, 128, 255):
        assert table.lookup(volume) == AppCheck(CHECKED, 0, 0)
    for volume in (256, 300, 511, 0xFFFF):
        assert table.lookup(volume).state == UNCHECKED


def test_lookup_returns_the_written_entry():
    table = VolumeTable()
    table.write(0xFF, entry_word(0x0001, 0xFFFF))
    table.write(0x00, entry_word(0xBEEF, 0x0FF0))
    assert table.lookup(0xFF) == AppCheck(CHECKED, 0xFFFF, 0x0001)
    assert table.lookup(0x00) == AppCheck(CHECKED, 0x0FF0, 0xBEEF)
    # above 255 the volume number is never cut to eight bits
    assert table.lookup(0x100).state == UNCHECKED
    assert table.lookup(0x1FF).state == UNCHECKED


def test_parity_error_answers_table_error_until_rewritten():
    table = VolumeTable()
    table.write(0x50, entry_word(0x1357, 0xFFFF), "single")
    assert table.lookup(0x50).state == TABLE_ERROR
    assert table.lookup(0x50).state == TABLE_ERROR
    assert table.read(0x50) == (entry_word(0x1356, 0xFFFF), True)
    assert table.lookup(0x51).state == CHECKED
    table.write(0x50, entry_word(0x1357, 0xFFFF))
    assert table.lookup(0x50) == AppCheck(CHECKED, 0xFFFF, 0x1357)
    assert table.read(0x50) == (entry_word(0x1357, 0xFFFF), False)


def test_pll_b_unlocked_answers_table_error_for_every_volume():
    table = VolumeTable()
    for volume in (0, 255, 256, 0xFFFF):
        assert table.lookup(volume, pll_b_locked=False).state == TABLE_ERROR


def test_volumes_above_255_have_no_entry():
    with pytest.raises(ValueError):
        VolumeTable().write(256, 0)


# compare under the mask

def test_masked_bit_fails_and_unmasked_bit_passes():
    check = AppCheck(CHECKED, 0x0FF0, 0x5A3C)
    assert apptag_status(check, field_with_tag(0x5A3C)) == 0
    for bit in range(16):
        failed = apptag_status(check, field_with_tag(0x5A3C ^ (1 << bit))) == FAIL
        assert failed == (4 <= bit <= 11), bit


def test_mask_zero_compares_nothing():
    check = AppCheck(CHECKED, 0x0000, 0x1234)
    for tag in (0x0000, 0x1234, 0xFFFF, 0xEDCB):
        assert apptag_status(check, field_with_tag(tag)) == 0


def test_escape_tag_does_not_disable_the_check():
    assert apptag_status(AppCheck(CHECKED, 0xFFFF, 0x1234), field_with_tag(0xFFFF)) == FAIL
    assert apptag_status(AppCheck(CHECKED, 0xFFFF, 0xFFFF), field_with_tag(0xFFFF)) == 0
    assert apptag_status(AppCheck(CHECKED, 0xFFFF, 0xFFFF), field_with_tag(0x7FFF)) == FAIL


def test_table_error_fails_and_unchecked_passes_every_tag():
    for tag in (0x0000, 0x1357, 0xFFFF):
        assert apptag_status(AppCheck(TABLE_ERROR, 0xFFFF, tag), field_with_tag(tag)) == FAIL
        assert apptag_status(AppCheck(UNCHECKED, 0xFFFF, tag ^ 1), field_with_tag(tag)) == 0


def test_only_the_application_tag_is_compared():
    check = AppCheck(CHECKED, 0xFFFF, 0x00C3)
    field = field_with_tag(0x00C3)
    assert apptag_status(check, field ^ (0xFFFF << 48)) == 0
    assert apptag_status(check, field ^ 0xFFFF_FFFF) == 0


def test_compare_against_the_bitwise_rule():
    random = Random(17)
    for _ in range(2000):
        mask, expected, stored = (random.below(0x10000) for _ in range(3))
        if random.chance(0.5):
            stored = expected ^ (random.below(0x10000) & ~mask)
        failing = any((mask >> bit) & 1 and ((stored ^ expected) >> bit) & 1 for bit in range(16))
        assert apptag_status(AppCheck(CHECKED, mask, expected), field_with_tag(stored)) == (FAIL if failing else 0)


def test_table_error_log_entry():
    entry = table_error_entry(0x0051, 4, 1)
    assert entry >> 32 == 5
    assert (entry >> 24) & 0xFF == 0
    assert (entry >> 8) & 0xFFFF == 0x0051
    assert entry & 0xFF == 9
    assert table_error_entry(0xFFFF, 5, 1) & 0xFFFF_FFFF == 0x00FF_FF0B


# the cases

def load(name):
    stimulus = read_stimulus((CASE_DIRECTORY / f"{name}.stim").read_text(), f"{name}.stim")
    expected = read_expected((CASE_DIRECTORY / f"{name}.exp").read_text(), f"{name}.exp")
    return stimulus, expected


def statuses(expected, index):
    return [sector.status for sector in expected.extents[index].sectors]


def test_masked_unmasked_case():
    _, expected = load("apptag_masked_unmasked")
    assert statuses(expected, 0) == [FAIL if 4 <= bit <= 11 else 0 for bit in range(16)]
    assert statuses(expected, 1) == [0 if 4 <= bit <= 11 else FAIL for bit in range(16)]
    assert statuses(expected, 2) == [0, FAIL, 0, FAIL]
    assert statuses(expected, 3) == [0, 0, FAIL, FAIL]


def test_table_parity_case_fails_every_sector_of_a_bad_entry():
    stimulus, expected = load("apptag_table_parity")
    injected = [item for item in stimulus.items if getattr(item, "injection", None)]
    assert [(item.volume, item.injection) for item in injected] == [(0x50, "single"), (0x51, "double")]
    assert statuses(expected, 0) == [FAIL, FAIL]
    assert statuses(expected, 1) == [FAIL]
    assert statuses(expected, 2) == [0, FAIL]
    assert statuses(expected, 3) == [FAIL]
    assert statuses(expected, 4) == [0, FAIL]
    assert (expected.counts.table_errors, expected.counts.unchecked) == (3, 0)


def test_unchecked_case_counts_every_volume_above_255():
    stimulus, expected = load("apptag_unchecked")
    volumes = [extent.descriptor["volume"] for extent in stimulus.extents]
    assert expected.counts.unchecked == sum(volume > 255 for volume in volumes) == 4
    assert expected.counts.mismatches == 2


def test_table_write_case_keeps_the_answer_of_the_open():
    _, expected = load("apptag_table_write")
    assert statuses(expected, 0) == [0] * 16
    assert statuses(expected, 1) == [0, FAIL]


def test_epoch_lookup_case_cuts_the_first_group():
    _, expected = load("apptag_epoch_lookup")
    first = expected.extents[:8]
    assert all(record.mode == "prefix" and not record.sectors and record.detail == 12 for record in first)
    assert all(record.mode == "exact" for record in expected.extents[8:])


def test_burst_alternates_failing_and_passing_answers():
    stimulus, expected = load("apptag_burst")
    assert len(stimulus.extents) == 72
    outcomes = [statuses(expected, index)[0] for index in range(12)]
    assert FAIL in outcomes and 0 in outcomes
    assert all(outcomes[index] != outcomes[index + 1] or outcomes[index] == 0 for index in range(11))


def test_cases_without_a_table_carry_no_counters():
    _, expected = load("ratio_2to1")
    assert expected.counts is None


def test_a_resync_behind_a_thirteenth_open_is_refused():
    stimulus, _ = load("apptag_burst")
    del stimulus.items[15]
    stimulus.items[15].frames[0].resync = True
    with pytest.raises(ValueError):
        expect(stimulus)


def test_a_wrong_expected_status_is_seen():
    # the committed records are compared whole, so one cleared status bit is a difference
    stimulus, expected = load("apptag_exact")
    fresh = expect(stimulus)
    assert fresh.extents == expected.extents
    expected.extents[2].sectors[0].status &= ~FAIL
    assert fresh.extents != expected.extents


# the reader

TABLE_STIMULUS = """# generated by hand
case small short
table 07 0f0f1234
table_inject double
table ff ffff0000
sync
finish
"""

COUNTED_EXPECTED = """# generated by hand
case small
extent 0101 absent
counters 3 0 12
finish
"""


def test_reader_accepts_table_lines_and_counters():
    stimulus = read_stimulus(TABLE_STIMULUS)
    assert [(item.volume, item.word, item.injection) for item in stimulus.items[:2]] == \
        [(0x07, 0x0F0F_1234, None), (0xFF, 0xFFFF_0000, "double")]
    counts = read_expected(COUNTED_EXPECTED).counts
    assert (counts.mismatches, counts.unchecked, counts.table_errors) == (3, 0, 12)


@pytest.mark.parametrize("old,new", [
    ("table 07 ", "table 007 "),
    ("table 07 0f0f1234", "table 07 f0f1234"),
    ("table 07 0f0f1234", "table 07 0F0F1234"),
    ("table_inject double", "table_inject triple"),
    ("table_inject double\ntable ff ffff0000", "table_inject double\nsync"),
    ("table_inject double\ntable ff ffff0000\n", "table ff ffff0000\ntable_inject double\n"),
], ids=lambda value: value.strip().replace(" ", "_").replace("\n", "/"))
def test_reader_rejects_a_bad_table_line(old, new):
    assert old in TABLE_STIMULUS
    with pytest.raises(FormatError):
        read_stimulus(TABLE_STIMULUS.replace(old, new, 1))


@pytest.mark.parametrize("old,new", [
    ("counters 3 0 12\n", "counters 3 0\n"),
    ("counters 3 0 12\n", "counters 3 0 012\n"),
    ("counters 3 0 12\nfinish\n", "counters 3 0 12\ncounters 3 0 12\nfinish\n"),
    ("counters 3 0 12\n", "counters 3 0 12\nextent 0102 absent\n"),
])
def test_reader_rejects_a_bad_counters_line(old, new):
    assert old in COUNTED_EXPECTED
    with pytest.raises(FormatError):
        read_expected(COUNTED_EXPECTED.replace(old, new, 1))


# traffic of the counterexample cases

def test_cycle_fails_sector_1_of_the_configured_volumes_only():
    stimulus, expected = load("apptag_cycle")
    for extent, record in zip(stimulus.extents, expected.extents):
        failing = [FAIL if index == 1 and extent.descriptor["volume"] in (9, 10) else 0 for index in range(4)]
        assert [sector.status for sector in record.sectors] == failing


@pytest.mark.parametrize("name", ["apptag_alternate", "apptag_pairs", "apptag_queue", "apptag_long_open",
                                  "apptag_idle_open", "apptag_crc_lookup"])
def test_only_volumes_9_and_10_fail(name):
    stimulus, expected = load(name)
    for extent, record in zip(stimulus.extents, expected.extents):
        failed = [sector.status & FAIL for sector in record.sectors]
        if not failed:
            assert record.mode == "prefix" and extent.data_frames[0].flips
        elif extent.descriptor["volume"] in (9, 10) and name != "apptag_alternate":
            assert failed[0] == FAIL and not any(failed[1:])
        elif extent.descriptor["volume"] == 9:
            assert all(failed)
        else:
            assert not any(failed)
