#!/usr/bin/env python3
import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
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


def run_check(copy, check, log):
    # a check that runs past its limit has not judged the copy, so it counts as failed
    with open(log, "w") as handle:
        try:
            return subprocess.run(["make", "-s", check, "BUILD=" + str(copy / "build")], cwd=copy, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=CHECK_LIMIT).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {CHECK_LIMIT} s\n")
            return None


def run_one(row, build):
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
        code = run_check(copy, row["check"], copy / "check.log")
        if code is None:
            return row, "FAIL", f"{row['check']} ran past {CHECK_LIMIT} s on the unchanged copy"
        if code != 0:
            return row, "FAIL", f"{row['check']} fails on the unchanged copy, so no fault can be judged"
        return row, "PASS", f"{row['check']} passes on the unchanged copy"
    if not apply(copy, row):
        return row, "FAIL", "original line not found"
    code = run_check(copy, row["check"], copy / "check.log")
    if code is None:
        return row, "FAIL", f"{row['check']} ran past {CHECK_LIMIT} s on the faulty copy"
    if code == 0:
        return row, "FAIL", f"{row['check']} passed on the faulty copy"
    return row, "PASS", f"{row['check']} caught it"


def run(build, jobs):
    rows = read_table()
    if len(rows) < 3:
        print(f"FAIL faults: table has {len(rows)} rows, at least 3 are needed")
        return 1
    if not any(row["file"].startswith("constraints/") for row in rows):
        print("FAIL faults: no fault in constraints or flow settings")
        return 1
    retired = read_retired()
    unknown = set(retired) - {row["id"] for row in rows}
    if unknown:
        print(f"FAIL faults: retired ids not in the table: {', '.join(sorted(unknown))}")
        return 1
    live = [row for row in rows if row["id"] not in retired]
    for row in rows:
        if row["id"] in retired:
            row, status, reason = check_retired(row, retired[row["id"]])
            print(f"{status} {row['id']} {row['file']} {row['operator']}: {reason}", flush=True)
            if status != "RETIRED":
                return 1
    controls = [{"id": "control-" + check, "file": "-", "operator": "none", "check": check, "control": True}
                for check in sorted({row["check"] for row in live})]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for row, status, reason in pool.map(lambda row: run_one(row, build), controls + live):
            print(f"{status} {row['id']} {row['file']} {row['operator']}: {reason}", flush=True)
            failed += status != "PASS"
    tail = f", {len(retired)} retired" if retired else ""
    print(f"faults: {failed} of {len(live)} not caught{tail}" if failed else f"faults: all {len(live)} caught{tail}")
    return 1 if failed else 0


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
