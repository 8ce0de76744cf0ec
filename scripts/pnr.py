#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

from clock_targets import errors as clock_errors

ROOT = Path(__file__).resolve().parent.parent

# crossing bounds of the clock and reset plan: one period of the faster clock less 0.5 ns, and for
# handshake data, which is held from request to acknowledge, two destination periods less 0.5 ns
CLOCK_PERIODS = {"core_clk": 6.667, "rx_word_clk": 6.667, "engine_clk": 11.111, "reg_clk": 20.0, "ref_clk": 10.0}
HANDSHAKE_DATA = re.compile(r"(\.held\[|snapshot|read_value)")


def clock_name(event):
    name = event.split()[-1].replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    for known in CLOCK_PERIODS:
        if known in name:
            return known
    return name


def place_and_route(build, seed, placer, netlist, floorplan, router_options=(), timeout=None):
    out = build / f"seed{seed}"
    out.mkdir(parents=True, exist_ok=True)
    # a seed that is stopped or fails must not be reported from an earlier run's files
    for name in ("report.json", "routed.json", "routed.sdf", "top.config", "paths.txt"):
        (out / name).unlink(missing_ok=True)
    command = [
        "nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
        "--json", str(netlist),
        "--lpf", str(ROOT / "constraints" / "top.lpf"),
        "--placer", placer, "--seed", str(seed),
        "--pre-place", str(floorplan),
        "--report", str(out / "report.json"), "--detailed-timing-report",
        "--textcfg", str(out / "top.config"), "--write", str(out / "routed.json"),
        "--sdf", str(out / "routed.sdf"),
        "--log", str(out / "pnr.log"),
        *router_options,
    ]
    # the static placer's strict legalisation can spin without end, so a seed that runs too long is
    # stopped and reported as not met
    with open(out / "stdout.log", "w") as stdout:
        try:
            code = subprocess.run(command, stdout=stdout, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            stdout.write(f"stopped after {timeout} s\n")
            return seed, "timeout", out
    if (out / "routed.sdf").exists():
        with open(out / "paths.txt", "w") as paths:
            subprocess.run([sys.executable, str(ROOT / "scripts" / "timing_paths.py"), "--sdf", str(out / "routed.sdf"),
                            "--routed", str(out / "routed.json"), "--log", str(out / "pnr.log"),
                            "--clock", "core_clk", "--period", str(CLOCK_PERIODS["core_clk"]), "--groups", "60"],
                           stdout=paths, stderr=subprocess.STDOUT)
    return seed, code, out


def parse_log(log_text):
    fmax = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log_text):
        fmax[clock_name(match.group(1))] = (float(match.group(2)), match.group(3), float(match.group(4)))
    hold = len(re.findall(r"Hold/min time violation for", log_text))
    utilisation = {}
    for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", log_text):
        utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return fmax, hold, utilisation


def crossings(report):
    worst = {}
    for net in report.get("detailed_net_timings", []):
        source = net.get("event", "")
        if not source.startswith("posedge") and not source.startswith("negedge"):
            continue
        for endpoint in net.get("endpoints", []):
            sink = endpoint.get("event", "")
            if not sink.startswith("posedge") and not sink.startswith("negedge"):
                continue
            a, b = clock_name(source), clock_name(sink)
            if a == b:
                continue
            delay = max(endpoint["delay"])
            kind = "handshake data" if HANDSHAKE_DATA.search(net["net"]) else "synchronized"
            key = (a, b, kind)
            if key not in worst or delay > worst[key][0]:
                worst[key] = (delay, net["net"], endpoint["cell"])
    rows = []
    for (a, b, kind), (delay, net, cell) in sorted(worst.items()):
        if a not in CLOCK_PERIODS or b not in CLOCK_PERIODS:
            rows.append((a, b, kind, delay, None, net, cell, False))
            continue
        if kind == "handshake data":
            bound = 2 * CLOCK_PERIODS[b] - 0.5
        else:
            bound = min(CLOCK_PERIODS[a], CLOCK_PERIODS[b]) - 0.5
        rows.append((a, b, kind, delay, bound, net, cell, delay <= bound))
    return rows


def unit_of(cell):
    if cell.startswith("g_lane["):
        return "lane" + cell[len("g_lane[")]
    return cell.split(".")[0]


