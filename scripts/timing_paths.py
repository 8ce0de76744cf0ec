#!/usr/bin/env python3
"""Every failing endpoint of one clock, from the SDF and routed netlist that nextpnr-ecp5 writes.

nextpnr reports only the worst path of each clock. This script runs a setup analysis of its own over
the delays of the SDF (interconnect, cell arcs and setup checks, maximum corner) and the connectivity
of the routed JSON, and lists every register whose slack is negative, grouped by the start and end
register names, with the worst path of each group. Its worst arrival is compared with the worst path
that nextpnr printed in its log, and the script fails if the two differ by more than 2%, so that a
change in either file format cannot pass unnoticed.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK"}
TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")


def unescape(name):
    return name.replace("\\", "")


def parse_sdf(path):
    """Interconnect arcs, cell arcs and setup checks, maximum values in ns."""
    inter = []
    arcs = []
    setup = {}
    cell_type = {}
    instance = None
    ctype = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INTERCONNECT"):
                parts = line.split()
                src, dst = unescape(parts[1]), unescape(parts[2])
                delay = float(parts[3].strip("()").split(":")[2]) / 1000.0
                inter.append((src, dst, delay))
            elif line.startswith("(CELLTYPE"):
                ctype = line.split('"')[1]
            elif line.startswith("(INSTANCE"):
                instance = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
                cell_type[instance] = ctype
            elif line.startswith("(IOPATH"):
                parts = line.split()
                delay = float(parts[3].strip("()").split(":")[2]) / 1000.0
                arcs.append((instance, parts[1], parts[2], delay))
            elif line.startswith("(SETUPHOLD") or line.startswith("(SETUP "):
                found = re.match(r"\((?:SETUPHOLD|SETUP) \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) \(([\d.:-]+)\)", line)
                if not found:
                    raise SystemExit(f"timing_paths: unparsed timing check line: {line}")
                port, clock_port, value = found.groups()
                delay = float(value.split(":")[2]) / 1000.0
                key = (instance, port)
                setup[key] = (clock_port, max(setup.get(key, (clock_port, 0.0))[1], delay))
    return inter, arcs, setup, cell_type


def load_netlist(path):
    design = json.loads(Path(path).read_text())
    tops = [m for m in design["modules"].values() if "top" in m.get("attributes", {})]
    if len(tops) != 1:
        raise SystemExit(f"timing_paths: {len(tops)} top modules in {path}")
    top = tops[0]
    bit_names = {}
    for name, info in top["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(info["bits"]) == 1 else f"{name}[{index}]"
            old = bit_names.get(bit)
            hidden = info.get("hide_name", 0)
            score = (hidden, "$" in name, len(label))
            if old is None or score < old[0]:
                bit_names[bit] = (score, label)
    return top["cells"], {bit: label for bit, (_, label) in bit_names.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--log", help="nextpnr log, for the cross-check of the worst path")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--groups", type=int, default=40)
    args = parser.parse_args()

    cells, bit_names = load_netlist(args.routed)
    inter, arcs, setup, cell_type = parse_sdf(args.sdf)
    if not inter or not arcs or not setup:
        raise SystemExit("timing_paths: the SDF has no interconnect, cell arcs or timing checks")

    def clock_of(cell, port):
        info = cells.get(cell)
        if info is None:
            return None
        bits = info["connections"].get(port, [])
        if not bits or isinstance(bits[0], str):
            return None
        return bit_names.get(bits[0], "")

    def register_name(cell):
        info = cells.get(cell, {})
        for port in ("Q",):
            bits = info.get("connections", {}).get(port, [])
            if bits and not isinstance(bits[0], str):
                return bit_names.get(bits[0], cell)
        return cell

    def source_line(cell):
        text = cells.get(cell, {}).get("attributes", {}).get("src", "")
        first = text.split("|")[0]
        if not first or "/share/yosys/" in first:
            return f"{cell_type.get(cell, '?')} {cell.split('.')[0]}"
        return first.rsplit(".", 1)[0] if re.search(r":\d+\.\d+$", first) else first

    # graph of pins
    fanout = collections.defaultdict(list)
    indegree = collections.Counter()
    starts = {}
    for src, dst, delay in inter:
        fanout[src].append((dst, delay))
        indegree[dst] += 1
    for instance, a, b, delay in arcs:
        if a in CLOCK_PORTS:
            clock = clock_of(instance, a)
            if clock is not None and args.clock in clock:
                pin = f"{instance}/{b}"
                starts[pin] = max(starts.get(pin, 0.0), delay)
            continue
        src, dst = f"{instance}/{a}", f"{instance}/{b}"
        fanout[src].append((dst, delay))
        indegree[dst] += 1

    # longest arrival from the chosen clock's launch points, in topological order
    arrival = dict(starts)
    previous = {}
    order = collections.deque(pin for pin in set(fanout) | set(starts) if indegree[pin] == 0)
    remaining = dict(indegree)
    visited = 0
    while order:
        pin = order.popleft()
        visited += 1
        here = arrival.get(pin)
        for dst, delay in fanout.get(pin, ()):
            if here is not None and (dst not in arrival or here + delay > arrival[dst]):
                arrival[dst] = here + delay
                previous[dst] = pin
            remaining[dst] -= 1
            if remaining[dst] == 0:
                order.append(dst)
    stuck = [pin for pin, count in remaining.items() if count > 0]
    if stuck:
        print(f"timing_paths: {len(stuck)} pins on combinational loops left out, e.g. {stuck[:3]}")

    failing = []
    endpoints = 0
    for (instance, port), (clock_port, delay) in setup.items():
        clock = clock_of(instance, clock_port)
        if clock is None or args.clock not in clock:
            continue
        pin = f"{instance}/{port}"
        if pin not in arrival:
            continue
        endpoints += 1
        slack = args.period - delay - arrival[pin]
        if slack < 0:
            failing.append((slack, pin))
    failing.sort()

    if endpoints == 0:
        raise SystemExit(f"timing_paths: no endpoint of a clock named like {args.clock}")
    worst_arrival = max((arrival[f"{i}/{p}"] + d for (i, p), (cp, d) in setup.items()
                         if f"{i}/{p}" in arrival and (clock_of(i, cp) or "").find(args.clock) >= 0), default=0.0)
    print(f"clock {args.clock}: {endpoints} endpoints timed, {len(failing)} with negative slack against {args.period:.3f} ns; "
          f"worst arrival with setup {worst_arrival:.3f} ns ({1000.0 / worst_arrival:.1f} MHz)")

    if args.log:
        text = Path(args.log).read_text(errors="replace")
        found = re.findall(r"Max frequency for clock\s+'[^']*" + re.escape(args.clock) + r"[^']*': ([\d.]+) MHz", text)
        if not found:
            raise SystemExit(f"timing_paths: no Fmax line for {args.clock} in {args.log}")
        reported = 1000.0 / float(found[-1])
        if abs(reported - worst_arrival) > 0.02 * reported:
            raise SystemExit(f"timing_paths: worst arrival {worst_arrival:.3f} ns differs from nextpnr's {reported:.3f} ns")
        print(f"cross-check: nextpnr's worst path {reported:.3f} ns, this analysis {worst_arrival:.3f} ns")

    def path_of(pin):
        chain = [pin]
        while chain[-1] in previous:
            chain.append(previous[chain[-1]])
        return list(reversed(chain))

    groups = collections.OrderedDict()
    for slack, pin in failing:
        chain = path_of(pin)
        start_cell = chain[0].rsplit("/", 1)[0]
        end_cell = pin.rsplit("/", 1)[0]
        key = (source_line(start_cell), source_line(end_cell))
        if key not in groups:
            groups[key] = [slack, 0, chain, f"{register_name(start_cell)} -> {register_name(end_cell)}"]
        groups[key][1] += 1

    print(f"{len(groups)} start/end register groups")
    for (start, end), (slack, count, chain, names) in list(groups.items())[:args.groups]:
        levels = sum(1 for p in chain if p.endswith("/F") or p.endswith("/FCO") or p.endswith("/OFX"))
        print(f"{slack:7.3f} ns  {count:4d} endpoints  {levels} levels  {start} -> {end}  ({names[:160]})")
        for pin in chain:
            cell = pin.rsplit("/", 1)[0]
            loc = cells.get(cell, {}).get("attributes", {}).get("NEXTPNR_BEL", "")
            print(f"           {arrival.get(pin, 0.0):6.3f}  {pin[-90:]}  {loc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
