#!/usr/bin/env python3
"""Move the gate loads of a reset network onto its DCCA's input."""
# A reset carried on a primary network (rtl/lib/reset_global.sv) may drive a
# few gates that combine it with another reset. The networks that reach a
# slice's LSR mux reach no LUT input, so every load other than an LSR pin is
# connected to the DCCA's input instead, which carries the same value. The
# netlist is rewritten in place. Such a gate is then pulled towards the
# buffer in the centre of the die, so the card's RTL gates a copy of the
# reset instead (rtl/lib/reset_copy.sv), and its flow allows no gate here.
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="fh_top")
parser.add_argument("--max-gates", type=int, help="stop when more gate loads than this are found")
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)
cells = design["modules"][args.top]["cells"]

moved = []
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
        moved.append(f"{name} -> {other.get('attributes', {}).get('src', '?')} {port}")

if networks == 0:
    sys.exit("reset_loads: no reset network found")
if args.max_gates is not None and len(moved) > args.max_gates:
    print("\n".join(moved))
    sys.exit(f"reset_loads: {len(moved)} gate loads on a reset network, {args.max_gates} allowed")
with open(args.netlist, "w") as handle:
    json.dump(design, handle)
print(f"reset_loads: {networks} reset networks, {len(moved)} gate loads moved to the buffer input")
