#!/usr/bin/env python3
import argparse
import functools
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import faults  # noqa: E402

TOOLS = ["yosys", "nextpnr-ecp5", "verilator", "iverilog", "vvp", "python3"]


def known_failures():
    listed = {}
    for line in (ROOT / "tests" / "known_failures.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split(None, 1)
            listed[name] = reason
    return listed


KNOWN = known_failures()
OUTPUT = threading.Lock()


def say(text):
    with OUTPUT:
        print(text, flush=True)


def log_name(name):
    return re.sub(r"[^A-Za-z0-9_.-]", "_", name) + ".log"


def execute(command, timeout, log):
    # code None means that the command was stopped or never started
    start = time.time()
    try:
        code, cpu = faults.run_logged(command, ROOT, log, timeout)
        reason = f"time-out after {timeout} s" if code is None else (f"exit {code}" if code else "")
    except OSError as error:
        code, cpu, reason = None, 0.0, str(error)
    return code, reason, time.time() - start, cpu


def judge(name, results, code, reason, elapsed, cpu, text, counter=None):
    passed = code == 0
    counted_reason = ""
    verdicts = []
    lines = []
    if counter is not None:
        counted_ok, counted_reason, verdicts = counter(text)
        passed = passed and counted_ok
        reason = reason or counted_reason
        for case, ok, detail in verdicts:
            results.append((f"{name}: {case}", ok if ok else ("known", case)))
            mark = "PASS" if ok else ("KNOWN FAIL" if case in KNOWN else "FAIL")
            lines.append(f"{mark} {name}: {case}{' ' + detail if detail else ''}")
    failing = [case for case, ok, _ in verdicts if not ok]
    # a short or unreadable verdict list is never rescued by listed misses
    if not passed and code is not None and not counted_reason and failing and all(case in KNOWN for case in failing):
        # the step failed only through listed misses, which are counted as failed below
        passed = True
        reason = "only listed misses failed: " + ", ".join(failing)
    results.append((name, passed))
    status = "PASS" if passed else "FAIL"
    lines.append(f"{status} {name} ({elapsed:.0f} s, {cpu:.0f} s CPU){' ' + reason if reason else ''}")
    if not passed:
        lines += [f"    {line}" for line in text.strip().splitlines()[-15:]]
    say("\n".join(lines))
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


class Task:
    def __init__(self, name, action, slots, after, priority):
        self.name = name
        self.action = action
        self.slots = slots
        self.after = list(after)
        self.priority = priority
        self.start = None
        self.end = None
        self.cpu = 0.0


class Scheduler:
    # tasks start in order of priority once the tasks that they come after have ended and their slots are free.
    # no task overtakes one that waits for slots, so that a wide task is not held back by a stream of narrow ones
    def __init__(self, slots, results):
        self.slots = slots
        self.results = results
        self.tasks = []

    def add(self, name, action, slots=1, after=(), priority=0):
        task = Task(name, action, slots, after, priority)
        self.tasks.append(task)
        return task

    def record(self, path, origin):
        lines = [f"{task.start - origin:7.1f} {task.end - origin:7.1f} {task.cpu:7.1f} {task.slots:2d}  {task.name}"
                 for task in sorted(self.tasks, key=lambda task: task.start) if task.end is not None]
        path.write_text("start s, end s, CPU s, slots, task\n" + "".join(line + "\n" for line in lines))

    def run(self):
        changed = threading.Condition()
        pending = list(self.tasks)
        running = []

        def work(task):
            try:
                task.cpu = task.action() or 0.0
            except Exception as error:
                self.results.append((task.name, False))
                say(f"FAIL {task.name} stopped by {type(error).__name__}: {error}")
            with changed:
                task.end = time.time()
                running.remove(task)
                changed.notify()

        with changed:
            while pending or running:
                free = self.slots - sum(task.slots for task in running)
                ready = [task for task in pending if all(before.end is not None for before in task.after)]
                for task in sorted(ready, key=lambda task: -task.priority):
                    if task.slots > free and running:
                        break
                    pending.remove(task)
                    running.append(task)
                    free -= task.slots
                    task.start = time.time()
                    threading.Thread(target=work, args=(task,), daemon=True).start()
                if not running:
                    raise SystemExit("ci: tasks wait on each other: " + ", ".join(task.name for task in pending))
                changed.wait()


def span(tasks):
    return max(task.end for task in tasks) - min(task.start for task in tasks)


def top_testbench(scheduler, make, build, log_dir, results):
    # the build, then every case as a task of its own, so that the cases fill whatever cores the other steps leave
    name = "top testbench"
    binary = build / "sim" / "obj" / "Vtb_top"
    logs = build / "sim" / "logs"
    listing = subprocess.run(make + ["sim-list"], cwd=ROOT, capture_output=True, text=True)
    cases = listing.stdout.split() if listing.returncode == 0 else []
    # the longest cases of the last run in this build folder start first, and cases that it lacks ahead of them
    last = {}
    if (log_dir / "schedule.txt").exists():
        for line in (log_dir / "schedule.txt").read_text().splitlines()[1:]:
            fields = line.split(None, 4)
            if len(fields) == 5 and fields[4].startswith(name + ": "):
                try:
                    last[fields[4][len(name) + 2:]] = float(fields[1]) - float(fields[0])
                except ValueError:
                    pass
    cases.sort(key=lambda case: -last.get(case, float("inf")))
    state = {"built": False, "cpu": 0.0, "verdicts": [], "text": ""}

    def build_step():
        shutil.rmtree(logs, ignore_errors=True)
        logs.mkdir(parents=True)
        log = log_dir / log_name(name + " build")
        code, reason, elapsed, cpu = execute(make + [str(binary)], 1800, log)
        state["built"] = code == 0
        state["cpu"] += cpu
        if code != 0:
            state["text"] = log.read_text(errors="replace") + f"\nFAIL sim build, {reason}\n"
        say(f"{name} built in {elapsed:.0f} s, {cpu:.0f} s CPU" if code == 0 else f"{name} build failed, {reason}")
        return cpu

    def case_step(case):
        line = f"FAIL {case} not run, the top testbench did not build"
        cpu = 0.0
        if state["built"]:
            log = logs / (case + ".verdict")
            code, reason, _, cpu = execute(make + ["sim-case", "CASE=" + case], 1200, log)
            state["cpu"] += cpu
            match = re.search(rf"^(PASS|FAIL) {re.escape(case)}( .*)?$", log.read_text(errors="replace"), re.MULTILINE)
            line = match.group(0) if match else f"FAIL {case} no verdict, {reason or 'exit 0'}"
        state["verdicts"].append(line)
        return cpu

    def summary_step():
        verdicts = build / "sim" / "verdicts.txt"
        verdicts.write_text("".join(line + "\n" for line in state["verdicts"]))
        log = log_dir / log_name(name + " summary")
        code, reason, _, _ = execute(["sh", "tb/top/summary.sh", str(verdicts)] + cases, 300, log)
        text = state["text"] + "".join(line + "\n" for line in sorted(state["verdicts"]))
        text += log.read_text(errors="replace")
        (log_dir / log_name(name)).write_text(text)
        judge(name, results, code, reason, span([build_task] + case_tasks), state["cpu"], text, verdict_counter(40))

    build_task = scheduler.add(name + " build", build_step, slots=6, priority=100)
    case_tasks = [scheduler.add(f"{name}: {case}", functools.partial(case_step, case), after=[build_task], priority=50)
                  for case in cases]
    scheduler.add(name, summary_step, slots=0, after=[build_task] + case_tasks, priority=1000)
    return build_task, state, binary


# slots and priority of a planted-fault row by its check: the register bench is mostly one long Icarus run
FAULT_SLOTS = {"sim-apptag": (4, 80), "sim-smoke": (2, 80), "bench-regs": (1, 90), "bench-buffer": (1, 60),
               "check-pins": (1, 60)}


def planted_faults(scheduler, build, log_dir, results, top):
    name = "planted faults"
    try:
        lines, ready, rows = faults.plan(build)
    except (SystemExit, Exception) as error:
        lines, ready, rows = [f"FAIL faults: {error}"], False, []
    outcomes = {}

    def row_step(row):
        reuse = top[2] if top and top[1]["built"] else None
        try:
            outcomes[row["id"]] = faults.run_one(row, build, reuse)
        except Exception as error:
            outcomes[row["id"]] = (row, "FAIL", f"stopped by {type(error).__name__}: {error}")
        return row.get("cpu", 0.0)

    def summary_step():
        outcome_list = [outcomes[row["id"]] for row in rows]
        text = "".join(line + "\n" for line in lines + [faults.verdict_line(*outcome) for outcome in outcome_list])
        code = 1
        if ready:
            line, code = faults.summary(outcome_list)
            text += line + "\n"
        (log_dir / log_name(name)).write_text(text)
        cpu = sum(row.get("cpu", 0.0) for row in rows)
        judge(name, results, code, "" if code == 0 else f"exit {code}", span(row_tasks) if row_tasks else 0.0, cpu,
              text, verdict_counter(4))

    row_tasks = []
    for row in rows if ready else []:
        slots, priority = FAULT_SLOTS.get(row["check"], (2, 80))
        after = [top[0]] if top and row.get("control") and row["check"] in faults.TOP_CHECKS else []
        action = functools.partial(row_step, row)
        row_tasks.append(scheduler.add(f"{name}: {row['id']}", action, slots, after, priority))
    scheduler.add(name, summary_step, slots=0, after=row_tasks, priority=1000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=os.cpu_count(), help="cores that the steps may fill")
    args = parser.parse_args()

    build = (ROOT / args.build).resolve()
    log_dir = build / "ci"
    log_dir.mkdir(parents=True, exist_ok=True)
    results = []
    start = time.time()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    results.append(("tools present", not missing))
    print(f"{'PASS' if not missing else 'FAIL'} tools present{' missing ' + ' '.join(missing) if missing else ''}")

    def wanted(name):
        return not args.only or any(word in name for word in args.only)

    make = ["make", "-s", "--no-print-directory", "BUILD=" + str(build)]
    scheduler = Scheduler(args.jobs, results)

    def step(name, target, timeout, counter=None, slots=1, priority=60, after=()):
        command = make + [target] if isinstance(target, str) else target

        def action():
            log = log_dir / log_name(name)
            code, reason, elapsed, cpu = execute(command, timeout, log)
            judge(name, results, code, reason, elapsed, cpu, log.read_text(errors="replace") if log.exists() else "",
                  counter)
            return cpu
        return scheduler.add(name, action, slots, after, priority) if wanted(name) else None

    # long serial steps first, and the top testbench cases last, where they fill the cores that the others leave
    top = top_testbench(scheduler, make, build, log_dir, results) if wanted("top testbench") else None
    synthesis = step("synthesis and pack", "pack", 2400, priority=90)
    step("netlist checks", "netlist-checks", 600, verdict_counter(1), priority=95,
         after=[synthesis] if synthesis else [])
    step("register block bench", "bench-regs", 900, verdict_counter(1), priority=90)
    if wanted("planted faults"):
        planted_faults(scheduler, build, log_dir, results, top)
    step("top testbench, icarus four-state run", "sim-4state", 900, verdict_counter(1), priority=70)
    step("lint", "lint", 900)
    step("python tests", [sys.executable, "-m", "pytest", "tests", "-q", "-p", "no:cacheprovider"], 900, pytest_counter)
    step("crossing library bench", "bench-lib", 600, verdict_counter(1))
    step("engine unit bench", "bench-engine", 1200, verdict_counter(1), slots=2)
    step("checker unit bench", "bench-checker", 900, verdict_counter(1), slots=2)
    step("receive link edge bench", "bench-rx-edge", 900, verdict_counter(4), slots=2)
    scheduler.run()
    scheduler.record(log_dir / "schedule.txt", start)

    passed = sum(1 for _, ok in results if ok is True)
    known = [ok[1] for _, ok in results if isinstance(ok, tuple) and ok[1] in KNOWN]
    unexpected = len(results) - passed - len(known)
    for case in known:
        print(f"listed miss: {case}: {KNOWN[case]}")
    print(f"ci: {time.time() - start:.0f} s on {args.jobs} cores")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if unexpected == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
