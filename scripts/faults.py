#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.tsv"
RETIRED = ROOT / "tests" / "faults_retired.tsv"
COLUMNS = ["id", "file", "occurrence", "operator", "original", "mutated", "check"]

# fixed operator list: name, pattern, replacement, file kinds
OPERATORS = [
    ("eq_to_ne", r" == ", " != ", "rtl"),
    ("ne_to_eq", r" != ", " == ", "rtl"),
    ("and_to_or", r" && ", " || ", "rtl"),
    ("or_to_and", r" \|\| ", " && ", "rtl"),
    ("add_to_sub", r" \+ ", " - ", "rtl"),
    ("lt_to_ge", r" < ", " >= ", "rtl"),
    ("negate_if", r"\bif \((.*)\)(\s*(begin)?\s*)$", r"if (!(\1))\2", "rtl"),
    ("true_to_false", r"1'b1\b", "1'b0", "rtl"),
    ("false_to_true", r"1'b0\b", "1'b1", "rtl"),
    ("halve_frequency", r"FREQUENCY PORT \"(\w+)\" (\d+) MHZ", None, "lpf"),
    ("lvds_to_lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25", "lpf"),
]

CHECKS = [
    (r"^rtl/lz_", "bench-engine"),
    (r"^rtl/sector_checker", "bench-checker"),
    (r"^rtl/lib/", "bench-lib"),
    (r"^rtl/(buffer_|sector_buffer)", "bench-buffer"),
    (r"^rtl/", "sim-smoke"),
    (r"^constraints/", "check-pins"),
]


