#!/usr/bin/env python3
"""Move the gate loads of a reset network onto its DCCA's input."""
# A reset carried on a primary network (rtl/lib/reset_global.sv) may drive a
# few gates that combine it with another reset. The networks that reach a
# slice's LSR mux reach no LUT input, so every load other than an LSR pin is
# connected to the DCCA's input instead, which carries the same value. The
# netlist is rewritten in place.
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="fh_top")
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)
cells = design["modules"][args.top]["cells"]

moved = 0
networks = 0
for name, cell in cells.items():
    if cell["type"] != "DCCA":
        continue
    source = cell["connections"]["CLKI"][0]
    network = cell["connections"]["CLKO"][0]
    loads = [(other, port, index)
             for other in cells.values()
             for port, bits in other["connections"].items()
             if other.get("port_directions", {}).get(port) == "input"
             for index, bit in enumerate(bits) if bit == network]
    if not any(other["type"] == "TRELLIS_FF" and port == "LSR" for other, port, _ in loads):
        continue
    if not isinstance(source, int):
        sys.exit(f"reset_loads: {name} is fed a constant")
    networks += 1
    for other, port, index in loads:
        if other["type"] == "TRELLIS_FF" and port == "LSR":
            continue
        if other["type"] != "LUT4":
            sys.exit(f"reset_loads: {name} drives {other['type']}.{port}, neither an LSR pin nor a gate")
        other["connections"][port][index] = source
        moved += 1

if networks == 0:
    sys.exit("reset_loads: no reset network found")
with open(args.netlist, "w") as handle:
    json.dump(design, handle)
print(f"reset_loads: {networks} reset networks, {moved} gate loads moved to the buffer input")