# yosys names a flop after a net that it drives, so the dispatcher's flop of a lane input carries the
# lane's name; a flop of the middle units goes by its source file, as in the floorplan, and the answer
# relays, which the floorplan holds in the dispatcher's region, go with the dispatcher
MIDDLE_FILES = {"rtl/dispatcher.sv": "u_dispatcher", "rtl/buffer_arbiter.sv": "u_sector_buffer",
                "rtl/buffer_merger.sv": "u_sector_buffer", "rtl/sector_buffer.sv": "u_sector_buffer",
                "rtl/buffer_bank.sv": "u_sector_buffer", "rtl/buffer_secded_decode.sv": "u_sector_buffer"}
BOUNDARY_NET = 5.9


def boundaries(sdf, routed):
    """Longest core_clk wire between a lane and the dispatcher or the buffer, for each pair of units.

    A LUT belongs to the unit of the core_clk flops that it feeds, through any number of LUTs, and a
    LUT that feeds flops of both sides belongs to neither. A wire crosses when its driver and its load
    belong to a lane and a middle unit. It is flop to flop when a flop drives it; a LUT may take it at
    the far end, as a register slice's ready and enable logic does. Wire delays are the routed
    interconnect delays of the SDF, maximum corner."""
    module = next(iter(routed["modules"].values()))
    cells = module["cells"]
    core_bits = set()
    for name, net in module["netnames"].items():
        if "core_clk" in name:
            core_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
    loads = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input" and port not in ("CLK", "WCK"):
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append(name)

    def flop_unit(name):
        cell = cells[name]
        if not any(bit in core_bits for bit in cell["connections"].get("CLK", [])):
            return None
        source = cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]
        if name.startswith("g_lane[") and "answer" in name and source == "rtl/top.sv":
            return "u_dispatcher"
        return MIDDLE_FILES.get(source, unit_of(name))

    forward = {}

    def unit(name):
        cell = cells.get(name)
        if cell is None:
            return None
        if cell["type"] == "TRELLIS_FF":
            return flop_unit(name)
        if cell["type"] != "TRELLIS_COMB":
            return None
        if name in forward:
            return forward[name]
        forward[name] = None
        found = set()
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    for load in loads.get(bit, []) if isinstance(bit, int) else []:
                        found.add(unit(load))
        found.discard(None)
        forward[name] = found.pop() if len(found) == 1 else None
        return forward[name]

    worst = {}
    with open(sdf) as handle:
        for line in handle:
            if not line.lstrip().startswith("(INTERCONNECT"):
                continue
            parts = line.split()
            source = parts[1].replace("\\", "").rsplit("/", 1)[0]
            sink = parts[2].replace("\\", "").rsplit("/", 1)[0]
            a = unit(source)
            b = unit(sink) if a is not None else None
            if a is None or b is None or a == b:
                continue
            lanes = [name for name in (a, b) if re.fullmatch(r"lane\d", name)]
            middle = [name for name in (a, b) if name in ("u_dispatcher", "u_sector_buffer")]
            if len(lanes) != 1 or len(middle) != 1:
                continue
            delay = float(parts[3].strip("()").split(":")[2]) / 1000.0
            row = worst.setdefault((a, b), {"delay": 0.0, "wire": "", "into_logic": 0, "from_logic": 0,
                                            "from_logic_wire": ""})
            if cells[source]["type"] != "TRELLIS_FF":
                row["from_logic"] += 1
                row["from_logic_wire"] = f"{source} -> {sink}"
            elif cells[sink]["type"] != "TRELLIS_FF":
                row["into_logic"] += 1
            if delay > row["delay"]:
                row["delay"], row["wire"] = delay, f"{source} -> {sink}"
    return sorted((a, b, row) for (a, b), row in worst.items())


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


UNIT_COLOURS = [
    ("g_lane[0]", (230, 25, 75)), ("g_lane[1]", (60, 180, 75)), ("g_lane[2]", (255, 225, 25)),
    ("g_lane[3]", (0, 130, 200)), ("g_lane[4]", (245, 130, 48)), ("g_lane[5]", (145, 30, 180)),
    ("u_sector_buffer", (70, 240, 240)), ("u_dispatcher", (240, 50, 230)), ("u_rx_link", (210, 245, 60)),
    ("u_tx_link", (250, 190, 212)), ("u_reg_block", (170, 110, 40)),
]


