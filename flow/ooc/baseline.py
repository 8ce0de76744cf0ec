#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SYNTH_CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"]
REQUIRED_CELLS = ["LUT4", "TRELLIS_FF"]
PLACED_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"]


def synthesis_cells(stat, unit):
    text = stat.read_text()
    section = re.search(rf"^=== {re.escape(unit)} ===\n(.*?)(?=^===|\Z)", text, re.M | re.S)
    if not section:
        raise ValueError(f"no section for {unit}")
    total = re.search(r"^\s+(\d+) cells$", section.group(1), re.M)
    if not total:
        raise ValueError("no cell total")
    cells = {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s{3}(\S+)$", section.group(1), re.M)}
    if sum(cells.values()) != int(total.group(1)):
        raise ValueError(f"cell lines add up to {sum(cells.values())}, the total is {total.group(1)}")
    for name in REQUIRED_CELLS:
        if name not in cells:
            raise ValueError(f"no {name} line")
    return cells


def placed_figures(report):
    data = json.loads(report.read_text())
    utilization = data["utilization"]
    used = {name: int(utilization[name]["used"]) for name in PLACED_CELLS}
    clocks = {name: (float(value["achieved"]), float(value["constraint"])) for name, value in data["fmax"].items()}
    return used, clocks


def main():
    parser = argparse.ArgumentParser(prog="flow/ooc/baseline.py")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--dir", type=Path, required=True, help="folder of stat.txt and the reports")
    parser.add_argument("--stat", type=Path, help="yosys stat output, DIR/stat.txt if not given")
    parser.add_argument("--top", help="module of the stat output, the unit if not given")
    parser.add_argument("--report", default="seed{}.json", help="name of a seed's report in DIR, {} for the seed")
    parser.add_argument("--clock", action="append", required=True, metavar="NAME=MHZ",
                        help="a clock that every report must hold, with its constraint")
    parser.add_argument("--summary", type=Path, required=True, help="file that the figures are appended to")
    parser.add_argument("seeds", nargs="+")
    options = parser.parse_args()

    lines = []
    failed = False

    def fail(message):
        nonlocal failed
        failed = True
        lines.append(f"FAIL {options.unit} {message}")

    expected = {}
    for clock in options.clock:
        name, _, mhz = clock.partition("=")
        expected[name] = float(mhz)

    # synthesis
    stat = options.stat or options.dir / "stat.txt"
    cells = {}
    try:
        cells = synthesis_cells(stat, options.top or options.unit)
    except (OSError, ValueError) as error:
        fail(f"synthesis: {error} in {stat}")
    if cells:
        figures = ", ".join(f"{name} {cells.get(name, 0)}" for name in SYNTH_CELLS)
        others = ", ".join(f"{name} {count}" for name, count in sorted(cells.items()) if name not in SYNTH_CELLS)
        lines.append(f"{options.unit} synthesis: {figures}" + (f", other cells: {others}" if others else ""))

    # place and route, one report a seed
    for seed in options.seeds:
        report = options.dir / options.report.format(seed)
        try:
            used, clocks = placed_figures(report)
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"seed {seed}: report {report} cannot be read ({type(error).__name__}: {error})")
            continue
        timing = ", ".join(f"{name} {achieved:.2f} MHz (constraint {constraint:.2f})"
                           for name, (achieved, constraint) in sorted(clocks.items()))
        lines.append(f"{options.unit} seed {seed}: " + ", ".join(f"{name} {used[name]}" for name in PLACED_CELLS)
                     + f"; {timing}")
        for name, mhz in expected.items():
            if name not in clocks:
                fail(f"seed {seed}: no Fmax for clock {name}")
            elif abs(clocks[name][1] - mhz) > 0.05:
                fail(f"seed {seed}: clock {name} constrained at {clocks[name][1]:.2f} MHz, expected {mhz:.2f}")
        for name in clocks:
            if name not in expected:
                fail(f"seed {seed}: clock {name} is not one of the unit's clocks")

        # a report from another netlist shows as a different flip-flop or EBR count
        if cells:
            for synth_name, placed_name in (("TRELLIS_FF", "TRELLIS_FF"), ("DP16KD", "DP16KD")):
                if cells.get(synth_name, 0) != used[placed_name]:
                    fail(f"seed {seed}: {placed_name} {used[placed_name]} placed, "
                         f"{cells.get(synth_name, 0)} synthesized")

    with options.summary.open("a") as summary:
        for line in lines:
            print(line)
            summary.write(line + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
