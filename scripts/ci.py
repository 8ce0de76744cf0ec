#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TOOLS = ["yosys", "nextpnr-ecp5", "verilator", "iverilog", "vvp", "python3"]


def known_failures():
    listed = {}
    for line in (ROOT / "tests" / "known_failures.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split(None, 1)
            listed[name] = reason
    return listed


KNOWN = known_failures()


def run(name, command, timeout, log_dir, results, counter=None):
    log = log_dir / (re.sub(r"[^A-Za-z0-9_.-]", "_", name) + ".log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            proc = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, shell=isinstance(command, str))
        code = proc.returncode
        reason = f"exit {code}" if code else ""
    except subprocess.TimeoutExpired:
        code = -1
        reason = f"time-out after {timeout} s"
    except OSError as error:
        code = -1
        reason = str(error)
    elapsed = time.time() - start
    text = log.read_text(errors="replace") if log.exists() else ""
    passed = code == 0
    counted_reason = ""
    verdicts = []
    if counter is not None:
        counted_ok, counted_reason, verdicts = counter(text)
        passed = passed and counted_ok
        reason = reason or counted_reason
        for case, ok, detail in verdicts:
            results.append((f"{name}: {case}", ok if ok else ("known", case)))
            mark = "PASS" if ok else ("KNOWN FAIL" if case in KNOWN else "FAIL")
            print(f"{mark} {name}: {case}{' ' + detail if detail else ''}")
    failing = [case for case, ok, _ in verdicts if not ok]
    # a short or unreadable verdict list is never rescued by listed misses
    if not passed and code != -1 and not counted_reason and failing and all(case in KNOWN for case in failing):
        # the step failed only through listed misses, which are counted as failed below
        passed = True
        reason = "only listed misses failed: " + ", ".join(failing)
    results.append((name, passed))
    status = "PASS" if passed else "FAIL"
    print(f"{status} {name} ({elapsed:.0f} s){' ' + reason if reason else ''}", flush=True)
    if not passed:
        for line in text.strip().splitlines()[-15:]:
            print(f"    {line}")
    return passed


def pytest_counter(text):
    match = re.search(r"(\d+) passed", text)
    failed = re.search(r"(\d+) failed", text)
    if not match or failed:
        return False, "no pytest summary" if not match else f"{failed.group(1)} failed", []
    return True, f"{match.group(1)} tests", []


def verdict_counter(minimum):
    def count(text):
        verdicts = []
        for match in re.finditer(r"^(PASS|FAIL) (\S+)(.*)$", text, re.MULTILINE):
            verdicts.append((match.group(2), match.group(1) == "PASS", match.group(3).strip()))
        if len(verdicts) < minimum:
            return False, f"{len(verdicts)} verdicts, at least {minimum} expected", verdicts
        return all(ok for _, ok, _ in verdicts), "", verdicts
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--only", action="append", default=[])
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    log_dir = build / "ci"
    log_dir.mkdir(parents=True, exist_ok=True)
    results = []

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    results.append(("tools present", not missing))
    print(f"{'PASS' if not missing else 'FAIL'} tools present{' missing ' + ' '.join(missing) if missing else ''}")

    # two chains side by side: the simulations, and synthesis with the planted faults, which share no
    # build folder with them
    simulation = [
        ("lint", "make -s lint", 900, None),
        ("python tests", f"{sys.executable} -m pytest tests -q -p no:cacheprovider", 900, pytest_counter),
        ("crossing library bench", "make -s bench-lib", 600, verdict_counter(1)),
        ("engine unit bench", "make -s bench-engine", 1200, verdict_counter(1)),
        ("checker unit bench", "make -s bench-checker", 900, verdict_counter(1)),
        ("receive link edge bench", "make -s bench-rx-edge", 900, verdict_counter(4)),
        ("register block bench", "make -s bench-regs", 900, verdict_counter(1)),
        ("top testbench", "make -s sim", 3600, verdict_counter(40)),
        ("top testbench, icarus four-state run", "make -s sim-4state", 900, verdict_counter(1)),
    ]
    implementation = [
        ("synthesis and pack", "make -s pack", 2400, None),
        ("netlist checks", "make -s netlist-checks", 600, verdict_counter(1)),
        ("planted faults", "make -s faults", 3000, verdict_counter(4)),
    ]
    def chain(steps):
        for name, command, timeout, counter in steps:
            if args.only and not any(word in name for word in args.only):
                continue
            run(name, command, timeout, log_dir, results, counter)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for future in [pool.submit(chain, simulation), pool.submit(chain, implementation)]:
            future.result()

    passed = sum(1 for _, ok in results if ok is True)
    known = [ok[1] for _, ok in results if isinstance(ok, tuple) and ok[1] in KNOWN]
    unexpected = len(results) - passed - len(known)
    for case in known:
        print(f"listed miss: {case}: {KNOWN[case]}")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if unexpected == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
