#!/usr/bin/env python3
"""Check the fixed time bus routes: every link routed, bit for bit alike."""
import argparse
import sys

LINKS = 8
TICK_BITS = 27

parser = argparse.ArgumentParser()
parser.add_argument("report")
args = parser.parse_args()

routes = {}
summary = None
with open(args.report) as report:
    header = report.readline().split()
    if header[:4] != ["link", "bit", "pip_delay_ns", "pips"]:
        sys.exit(f"unexpected header: {header}")
    for line in report:
        fields = line.split()
        if line.startswith("pre_route:"):
            summary = line.strip()
            continue
        if len(fields) != 6:
            sys.exit(f"unparsed line: {line.rstrip()}")
        link, bit, delay, pips = int(fields[0]), int(fields[1]), float(fields[2]), int(fields[3])
        routes[(link, bit)] = (delay, pips)

problems = []
if summary is None:
    problems.append("no summary line")
missing = [key for key in ((l, b) for l in range(LINKS) for b in range(TICK_BITS)) if key not in routes]
if missing:
    problems.append(f"{len(missing)} connections missing, first {missing[0]}")
for link in range(1, LINKS):
    for bit in range(TICK_BITS):
        if (link, bit) in routes and (0, bit) in routes and routes[(link, bit)] != routes[(0, bit)]:
            problems.append(f"link {link} bit {bit} routed {routes[(link, bit)]}, link 0 {routes[(0, bit)]}")

latest = {link: max(routes[(link, bit)][0] for bit in range(TICK_BITS) if (link, bit) in routes)
          for link in range(LINKS) if any((link, bit) in routes for bit in range(TICK_BITS))}
print(f"{len(routes)} routes, latest bit per link {min(latest.values(), default=0):.3f} "
      f"to {max(latest.values(), default=0):.3f} ns of pip delay")
for problem in problems:
    print("FAIL", problem)
sys.exit(1 if problems else 0)
