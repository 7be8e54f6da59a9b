#!/usr/bin/env python3
"""Run the pattern count proofs, the known failure and the planted faults."""
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = "rtl/units/pattern_count.sv"
SOURCES = ["rtl/lib/sync_bit.sv", "tb/formal/pattern_count_props.sv", "tb/formal/pattern_count.sby"]

# name, sby task, planted change (RTL line and its replacement), expected
# result, and the labels of which at least one must fail
RUNS = [
    ("proof, two links",   "prove_two",   None, "PASS", []),
    ("proof, three links", "prove_three", None, "PASS", []),
    ("cover",              "cover",       None, "PASS", []),

    # The bounds of the proof are tight: requests LINKS cycles apart delay a
    # visit past LINKS + 1 cycles, and a report held one cycle less than
    # LINKS + 3 cycles can change before the visit that takes it.
    ("requests two cycles apart", "short_spacing", None, "FAIL", ["visit_bound"]),
    ("report held four cycles",   "short_settle",  None, "FAIL", ["take_errors"]),

    # A flag that is already set at the release of the reset is taken only
    # as the link's first value, even where the first visits come before its
    # synchronizer carries it.
    ("flag set at reset", "reset_flag", None, "PASS", []),

    ("planted, snapshot restarts at zero", "planted",
     ("restarted.blocks = BLOCK_BITS'(taken);", "restarted.blocks = BLOCK_BITS'(1'b0);"),
     "FAIL", ["live_counts", "snap_counts", "read_port_bits"]),
    ("planted, loss at more than 32", "planted",
     ("added.lost       = live.lost || (taken && taken_errors >= 8'd32);",
      "added.lost       = live.lost || (taken && taken_errors > 8'd32);"),
     "FAIL", ["live_counts", "snap_counts", "read_port_lost"]),
    ("planted, first visit takes a block", "planted",
     ("if (primed[visit] && check_run[visit] && toggle[visit] != last[visit]) begin",
      "if (check_run[visit] && toggle[visit] != last[visit]) begin"),
     "FAIL", ["take_matches", "take_first_visit"]),
    ("planted, turn stops at the last link", "planted",
     ("turn  <= turn == INDEX_BITS'(LINKS - 1) ? '0 : turn + 1'b1;",
      "turn  <= turn == INDEX_BITS'(LINKS - 1) ? turn : turn + 1'b1;"),
     "FAIL", ["visit_bound", "report_taken"]),
    ("planted, snapshot done a cycle early", "planted",
     ("snapshot_done <= update_snapshot;", "snapshot_done <= visit_snapshot;"),
     "FAIL", ["snapshot_latency"]),
    ("planted, valid after an unvisited snapshot", "planted",
     ("if (update_snapshot) snap_valid[update] <= update_primed;",
      "if (update_snapshot) snap_valid[update] <= 1'b1;"),
     "FAIL", ["read_port_errors", "read_port_bits", "read_port_lost", "snap_counts", "state_valid"]),

    # Saturation is 2^16 errors or 2^25 blocks away from reset, out of reach
    # of the base case. The fault must then fail the induction step on the
    # count it breaks, while the base case passes.
    ("planted, errors wrap instead of saturating", "planted",
     ("added.errors     = errors_sum[16] ? 16'hFFFF : errors_sum[15:0];",
      "added.errors     = errors_sum[15:0];"),
     "INDUCTION", ["live_counts"]),
    ("planted, blocks saturate one short", "planted",
     ("added.blocks     = blocks_sum[BLOCK_BITS] ? {BLOCK_BITS{1'b1}} : blocks_sum[BLOCK_BITS-1:0];",
      "added.blocks     = blocks_sum[BLOCK_BITS] | &blocks_sum[BLOCK_BITS-1:1] ? {BLOCK_BITS{1'b1}} : blocks_sum[BLOCK_BITS-1:0];"),
     "INDUCTION", ["live_counts"]),
]

FAILED_ASSERTION = re.compile(r"failed assertion \S*?([A-Za-z_]+) at ")


def run_one(build, timeout, run):
    name, task, change, expect, labels = run
    slug = re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
    work = os.path.join(build, slug)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for source in SOURCES:
        shutil.copy(os.path.join(ROOT, source), work)

    with open(os.path.join(ROOT, RTL)) as file:
        rtl = file.read()
    if change:
        line, fault = change
        if rtl.count(line) != 1:
            return name, False, False, f"planted line found {rtl.count(line)} times: {line}", 0
        rtl = rtl.replace(line, fault)
    with open(os.path.join(work, "pattern_count.sv"), "w") as file:
        file.write(rtl)

    begun = time.time()
    log_path = os.path.join(work, "sby.log")
    # sby runs in a session of its own, so a time-out also stops its solvers
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "pattern_count.sby", task], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "timeout"
    seconds = time.time() - begun
    with open(log_path) as log:
        text = log.read()

    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    status = done.group(1) if done else f"no status, exit {code}"
    failed = sorted(set(FAILED_ASSERTION.findall(text)))
    induction_failed = "returned FAIL for induction" in text and "returned pass for basecase" in text

    if expect == "PASS":
        verdict = status == "PASS" and code == 0
    elif expect in ("FAIL", "KNOWN"):
        verdict = status == "FAIL" and any(label in failed for label in labels)
    else:
        verdict = status == "UNKNOWN" and induction_failed and any(label in failed for label in labels)

    shown = status + (" at " + ", ".join(failed) if failed else "")
    if expect == "INDUCTION" and induction_failed:
        shown += " (induction step)"
    expected = {"KNOWN": "fail"}.get(expect, expect.lower())
    known = expect == "KNOWN" and verdict
    return name, verdict, known, f"{shown}, expected {expected}, log {os.path.relpath(log_path, ROOT)}", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--timeout", type=int, default=150)
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2") if not shutil.which(tool)]
    if missing:
        print(f"FAIL formal: {', '.join(missing)} not found")
        print("0 passed, 1 failed")
        return 1

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        results = list(pool.map(lambda run: run_one(args.build, args.timeout, run), RUNS))

    for name, verdict, known, note, seconds in results:
        print(f"{'KNOWN FAIL' if known else 'PASS' if verdict else 'FAIL'}  {name}: {note}, {seconds:.0f} s")
    known = sum(1 for result in results if result[2])
    passed = sum(1 for result in results if result[1]) - known
    failed = len(results) - passed - known
    print(f"formal took {time.time() - start:.0f} s, {known} known failure")
    print(f"{'PASS' if failed == 0 else 'FAIL'} formal")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
