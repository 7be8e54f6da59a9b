#!/usr/bin/env python3
"""LSR load count of every reset net in a synthesized netlist."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="fh_top")
parser.add_argument("--minimum", type=int, default=100)
args = parser.parse_args()

with open(args.netlist) as handle:
    module = json.load(handle)["modules"][args.top]

# Nets by their shortest name, and drivers by cell
names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
            names[bit] = name
drivers = {}
for name, cell in module["cells"].items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = (name, cell["type"])

loads = {}
for cell in module["cells"].values():
    if cell["type"] == "TRELLIS_FF":
        bit = cell["connections"].get("LSR", [None])[0]
        if isinstance(bit, int):
            loads[bit] = loads.get(bit, 0) + 1
if not loads:
    sys.exit("reset_fanout: no flop has an LSR net")

print("lsr_loads  driver  net")
for bit, count in sorted(loads.items(), key=lambda item: -item[1]):
    if count >= args.minimum:
        driver, kind = drivers.get(bit, ("-", "-"))
        print(f"{count}  {kind} {driver}  {names.get(bit, '-')}")
print(f"total  {sum(loads.values())} LSR pins on {len(loads)} nets, "
      f"{sum(1 for count in loads.values() if count >= args.minimum)} nets of {args.minimum} or more")
