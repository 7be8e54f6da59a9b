#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.csv, then check that CI catches each.

A row names a file, the exact text of the line it changes (with the
occurrence number when that text repeats), an operator from the fixed list
below and the check that must fail on the changed copy. Rows are only ever
appended. When a line is renamed, moved or rewritten, its row is edited by
hand so the same fault follows it.
"""
import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.csv")
FIELDS = ["id", "file", "occurrence", "line", "operator", "check", "status", "note"]

# operator name -> (pattern, replacement); the first match on the line is changed
OPERATORS = {
    "eq_to_ne":      (r"==", "!="),
    "ne_to_eq":      (r"!=", "=="),
    "and_to_or":     (r"&&", "||"),
    "or_to_and":     (r"\|\|", "&&"),
    "plus_to_minus": (r"(?<=\w|\)|\]) \+ (?=\w|\()", " - "),
    "minus_to_plus": (r"(?<=\w|\)|\]) - (?=\w|\()", " + "),
    "drop_not":      (r"!(?=[\w(])", ""),
    "one_to_zero":   (r"1'b1", "1'b0"),
    "zero_to_one":   (r"1'b0", "1'b1"),
    "ge_to_gt":      (r">=", ">"),
    "lpf_freq_half": (r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHZ",
                      lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHZ"),
    "lpf_lvds_to_cmos": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
}

RTL_OPERATORS = [name for name in OPERATORS if not name.startswith("lpf_")]
LPF_OPERATORS = [name for name in OPERATORS if name.startswith("lpf_")]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def eligible_lines(path, operators):
    """Yield (line_text, occurrence, operator) for lines an operator applies to."""
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().splitlines()
    seen = {}
    for text in lines:
        stripped = text.strip()
        seen[stripped] = seen.get(stripped, 0) + 1
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        # declarations and parameters change sizes, not behaviour
        if re.match(r"(localparam|parameter|input|output|logic|typedef|function)\b", stripped):
            continue
        for name in operators:
            pattern, _ = OPERATORS[name]
            if name == "drop_not" and "!=" in stripped:
                continue
            if re.search(pattern, stripped):
                yield stripped, seen[stripped], name


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    taken = {(row["file"], row["line"], row["occurrence"]) for row in rows}

    rtl_files = args.files or sorted(os.path.join("rtl/units", name)
                                     for name in os.listdir(os.path.join(ROOT, "rtl/units"))
                                     if name.endswith(".sv"))
    pools = [(rtl_files, RTL_OPERATORS, args.rtl, args.rtl_check),
             (["constraints/fh_top.lpf"], LPF_OPERATORS, args.lpf, args.lpf_check)]

    for files, operators, count, check in pools:
        candidates = []
        for path in files:
            for line, occurrence, operator in eligible_lines(path, operators):
                if args.match and operators is RTL_OPERATORS and not re.search(args.match, line):
                    continue
                if (path, line, str(occurrence)) not in taken:
                    candidates.append((path, line, occurrence, operator))
        if len(candidates) < count:
            sys.exit(f"mutants: only {len(candidates)} candidate lines for {files}")
        for path, line, occurrence, operator in rng.sample(candidates, count):
            rows.append({"id": f"M{next_id:03d}", "file": path, "occurrence": str(occurrence),
                         "line": line, "operator": operator, "check": check,
                         "status": "active",
                         "note": f"drawn with seed {args.seed}" + (f" from lines matching {args.match}" if args.match and operators is RTL_OPERATORS else "")})
            taken.add((path, line, str(occurrence)))
            next_id += 1

    write_table(rows)
    print(f"mutants: table has {len(rows)} rows")


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    want = int(row["occurrence"])
    count = 0
    for index, text in enumerate(lines):
        if text.strip() == row["line"]:
            count += 1
            if count == want:
                pattern, replacement = OPERATORS[row["operator"]]
                changed = re.sub(pattern, replacement, text, count=1)
                if changed == text:
                    raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply")
                lines[index] = changed
                with open(path, "w") as handle:
                    handle.write("\n".join(lines))
                return text.strip(), changed.strip()
    raise RuntimeError(f"{row['id']}: line not found in {row['file']}: {row['line']!r}")


def copy_tree(tree):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True,
                           capture_output=True, text=True).stdout.split()
    for name in files:
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(tree, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def run(args):
    rows = [row for row in read_table() if row["status"] == "active"]
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    if not rows:
        sys.exit("mutants: no active rows to run")

    base = os.path.abspath(args.work)
    jobs = []
    for row in rows:
        tree = os.path.join(base, row["id"])
        copy_tree(tree)
        try:
            before, after = apply(row, tree)
        except RuntimeError as error:
            print(f"{row['id']} ERROR {error}")
            jobs.append((row, None, None))
            continue
        print(f"{row['id']} {row['file']}: {before}  ->  {after}")
        log = open(os.path.join(tree, "check.log"), "w")
        # at a lower priority than the landing's own checks, so the changed
        # copies take the cores those leave idle
        command = f"nice -n 10 make --no-print-directory {row['check']} BUILD={tree}/build"
        # a group of its own, so that a time-out stops the compiles under it too
        process = subprocess.Popen(command, shell=True, cwd=tree, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        jobs.append((row, process, log))

    caught = escaped = broken = 0
    deadline = time.time() + args.timeout
    for row, process, log in jobs:
        if process is None:
            broken += 1
            continue
        try:
            code = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
        log.close()
        if code is None:
            print(f"{row['id']} TIMEOUT (counts as not caught)")
            broken += 1
        elif code != 0:
            print(f"{row['id']} caught by '{row['check']}' (exit {code})")
            caught += 1
        else:
            print(f"{row['id']} ESCAPED: '{row['check']}' passed on the changed copy")
            escaped += 1

    print(f"mutants: {caught} caught, {escaped} escaped, {broken} could not run")
    sys.exit(0 if escaped == 0 and broken == 0 else 1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--lpf", type=int, default=1)
    draw_parser.add_argument("--rtl-check", default="sim CASE=smoke")
    draw_parser.add_argument("--lpf-check", default="pins-check")
    draw_parser.add_argument("--files", nargs="*", help="RTL files to draw from")
    draw_parser.add_argument("--match", help="draw only from RTL lines that contain this regular expression")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--ids", nargs="*")
    run_parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants"))
    # The changed copies run at a lower priority, so they finish only once
    # the landing's own cases leave cores idle: 1,486 s on a machine where
    # those took 1,334 s. The limit only catches a copy that hangs.
    run_parser.add_argument("--timeout", type=int, default=2700)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
