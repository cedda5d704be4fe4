#!/usr/bin/env python3
"""Planted-bug checks: draw faults into tests/mutants.tsv, then run each against its check."""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
FIELDS = ["id", "file", "anchor", "operator", "check"]

# OPERATORS
# Each takes one source line and returns the faulty line, or None where it does not apply.


def op_eq_ne(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_and_or(line):
    if "&&" in line:
        return line.replace("&&", "||", 1)
    if "||" in line:
        return line.replace("||", "&&", 1)
    return None


def op_const_step(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        width, value = match.groups()
        return line[:match.start()] + f"{width}'d{int(value) + 1}" + line[match.end():]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if match and not line.lstrip().startswith(("module", "parameter", "localparam", "input", "output")):
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


def op_bit_flip(line):
    if "1'b1" in line:
        return line.replace("1'b1", "1'b0", 1)
    if "1'b0" in line:
        return line.replace("1'b0", "1'b1", 1)
    return None


def op_compare_edge(line):
    # only >= and > so that a nonblocking assignment is never taken for a comparison
    if ">=" in line:
        return line.replace(">=", ">", 1)
    if " > " in line:
        return line.replace(" > ", " >= ", 1)
    return None


def op_lpf_iotype(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVDS", 1)
    return None


def op_lpf_site(line):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    row, column = match.groups()
    moved = f'SITE "{row}{int(column) + 1}"'
    return line[:match.start()] + moved + line[match.end():]


OPERATORS = {
    "eq_ne": op_eq_ne,
    "and_or": op_and_or,
    "const_step": op_const_step,
    "bit_flip": op_bit_flip,
    "compare_edge": op_compare_edge,
    "lpf_iotype": op_lpf_iotype,
    "lpf_site": op_lpf_site,
}

RTL_OPERATORS = ["eq_ne", "and_or", "const_step", "bit_flip", "compare_edge"]
LPF_OPERATORS = ["lpf_iotype", "lpf_site"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if not row["id"].startswith("#")]
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(path, operators):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().splitlines()
    picks = []
    for text in lines:
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "import", "module", "endmodule")):
            continue
        if lines.count(text) > 1:
            continue  # the anchor must name one line
        for name in operators:
            if OPERATORS[name](text) is not None:
                picks.append((stripped, name))
    return picks


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["anchor"]) for row in rows}
    generator = random.Random(args.seed)
    operators = LPF_OPERATORS if args.file.endswith(".lpf") else RTL_OPERATORS
    picks = [pick for pick in candidate_lines(args.file, operators) if (args.file, pick[0]) not in taken]
    if not picks:
        sys.exit(f"no line of {args.file} takes an operator")
    for _ in range(args.count):
        anchor, operator = picks.pop(generator.randrange(len(picks)))
        number = 1 + max([int(row["id"][1:]) for row in rows] or [0])
        rows.append({"id": f"M{number}", "file": args.file, "anchor": anchor,
                     "operator": operator, "check": args.check})
        print(f"M{number}\t{args.file}\t{operator}\t{anchor}")
    write_table(rows)


def apply(tree, row):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, text in enumerate(lines) if text.strip() == row["anchor"]]
    if len(hits) != 1:
        return f"anchor found {len(hits)} times"
    faulty = OPERATORS[row["operator"]](lines[hits[0]])
    if faulty is None or faulty == lines[hits[0]]:
        return "operator does not apply"
    lines[hits[0]] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_one(row, build, timeout):
    with tempfile.TemporaryDirectory(prefix="mutant-") as tree:
        files = subprocess.run(["git", "-C", ROOT, "ls-files", "-co", "--exclude-standard", "-z"],
                               check=True, capture_output=True).stdout.decode().split("\0")
        for name in filter(None, files):
            source = os.path.join(ROOT, name)
            if os.path.isfile(source):
                os.makedirs(os.path.dirname(os.path.join(tree, name)), exist_ok=True)
                shutil.copy2(source, os.path.join(tree, name))
        problem = apply(tree, row)
        if problem:
            return False, f"FAIL {row['id']} ({problem}: {row['file']})"
        environment = dict(os.environ, BUILD=os.path.join(build, "mutants", row["id"]), MAIN_BUILD=build)
        try:
            result = subprocess.run(["bash", "-c", row["check"]], cwd=tree, env=environment,
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, f"FAIL {row['id']} (check timed out: {row['check']})"
        if result.returncode != 0:
            return True, f"PASS {row['id']} caught by: {row['check']}"
        return False, f"FAIL {row['id']} not caught by: {row['check']} ({row['operator']} in {row['file']})"


def run(args):
    rows = [row for row in read_table() if not args.only or row["id"] in args.only]
    if len(read_table()) < 3:
        print(f"FAIL mutant_table (only {len(read_table())} rows)")
        print("0 passed, 1 failed")
        return 1
    build = os.path.abspath(os.environ.get("BUILD", os.path.join(ROOT, "build")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_one(row, build, args.timeout), rows))
    for _, line in results:
        print(line)
    passed = sum(1 for caught, _ in results if caught)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("file")
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--check", required=True)
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=600)
    running.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
