#!/usr/bin/env python3
"""Wirelength by unit, unit sites and wire demand of a placed nextpnr JSON."""
import argparse
import collections
import json
import re

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("placed", help="nextpnr --write output")
parser.add_argument("--demand-csv", help="per-tile wire demand, one line per column, for heatmap_png.py")
args = parser.parse_args()

# Nets of more than this many pins are clocks, resets and enables on
# networks of their own, and are left out as in the placer's own figure.
MAX_PINS = 400
WINDOW = 8

module = list(json.load(open(args.placed))["modules"].values())[0]


def unit_of(name):
    match = re.match(r"(link\[\d\]\.)?([a-z_]+)", name.lstrip("\\"))
    if match is None:
        return "?"
    return ("link." if match.group(1) else "") + match.group(2)


# pin sites of every net bit
pins = collections.defaultdict(list)
unit_cells = collections.defaultdict(list)
width = height = 0
for name, cell in module["cells"].items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        continue
    x, y = (int(part[1:]) for part in bel.split("/")[:2])
    width, height = max(width, x + 1), max(height, y + 1)
    unit_cells[unit_of(name)].append((x, y))
    for bits in cell["connections"].values():
        for bit in bits:
            if isinstance(bit, int):
                pins[bit].append((x, y))

# a public name for each bit where there is one
names = {}
for name, info in module["netnames"].items():
    for bit in info["bits"]:
        if isinstance(bit, int) and (bit not in names or (names[bit].startswith("$") and not name.startswith("$"))):
            names[bit] = name

# half-perimeter and RUDY demand
demand = numpy.zeros((width, height))
by_unit = collections.Counter()
nets_of_unit = collections.Counter()
boxes = []
total = 0
for bit, sites in pins.items():
    if not 2 <= len(sites) <= MAX_PINS:
        continue
    xs = [x for x, _ in sites]
    ys = [y for _, y in sites]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    unit = unit_of(names.get(bit, "?"))
    total += x1 - x0 + y1 - y0
    by_unit[unit] += x1 - x0 + y1 - y0
    nets_of_unit[unit] += 1
    density = (x1 - x0 + y1 - y0 + 2) / ((x1 - x0 + 1) * (y1 - y0 + 1))
    demand[x0:x1 + 1, y0:y1 + 1] += density
    boxes.append((x0, x1, y0, y1, density, unit))

print(f"half-perimeter wirelength, nets of 2 to {MAX_PINS} pins: {total}")
for unit, length in by_unit.most_common(20):
    print(f"  {unit:30s} {length:8d}  {nets_of_unit[unit]:6d} nets")

print("unit sites: cells, centre, 10th to 90th percentile in x and y")
for unit, cells in sorted(unit_cells.items(), key=lambda item: -len(item[1]))[:20]:
    xs = sorted(x for x, _ in cells)
    ys = sorted(y for _, y in cells)
    n = len(cells)
    print(f"  {unit:30s} {n:6d}  ({sum(xs) / n:5.1f}, {sum(ys) / n:5.1f})"
          f"  x {xs[n // 10]} to {xs[9 * n // 10]}  y {ys[n // 10]} to {ys[9 * n // 10]}")

inner = demand[2:width - 2, 2:height - 2]
print(f"wire demand per tile: mean {inner.mean():.1f}, peak {demand.max():.1f}")
windows = sorted(((demand[x:x + WINDOW, y:y + WINDOW].mean(), x, y)
                  for x in range(0, width - WINDOW, 4) for y in range(0, height - WINDOW, 4)), reverse=True)
for mean, x, y in windows[:4]:
    share = collections.Counter()
    for x0, x1, y0, y1, density, unit in boxes:
        overlap_x = min(x1, x + WINDOW - 1) - max(x0, x) + 1
        overlap_y = min(y1, y + WINDOW - 1) - max(y0, y) + 1
        if overlap_x > 0 and overlap_y > 0:
            share[unit] += density * overlap_x * overlap_y
    whole = sum(share.values())
    parts = ", ".join(f"{unit} {value / whole * 100:.0f} %" for unit, value in share.most_common(4))
    print(f"  X{x} to X{x + WINDOW - 1}, Y{y} to Y{y + WINDOW - 1}: mean {mean:.1f}, {parts}")

if args.demand_csv:
    with open(args.demand_csv, "w") as table:
        for column in demand:
            table.write(",".join(str(int(min(value, 250))) for value in column) + "\n")
