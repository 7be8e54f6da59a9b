#!/usr/bin/env python3
"""Run the landing checks, several at a time, and print one verdict line per check."""
import argparse
import os
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name, make target, checks it must wait for
CHECKS = [
    ("lint",          "lint",                 []),
    ("pins",          "pins-check",           []),
    ("loop model",    "loop-check",          []),
    ("frame model",   "frame-model-selftest", []),
    ("simulation",    "sim-ci",               ["lint"]),
    ("synthesis",     "synth",                ["lint"]),
    ("device pack",   "ci-pack",              ["synthesis", "pins"]),
    ("planted faults", "mutants",             ["lint", "pins"]),
    ("crossings",     "crossings-check",      ["synthesis"]),
    ("hold",          "hold-check",           []),
    ("time bus sites", "time-bus-sites-check", ["synthesis"]),
    ("global clocks", "global-clocks-check",  []),
    ("flash layout",  "flash-layout-check",   []),
    ("formal",        "formal",               []),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--timeout", type=int, default=150 * 60)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    checks = [c for c in CHECKS if not args.only or c[0] in args.only]
    log_dir = os.path.join(args.build, "ci")
    os.makedirs(log_dir, exist_ok=True)

    results = {}
    done = threading.Condition()
    start = time.time()

    def run(name, target, needs):
        with done:
            done.wait_for(lambda: all(n in results for n in needs if n in dict((c[0], 1) for c in checks)))
            blocked = [n for n in needs if results.get(n) not in (None, True)]
        if blocked:
            verdict, note = False, f"not run, needs {', '.join(blocked)}"
        else:
            log_path = os.path.join(log_dir, target + ".log")
            begun = time.time()
            with open(log_path, "w") as log:
                try:
                    code = subprocess.run(["make", "--no-print-directory", target, f"BUILD={args.build}"],
                                          cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                          timeout=args.timeout).returncode
                except subprocess.TimeoutExpired:
                    code = "timeout"
            verdict = code == 0
            note = f"exit {code}, {time.time() - begun:.0f} s, log {os.path.relpath(log_path, ROOT)}"
            if not verdict:
                with open(log_path) as log:
                    tail = log.readlines()[-25:]
                note += "\n" + "".join("    | " + line for line in tail)
        with done:
            results[name] = verdict
            print(f"{'PASS' if verdict else 'FAIL'}  {name}: {note}", flush=True)
            done.notify_all()

    threads = [threading.Thread(target=run, args=check) for check in checks]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    passed = sum(1 for v in results.values() if v)
    failed = len(results) - passed
    print(f"ci took {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed == len(checks) else 1)


if __name__ == "__main__":
    main()