def placement_picture(routed, path, scale=4):
    design = json.loads(routed.read_text())
    module = next(iter(design["modules"].values()))
    width, height = 127 * scale, 96 * scale
    pixels = [24] * (width * height * 3)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        colour = (120, 120, 120)
        for prefix, unit_colour in UNIT_COLOURS:
            if prefix in name:
                colour = unit_colour
                break
        if cell["type"] == "DP16KD":
            colour = tuple(min(255, c + 60) for c in colour)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = colour
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--report-only", action="store_true")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--placer", default="static")
    parser.add_argument("--netlist", help="synthesized json, default <build>/synth/top.json")
    parser.add_argument("--floorplan", default=str(ROOT / "flow" / "floorplan.py"))
    parser.add_argument("--router", default="router1", choices=["router1", "router2"])
    parser.add_argument("--tmg-ripup", action="store_true", help="timing-driven rip-up in the router")
    parser.add_argument("--timeout", type=float, default=3000.0, help="seconds a seed may run")
    args = parser.parse_args()
    build = (ROOT / args.build).resolve() / "pnr"
    build.mkdir(parents=True, exist_ok=True)

    if args.report_only:
        results = [(seed, 0 if "Program finished normally" in (build / f"seed{seed}" / "pnr.log").read_text(errors="replace")
                    else 1, build / f"seed{seed}") for seed in args.seeds]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.seeds)) as pool:
            netlist = Path(args.netlist) if args.netlist else build.parent / "synth" / "top.json"
            router_options = ["--router", args.router] + (["--tmg-ripup"] if args.tmg_ripup else [])
            results = list(pool.map(lambda seed: place_and_route(build, seed, args.placer, netlist, args.floorplan,
                                                                 router_options, args.timeout),
                                    args.seeds))

    summary = []
    met_any = False
    for seed, code, out in results:
        log = out / "pnr.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        fmax, hold, utilisation = parse_log(text)
        report_path = out / "report.json"
        cross = crossings(json.loads(report_path.read_text())) if report_path.exists() else []
        clocks_met = bool(fmax) and all(status == "PASS" for _, status, _ in fmax.values())
        cross_met = bool(cross) and all(row[7] for row in cross)
        # nextpnr passes a clock against the constraint that it derives through the PLLs and dividers, so
        # each constraint is also held against the specification's frequency
        target_faults = clock_errors(text)
        routed_path = out / "routed.json"
        bounds = []
        if (out / "routed.sdf").exists() and routed_path.exists():
            bounds = boundaries(out / "routed.sdf", json.loads(routed_path.read_text()))
        bounds_met = bool(bounds) and all(row["delay"] <= BOUNDARY_NET and row["from_logic"] == 0 for _, _, row in bounds)
        met = code == 0 and clocks_met and hold == 0 and cross_met and bounds_met and not target_faults
        met_any |= met
        summary.append({"seed": seed, "exit": code, "fmax": fmax, "hold_violations": hold,
                        "utilisation": utilisation, "crossings": cross, "boundaries": bounds, "boundaries_met": bounds_met,
                        "clock_target_faults": target_faults, "met": met})
        print(f"seed {seed}: exit {code}, {'met' if met else 'NOT met'}, hold violations {hold}")
        for fault in target_faults:
            print(f"  clock target {fault}")
        for clock, (achieved, status, constraint) in sorted(fmax.items()):
            print(f"  {clock:12s} {achieved:8.2f} MHz against {constraint:7.2f} MHz {status}")
        for a, b, kind, delay, bound, net, cell, ok in cross:
            bound_text = f"{bound:.2f}" if bound is not None else "none"
            print(f"  crossing {a} -> {b}, {kind}: worst {delay:.2f} ns, bound {bound_text} ns, {'ok' if ok else 'OVER'} ({net})")
        paths = out / "paths.txt"
        if paths.exists():
            for line in paths.read_text().splitlines()[:3]:
                print(f"  paths: {line}")
        for a, b, row in bounds:
            verdict = "ok" if row["delay"] <= BOUNDARY_NET and row["from_logic"] == 0 else "OVER"
            print(f"  boundary {a} -> {b}: longest core_clk wire {row['delay']:.2f} ns against {BOUNDARY_NET} ns, "
                  f"{row['into_logic']} wires into logic, {row['from_logic']} from logic, {verdict} ({row['wire']})"
                  + (f"; from logic: {row['from_logic_wire']}" if row["from_logic"] else ""))
        if not bounds:
            print("  boundary: no SDF or routed netlist, not checked")
        if (out / "routed.json").exists() and seed == args.seeds[0]:
            placement_picture(out / "routed.json", build / f"placement_seed{seed}.png")

    (build / "summary.json").write_text(json.dumps(summary, indent=1, default=list))
    committed = next(row for row in summary if row["seed"] == args.seeds[0])
    ok = committed["met"] and met_any and len(summary) >= 2 and any(row["met"] for row in summary[1:])
    print("PASS pnr" if ok else "FAIL pnr: the committed seed and at least one other must meet every clock, hold and crossing bound")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
