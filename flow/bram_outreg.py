#!/usr/bin/env python3
"""Move the register behind a block RAM read port into the RAM's output register."""
# A DP16KD read without its output register has 5.05 ns clock-to-output at
# speed grade 7, most of a clk_ctx cycle, and Yosys always maps NOREG. Where
# every used output bit of a read port loads exactly one flop on the port's
# clock, always enabled and without reset, those flops are the port's output
# register (REGMODE OUTREG, 0.84 ns), so they are taken into the RAM. The
# cycle of the data is unchanged. The netlist is rewritten in place.
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="fh_top")
parser.add_argument("--scope", required=True, help="only RAMs whose name contains this, such as client_demapper")
parser.add_argument("--expect", type=int, required=True, help="number of RAMs that must be converted")
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)
cells = design["modules"][args.top]["cells"]

loads = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "input":
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((name, port))


def output_register(ram, port):
    """The flops that form port B's output register, or the reason there are none."""
    flops = {}
    for index in range(18):
        bits = ram["connections"].get(f"DO{port}{index}")
        if not bits or not isinstance(bits[0], int) or bits[0] not in loads:
            continue
        users = loads[bits[0]]
        if len(users) != 1:
            return None, f"DO{port}{index} has {len(users)} loads"
        flop_name, flop_port = users[0]
        flop = cells[flop_name]
        connections = flop["connections"]
        if flop["type"] != "TRELLIS_FF" or flop_port != "DI":
            return None, f"DO{port}{index} loads {flop['type']}.{flop_port}"
        if connections["CLK"] != ram["connections"][f"CLK{port}"] or flop["parameters"].get("CLKMUX") != "CLK":
            return None, f"DO{port}{index} loads a flop on another clock"
        if flop["parameters"].get("CEMUX", "").strip() != "1" or connections.get("LSR", ["0"]) != ["0"]:
            return None, f"DO{port}{index} loads a flop with an enable or reset"
        flops[index] = flop_name
    if not flops:
        return None, f"no output of port {port} is used"
    return flops, None


converted = 0
for name, ram in list(cells.items()):
    if ram["type"] != "DP16KD" or args.scope not in name:
        continue
    parameters = ram["parameters"]
    if parameters.get("REGMODE_B") != "NOREG" or int(str(parameters.get("DATA_WIDTH_B")), 2) == 36:
        sys.exit(f"bram_outreg: {name} is not an 18-bit-or-narrower NOREG read port")
    if ram["connections"].get("OCEB") != ["1"] or ram["connections"].get("RSTB") != ["0"]:
        sys.exit(f"bram_outreg: {name} has an output enable or a reset on port B")
    flops, reason = output_register(ram, "B")
    if flops is None:
        sys.exit(f"bram_outreg: {name}: {reason}")
    for index, flop_name in flops.items():
        ram["connections"][f"DOB{index}"] = cells[flop_name]["connections"]["Q"]
        del cells[flop_name]
    parameters["REGMODE_B"] = "OUTREG"
    converted += 1

if converted != args.expect:
    sys.exit(f"bram_outreg: {converted} RAMs in {args.scope} converted, {args.expect} expected")
with open(args.netlist, "w") as handle:
    json.dump(design, handle)
print(f"bram_outreg: {converted} RAMs in {args.scope} take their output register")
