#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# each target, its time limit in seconds and the lines that carry its figures; a target whose figure lines
# are missing from its log has not shown its result and fails. The netlist count must read N of N, so that
# a case that failed without failing make still fails the release.
STEPS = {
    "lint": (900, []),
    "test": (900, [r"^\d+ passed"]),
    "sim": (3600, [r"^\d+ of \d+ cases passed"]),
    "sim-long": (9000, [r"^tb: rate ", r"^tb: receive link ", r"^tb: engines ", r"^\d+ of \d+ cases passed"]),
    "coverage": (5400, [r"^rtl line coverage "]),
    "model": (3600, [r"\.pass: .* states, ", r"\.caught: "]),
    "sim-icarus": (4500, [r"^PASS "]),
    "sim-4state": (1800, [r"^PASS "]),
    "synth": (2400, []),
    "sim-netlist": (7200, [r"^PASS netlist checks", r"^(PASS|FAIL) \w+( |$)", r" on the netlist: \d+ s",
                           r"^netlist cases: \d+ s", r"^(\d+) of \1 cases passed"]),
    "pnr": (4500, [r"^seed \d+: ", r"^\s+\w+\s+[\d.]+ MHz against", r"^PASS pnr"]),
    "bitstream": (900, []),
}

# chains run side by side and a chain starts once the step it follows has passed. The models run first and
# alone, because each of their runs has a five-minute limit. The netlist simulation and place and route
# read the one synthesized netlist.
CHAINS = [
    (None, ["model"]),
    ("model", ["lint", "test", "sim", "sim-long", "coverage"]),
    ("model", ["sim-icarus", "sim-4state"]),
    ("model", ["synth", "pnr", "bitstream"]),
    ("synth", ["sim-netlist"]),
]


class Release:
    def __init__(self, build, log_dir):
        self.build = build
        self.log_dir = log_dir
        self.lock = threading.Lock()
        self.failed = threading.Event()
        self.running = {}
        self.results = {}
        self.done = {name: threading.Event() for name in STEPS}

    def run(self, name):
        timeout, patterns = STEPS[name]
        log = self.log_dir / f"{name}.log"
        start = time.time()
        with open(log, "w") as handle:
            proc = subprocess.Popen(["make", "-s", name, f"BUILD={self.build}"], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, start_new_session=True)
            with self.lock:
                self.running[name] = proc
            try:
                code = proc.wait(timeout=timeout)
                reason = f"exit {code}" if code else ""
            except subprocess.TimeoutExpired:
                os.killpg(proc.pid, signal.SIGKILL)
                proc.wait()
                code, reason = -1, f"time-out after {timeout} s"
            with self.lock:
                del self.running[name]
        text = log.read_text(errors="replace")
        figures = [line for line in text.splitlines() if any(re.search(p, line) for p in patterns)]
        missing = [p for p in patterns if not any(re.search(p, line) for line in figures)]
        if code == 0 and missing:
            code, reason = -1, "no line matching " + ", ".join(missing)
        if self.failed.is_set() and code != 0:
            verdict = "stopped"
        else:
            verdict = "passed" if code == 0 else "FAILED"
        self.results[name] = (verdict, time.time() - start, reason, figures)
        print(f"{verdict} {name} ({time.time() - start:.0f} s){' ' + reason if reason else ''}", flush=True)
        if code != 0:
            self.stop()
        self.done[name].set()
        return code == 0

    def stop(self):
        self.failed.set()
        with self.lock:
            for proc in self.running.values():
                try:
                    os.killpg(proc.pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass

    def chain(self, after, steps):
        try:
            if after is not None:
                self.done[after].wait()
                if self.results.get(after, ("",))[0] != "passed":
                    return
            for name in steps:
                if self.failed.is_set() or not self.run(name):
                    return
        finally:
            # a step that never runs must still release the chains that wait for it
            for name in steps:
                self.done[name].set()


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--reuse-build", action="store_true", help="allow a build folder that is not empty")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")
    leftovers = [path.name for path in build.iterdir()] if build.exists() else []
    problems = []
    if not commit:
        problems.append("not a git checkout")
    if changes:
        problems.append("the checkout has changes that are not committed")
    if leftovers and not args.reuse_build:
        problems.append(f"the build folder is not empty: {' '.join(sorted(leftovers))}")
    if problems:
        for problem in problems:
            print(f"FAIL release: {problem}")
        return 1

    log_dir = build / "release"
    log_dir.mkdir(parents=True, exist_ok=True)
    started = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime())
    print(f"release of {commit}, started {started}", flush=True)
    release = Release(build, log_dir)
    threads = [threading.Thread(target=release.chain, args=chain) for chain in CHAINS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    lines = [f"release of {commit}", f"started {started}, ended {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())}",
             f"build folder empty at the start: {'yes' if not leftovers else 'no'}", ""]
    for name in STEPS:
        verdict, elapsed, reason, figures = release.results.get(name, ("not run", 0.0, "", []))
        lines.append(f"{verdict} {name} ({elapsed:.0f} s){' ' + reason if reason else ''}")
        lines += [f"    {line.strip()}" for line in figures]
    bitstream = build / "pnr" / "top.bit"
    if release.results.get("bitstream", ("",))[0] == "passed":
        if bitstream.exists() and bitstream.stat().st_size > 0:
            lines.append(f"    bitstream {bitstream.stat().st_size} bytes")
        else:
            release.results["bitstream"] = ("FAILED", 0.0, "no bitstream written", [])
            lines.append("FAILED bitstream: no bitstream written")
    ok = all(release.results.get(name, ("not run",))[0] == "passed" for name in STEPS)
    lines.append("PASS release" if ok else "FAIL release")
    (log_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
