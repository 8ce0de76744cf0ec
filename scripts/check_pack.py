#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from clock_targets import errors as clock_errors

EXPECTED = {"TRELLIS_IO": 39, "IOLOGIC": 27, "DP16KD": 125, "EHXPLLL": 2, "MULT18X18D": 0, "ALU54B": 0}


def main():
    text = Path(sys.argv[1]).read_text(errors="replace")
    used = {match.group(1): (int(match.group(2)), int(match.group(3)))
            for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", text)}
    faults = []
    if "ERROR" in text:
        faults.append("the pack log has an ERROR line")
    for cell, count in EXPECTED.items():
        if cell not in used:
            faults.append(f"no utilisation line for {cell}")
        elif used[cell][0] != count:
            faults.append(f"{cell}: {used[cell][0]} used, {count} expected")
    for cell, (count, available) in used.items():
        if count > available:
            faults.append(f"{cell}: {count} used, only {available} on the device")
        print(f"{cell:14s} {count:6d} / {available}")
    faults += [f"clock target {fault}" for fault in clock_errors(text, timed=False)]
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
