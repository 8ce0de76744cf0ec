from dataclasses import dataclass

from .constants import APP_CHECKED, APP_TABLE_ERROR, APP_UNCHECKED, INJ_TABLE, ST_APP_TAG

TABLE_ADDRESS = 0x1000
TABLE_ENTRIES = 256
TABLE_STATUS_ADDRESS = 0x0017
TABLE_PARITY_ERROR = 0

# answer states of the lookup port
UNCHECKED = APP_UNCHECKED
CHECKED = APP_CHECKED
TABLE_ERROR = APP_TABLE_ERROR

APPTAG_STATUS_BIT = ST_APP_TAG
INJECT_TABLE = INJ_TABLE
LOG_TABLE_ERROR = 5

# core counter indices, after the 23 of the first release
APP_TAG_MISMATCHES = 23
UNCHECKED_OPENS = 24
TABLE_ERRORS = 25
CORE_COUNTERS = 26

# stored bits that ECC_INJECT flips at the next write of the entry
INJECTION_FLIPS = {"single": 0x001, "double": 0x101}


def entry_word(tag, mask):
    assert 0 <= tag <= 0xFFFF and 0 <= mask <= 0xFFFF
    return (mask << 16) | tag


def byte_parity(word):
    parity = 0
    for byte in range(4):
        parity |= (bin((word >> (8 * byte)) & 0xFF).count("1") & 1) << byte
    return parity


def stored_entry(word, injection=None):
    # parity is formed from the written word, the flip lands after it
    assert 0 <= word <= 0xFFFF_FFFF
    stored = (byte_parity(word) << 32) | word
    if injection is not None:
        stored ^= INJECTION_FLIPS[injection]
    return stored


def parity_good(stored):
    return byte_parity(stored & 0xFFFF_FFFF) == stored >> 32


@dataclass(frozen=True)
class AppCheck:
    state: int
    mask: int = 0
    tag: int = 0


class VolumeTable:
    def __init__(self):
        self.stored = [0] * TABLE_ENTRIES

    def write(self, volume, word, injection=None):
        if not 0 <= volume < TABLE_ENTRIES:
            raise ValueError(f"volume {volume} has no table entry")
        self.stored[volume] = stored_entry(word, injection)

    def read(self, volume):
        # the register read returns the stored word and the parity verdict for TABLE_STATUS
        stored = self.stored[volume]
        return stored & 0xFFFF_FFFF, not parity_good(stored)

    def lookup(self, volume, pll_b_locked=True):
        if not pll_b_locked:
            return AppCheck(TABLE_ERROR)
        if volume >= TABLE_ENTRIES:
            return AppCheck(UNCHECKED)
        stored = self.stored[volume]
        if not parity_good(stored):
            return AppCheck(TABLE_ERROR)
        return AppCheck(CHECKED, (stored >> 16) & 0xFFFF, stored & 0xFFFF)


def apptag_status(check, field):
    stored_tag = (field >> 32) & 0xFFFF
    if check.state == TABLE_ERROR:
        return 1 << APPTAG_STATUS_BIT
    if check.state == CHECKED and (stored_tag ^ check.tag) & check.mask:
        return 1 << APPTAG_STATUS_BIT
    return 0


def table_error_entry(volume, lane, slot):
    return (LOG_TABLE_ERROR << 32) | (volume << 8) | (2 * lane + slot)
