#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "always", "initial",
    "if", "else", "case", "endcase", "begin", "end", "function", "endfunction", "task", "endtask", "generate",
    "endgenerate", "genvar", "integer", "real", "parameter", "localparam", "defparam", "specify", "endspecify",
    "for", "while", "repeat", "forever", "supply0", "supply1", "tri", "wand", "wor",
}
GATES = r"and|or|xor|nand|nor|xnor|not|buf|bufif0|bufif1|notif0|notif1"
BEHAVIOUR = re.compile(r"\b(assign|always|always_ff|always_comb|always_latch|initial)\b|\b(" + GATES + r")\s*(#|\w+\s*\(|\()")
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(|\\\S+\s*\(|[A-Za-z_][\w$]*\s*\()", re.M)
MODULE = re.compile(r"((?:\(\*.*?\*\)\s*)*)\b(?:module|macromodule)\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def preprocess(path, include_dirs, defines, seen):
    # expands includes and the ifdef family, enough for cell libraries, and fails on anything it cannot place
    path = path.resolve()
    if path in seen:
        raise SystemExit(f"FAIL netlist models: {path} includes itself")
    seen = seen | {path}
    active = [True]
    taken = []
    lines = []
    for number, line in enumerate(strip_comments(path.read_text(errors="replace")).splitlines(), 1):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif|define|undef|include)\b\s*(\S*)", line)
        if not directive:
            if all(active):
                lines.append(line)
            continue
        word, argument = directive.groups()
        if word in ("ifdef", "ifndef"):
            holds = (argument in defines) == (word == "ifdef")
            active.append(holds)
            taken.append(holds)
        elif word == "elsif":
            active[-1] = not taken[-1] and argument in defines
            taken[-1] = taken[-1] or active[-1]
        elif word == "else":
            active[-1] = not taken[-1]
            taken[-1] = True
        elif word == "endif":
            if len(active) == 1:
                raise SystemExit(f"FAIL netlist models: {path}:{number} endif without ifdef")
            active.pop()
            taken.pop()
        elif not all(active):
            continue
        elif word == "define":
            defines.add(argument)
        elif word == "undef":
            defines.discard(argument)
        else:
            name = argument.strip('"')
            for folder in [path.parent, *include_dirs]:
                candidate = folder / name
                if candidate.is_file():
                    lines.append(preprocess(candidate, include_dirs, defines, seen))
                    break
            else:
                raise SystemExit(f"FAIL netlist models: {path}:{number} cannot find include {name}")
    if len(active) != 1:
        raise SystemExit(f"FAIL netlist models: {path} ends inside an ifdef")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("models", type=Path, nargs="+")
    parser.add_argument("-I", dest="include_dirs", type=Path, action="append", default=[])
    parser.add_argument("-D", dest="defines", action="append", default=[])
    options = parser.parse_args()

    for path in [options.netlist, *options.models]:
        if not path.is_file():
            print(f"FAIL netlist models: {path} is missing")
            return 1

    # cell types of the netlist, less the modules that it defines itself
    netlist = strip_comments(options.netlist.read_text(errors="replace"))
    own = {bare(match.group(2)) for match in MODULE.finditer(netlist)}
    counts = {}
    for match in INSTANCE.finditer(netlist):
        name = bare(match.group(1))
        if name not in KEYWORDS and name not in own:
            counts[name] = counts.get(name, 0) + 1
    if not counts:
        print(f"FAIL netlist models: no cell instances found in {options.netlist}")
        return 1

    definitions = {}
    for path in options.models:
        text = preprocess(path, options.include_dirs, set(options.defines), frozenset())
        for match in MODULE.finditer(text):
            definitions.setdefault(bare(match.group(2)), []).append((path, match.group(1), match.group(3)))

    problems = []
    for name in sorted(counts):
        found = definitions.get(name, [])
        if not found:
            problems.append(f"{name} ({counts[name]} instances) has no simulation model")
            continue
        if len(found) > 1:
            places = ", ".join(str(path) for path, _, _ in found)
            problems.append(f"{name} is defined {len(found)} times ({places}), and the simulator keeps one silently")
            continue
        path, attributes, body = found[0]
        if re.search(r"\bblackbox\b", attributes):
            problems.append(f"{name} ({counts[name]} instances) is a blackbox in {path}, so its outputs never change")
        elif not BEHAVIOUR.search(body) and not any(re.search(rf"(^|\s){re.escape(other)}\s*(#|\w+\s*\()", body)
                                                    for other in definitions if other != name):
            problems.append(f"{name} ({counts[name]} instances) has no behaviour in {path}")

    for problem in problems:
        print(f"FAIL netlist models: {problem}")
    if problems:
        return 1
    print(f"PASS netlist models: {len(counts)} cell types, {sum(counts.values())} instances, each with one model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
