#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# the specification's clocks, by the net that carries each one, in MHz
TARGETS = {
    "rx_clk": ("rx_clk", 300.0),
    "ref_clk": ("ref_clk", 100.0),
    "rx_edge_clk": ("u_rx_link.rx_edge_clk", 300.0),
    "rx_word_clk": ("u_rx_link.rx_word_clk", 150.0),
    "tx_edge_clk": ("tx_edge_clk", 300.0),
    "core_clk": ("core_clk", 150.0),
    "engine_clk": ("engine_clk", 90.0),
    "reg_clk": ("reg_clk", 50.0),
}
FABRIC_CLOCKS = ("rx_word_clk", "core_clk", "engine_clk", "reg_clk")

# nextpnr prints a derived constraint to 0.1 MHz and the constraint of its timing check to 0.01 MHz,
# from a period rounded to the picosecond (150 MHz is checked at 150.01)
TOLERANCE = 0.05


def constraints(log_text):
    found = {}
    for net, mhz in re.findall(r"constraining clock net '([^']+)' to ([\d.]+) MHz", log_text):
        found[net] = float(mhz)
    for mhz, net in re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log_text):
        found[net] = float(mhz)
    return found


# the constraint of the last timing check of each fabric clock, from its "Max frequency" line
def checked_at(log_text):
    found = {}
    for net, mhz in re.findall(r"Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", log_text):
        found[net.replace("$glbnet$", "")] = float(mhz)
    return found


def errors(log_text, timed=True):
    found = constraints(log_text)
    checked = checked_at(log_text) if timed else {}
    faults = []
    for clock, (net, target) in TARGETS.items():
        if net not in found:
            faults.append(f"{clock}: the log constrains no net {net}")
        elif abs(found[net] - target) > TOLERANCE:
            faults.append(f"{clock}: net {net} is constrained to {found[net]:.2f} MHz, the specification gives {target:.2f}")
        if not timed or clock not in FABRIC_CLOCKS:
            continue
        if net not in checked:
            faults.append(f"{clock}: the log has no timing result for net {net}")
        elif abs(checked[net] - target) > TOLERANCE:
            faults.append(f"{clock}: net {net} is timed at {checked[net]:.2f} MHz, the specification gives {target:.2f}")
    return faults


def main():
    timed = "--pack" not in sys.argv[2:]
    faults = errors(Path(sys.argv[1]).read_text(errors="replace"), timed)
    for fault in faults:
        print(f"FAIL clock target {fault}")
    if not faults:
        print(f"PASS clock targets: {len(TARGETS)} clocks at the specification's frequencies")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