def kind_of(path):
    if path.endswith(".sv") and path.startswith("rtl/"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    return None


def check_for(path):
    for pattern, target in CHECKS:
        if re.search(pattern, path):
            return target
    raise SystemExit(f"no check for {path}")


def mutate(line, operator):
    name, pattern, replacement, _ = next(op for op in OPERATORS if op[0] == operator)
    if name == "halve_frequency":
        match = re.search(pattern, line)
        if not match:
            return None
        value = int(match.group(2)) // 2
        return line[:match.start(2)] + str(value) + line[match.end(2):]
    new, count = re.subn(pattern, replacement, line, count=1)
    return new if count else None


def tab_lines(path):
    # line number and tab-separated fields of every line that is neither blank nor a comment
    if not path.exists():
        return
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if text and not text.startswith("#"):
            yield number, text.split("\t")


def read_table():
    rows = []
    for number, fields in tab_lines(TABLE):
        if fields[0] == "id":
            continue
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{TABLE}:{number}: expected {len(COLUMNS)} fields, got {len(fields)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def candidates(files):
    found = []
    for path in files:
        kind = kind_of(path)
        lines = (ROOT / path).read_text().splitlines()
        seen = {}
        for line in lines:
            stripped = line.strip()
            seen[stripped] = seen.get(stripped, 0) + 1
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            operators = [op[0] for op in OPERATORS if op[3] == kind and mutate(line, op[0]) is not None]
            if operators:
                found.append((path, seen[stripped], line, operators))
    return found


def draw(count, seed, need_constraint, only_files=None, match=None, check=None):
    rows = read_table()
    tracked = subprocess.run(["git", "ls-files", "rtl", "constraints"], cwd=ROOT, capture_output=True,
                             text=True, check=True).stdout.split()
    files = sorted(path for path in tracked if kind_of(path))
    if only_files:
        unknown = set(only_files) - set(files)
        if unknown:
            raise SystemExit(f"not a tracked RTL or constraint file: {', '.join(sorted(unknown))}")
        files = sorted(only_files)
    generator = random.Random(seed)
    pool = candidates(files)
    if match:
        pool = [entry for entry in pool if re.search(match, entry[2])]
    if len(pool) < count:
        raise SystemExit(f"only {len(pool)} lines to draw from, {count} asked for")
    taken = {(row["file"], row["original"].strip()) for row in rows}
    picked = []
    if need_constraint:
        constraint_pool = [entry for entry in pool if entry[0].startswith("constraints/")]
        picked.append(generator.choice(constraint_pool))
    while len(picked) < count:
        entry = generator.choice(pool)
        if entry not in picked and (entry[0], entry[2].strip()) not in taken:
            picked.append(entry)
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    new_lines = []
    for path, occurrence, line, operators in picked:
        operator = generator.choice(operators)
        mutated = mutate(line, operator)
        new_lines.append("\t".join([f"F{next_id}", path, str(occurrence), operator, line.strip(),
                                    mutated.strip(), check or check_for(path)]))
        next_id += 1
    header = "" if TABLE.exists() else "# planted faults, drawn by scripts/faults.py draw; rows are only ever added\n" + "\t".join(COLUMNS) + "\n"
    with open(TABLE, "a") as handle:
        handle.write(header + "\n".join(new_lines) + "\n")
    print("\n".join(new_lines))


def read_retired():
    # id, then the reason in words; a row is retired only when the code that it mutated was rewritten
    retired = {}
    for number, fields in tab_lines(RETIRED):
        if len(fields) != 2 or not fields[1].strip():
            raise SystemExit(f"{RETIRED}:{number}: expected an id and a reason")
        retired[fields[0]] = fields[1]
    return retired


def check_retired(row, reason):
    # a retired row whose line is still in the file would hide a fault, so it fails
    lines = (ROOT / row["file"]).read_text().splitlines()
    if any(line.strip() == row["original"] for line in lines):
        return row, "FAIL", "retired, but its original line is still in the file"
    return row, "RETIRED", reason


def apply(copy, row):
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    wanted = int(row["occurrence"])
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == row["original"]:
            seen += 1
            if seen == wanted:
                indent = line[:len(line) - len(line.lstrip())]
                lines[index] = indent + row["mutated"] + "\n"
                path.write_text("".join(lines))
                return True
    return False


CHECK_LIMIT = 3600

# checks that run the top testbench binary, which an unchanged copy may take from the main checkout
TOP_CHECKS = {"sim", "sim-smoke", "sim-apptag"}
TOP_BINARY = Path("sim") / "obj" / "Vtb_top"


def run_logged(command, cwd, log, limit):
    # the whole process group is stopped at the limit, so that no simulator outlives its check; the CPU time
    # is that of the command and every process below it
    with open(log, "w") as handle:
        proc = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                shell=isinstance(command, str), start_new_session=True)
        expired = threading.Event()

        def stop():
            expired.set()
            try:
                os.killpg(proc.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(limit, stop)
        timer.start()
        _, status, usage = os.wait4(proc.pid, 0)
        timer.cancel()
        proc.returncode = os.waitstatus_to_exitcode(status)
        if expired.is_set():
            handle.write(f"\nstopped after {limit} s\n")
    return None if expired.is_set() else proc.returncode, usage.ru_utime + usage.ru_stime


def run_check(copy, check, log):
    # a check that runs past its limit has not judged the copy, so it counts as failed
    return run_logged(["make", "-s", check, "BUILD=" + str(copy / "build")], copy, log, CHECK_LIMIT)


def reusable(copy, binary):
    # the top testbench binary of the main checkout serves a copy only if every project file that verilator
    # read for it and every makefile that sets its options is byte-identical in the copy and older than it
    record = binary.parent / "Vtb_top__verFiles.dat"
    if not binary.is_file() or not record.is_file():
        return False
    names = ["Makefile", "tb/top/top.mk", "tb/top/compile.mk"]
    names += re.findall(r'^S .* "([^"/][^"]*)"$', record.read_text(), re.MULTILINE)
    built = binary.stat().st_mtime
    for name in names:
        source = ROOT / name
        target = copy / name
        if not source.is_file() or not target.is_file() or source.stat().st_mtime > built:
            return False
        if source.read_bytes() != target.read_bytes():
            return False
    return True


def run_one(row, build, reuse=None):
    copy = build / "faults" / row["id"]
    if row.get("control"):
        copy = build / "faults" / ("control-" + row["check"])
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        source = ROOT / name
        if source.is_file():
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    if row.get("control"):
        shared = ""
        if reuse and row["check"] in TOP_CHECKS and reusable(copy, reuse):
            (copy / "build" / TOP_BINARY).parent.mkdir(parents=True)
            shutil.copy2(reuse, copy / "build" / TOP_BINARY)
            shared = ", with the top testbench binary of the main checkout"
        code, row["cpu"] = run_check(copy, row["check"], copy / "check.log")
        if code is None:
            return row, "FAIL", f"{row['check']} ran past {CHECK_LIMIT} s on the unchanged copy"
        if code != 0:
            return row, "FAIL", f"{row['check']} fails on the unchanged copy, so no fault can be judged"
        return row, "PASS", f"{row['check']} passes on the unchanged copy{shared}"
    if not apply(copy, row):
        return row, "FAIL", "original line not found"
    code, row["cpu"] = run_check(copy, row["check"], copy / "check.log")
    if code is None:
        return row, "FAIL", f"{row['check']} ran past {CHECK_LIMIT} s on the faulty copy"
    if code == 0:
        return row, "FAIL", f"{row['check']} passed on the faulty copy"
    return row, "PASS", f"{row['check']} caught it"


def plan(build):
    # the lines of the table checks, whether the rows can be run, and the controls and live rows
    rows = read_table()
    if len(rows) < 3:
        return [f"FAIL faults: table has {len(rows)} rows, at least 3 are needed"], False, []
    if not any(row["file"].startswith("constraints/") for row in rows):
        return ["FAIL faults: no fault in constraints or flow settings"], False, []
    retired = read_retired()
    unknown = set(retired) - {row["id"] for row in rows}
    if unknown:
        return [f"FAIL faults: retired ids not in the table: {', '.join(sorted(unknown))}"], False, []
    lines = []
    for row in rows:
        if row["id"] in retired:
            row, status, reason = check_retired(row, retired[row["id"]])
            lines.append(f"{status} {row['id']} {row['file']} {row['operator']}: {reason}")
            if status != "RETIRED":
                return lines, False, []
    live = [row for row in rows if row["id"] not in retired]
    controls = [{"id": "control-" + check, "file": "-", "operator": "none", "check": check, "control": True}
                for check in sorted({row["check"] for row in live})]
    return lines, True, controls + live


def verdict_line(row, status, reason):
    return f"{status} {row['id']} {row['file']} {row['operator']}: {reason}"


def summary(outcomes):
    # the closing line and the exit status of a run whose rows gave these outcomes
    failed = sum(status != "PASS" for _, status, _ in outcomes)
    live = sum(not row.get("control") for row, _, _ in outcomes)
    retired = len(read_retired())
    tail = f", {retired} retired" if retired else ""
    line = f"faults: {failed} of {live} not caught{tail}" if failed else f"faults: all {live} caught{tail}"
    return line, 1 if failed else 0


def run(build, jobs):
    lines, ready, rows = plan(build)
    for line in lines:
        print(line, flush=True)
    if not ready:
        return 1
    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for outcome in pool.map(lambda row: run_one(row, build), rows):
            print(verdict_line(*outcome), flush=True)
            outcomes.append(outcome)
    line, status = summary(outcomes)
    print(line)
    return status


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=4)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--constraint", action="store_true")
    draw_parser.add_argument("--file", action="append", help="draw only from this file, may be given again")
    draw_parser.add_argument("--match", help="draw only lines that match this regular expression")
    draw_parser.add_argument("--check", help="make target that must catch the rows drawn, instead of the one of the path")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default="build")
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.constraint, args.file, args.match, args.check)
        return 0
    return run((ROOT / args.build).resolve(), args.jobs)


if __name__ == "__main__":
    sys.exit(main())
