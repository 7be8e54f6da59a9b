#!/usr/bin/env python3
"""Worst endpoints of one clock in nextpnr's detailed timing report."""
# nextpnr prints one critical path per clock. Its JSON report with
# --detailed-timing-report also gives the latest arrival at every register
# input for every launch and capture clock, which ranks the endpoints. The
# arrival includes clock-to-output, logic and routing, not the capturing
# register's setup time.
import argparse
import json
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="report.json of each run")
parser.add_argument("--clock", required=True, help="clock net name, as nextpnr names it")
parser.add_argument("--count", type=int, default=10)
parser.add_argument("--crossings", help="crossings.json of the netlist, whose sinks are left out")
parser.add_argument("--netlist", help="synthesized netlist, to name each endpoint by the register it loads")
args = parser.parse_args()

# A flip-flop's cell name is made from the nets around it, so the endpoint
# is named by the shortest net name that its output carries
register_of = {}
source_of = {}
if args.netlist:
    with open(args.netlist) as handle:
        module = json.load(handle)["modules"]["fh_top"]
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
            synthesized = any(part in name for part in ("TRELLIS_", "_LUT4_", "CCU2C"))
            rank = (synthesized, len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    for name, cell in module["cells"].items():
        source_of[name] = cell.get("attributes", {}).get("src", "").split("|")[0]
        if cell["type"] in ("TRELLIS_FF", "DP16KD") or cell["type"].startswith("TRELLIS_DPR"):
            outputs = [bit for port, bits in cell["connections"].items()
                       if cell.get("port_directions", {}).get(port) == "output" for bit in bits]
            labels = [names[bit] for bit in outputs if bit in names]
            if labels:
                register_of[name] = min(labels)[1]

# The report names the capture clock of an arrival but not its launch
# clock, so the sinks of the listed clock crossings are left out.
crossing_sinks = set()
if args.crossings:
    with open(args.crossings) as handle:
        crossing_sinks = {(item["sink_cell"], item["sink_port"]) for item in json.load(handle)["connections"]}

INDEX = re.compile(r"\[\d+\]|_TRELLIS_FF_Q(_\d+)?|\$\w+|_\d+$")


def register_group(cell):
    """The endpoint's name with indices and cell suffixes taken out."""
    previous = None
    while previous != cell:
        previous, cell = cell, INDEX.sub("", cell)
    return cell


def shorten(name, limit=90):
    """Synthesized names run to hundreds of characters, so their middle is cut."""
    return name if len(name) <= limit else f"{name[:limit - 30]}...{name[-27:]}"


failed = False
for path in args.reports:
    try:
        with open(path) as handle:
            report = json.load(handle)
        timings = report["detailed_net_timings"]
        fmax = report["fmax"]
    except (OSError, json.JSONDecodeError, KeyError) as error:
        print(f"{path}: no detailed timing report ({error})")
        failed = True
        continue
    # clk_core is the global net of its input pin, clk_core_in
    aliases = (args.clock, f"$glbnet${args.clock}", f"$glbnet${args.clock}_in$TRELLIS_IO_IN")
    clock = next((name for name in fmax if name in aliases), None)
    if clock is None:
        print(f"{path}: clock {args.clock} not in the report")
        failed = True
        continue
    period = 1000.0 / fmax[clock]["constraint"]
    event = f"posedge {clock}"

    latest = {}
    for net in timings:
        if net.get("event") != event:
            continue
        for endpoint in net["endpoints"]:
            if endpoint.get("event") != event:
                continue
            key = (endpoint["cell"], endpoint["port"])
            if key in crossing_sinks or (key[1] == "M" and (key[0], "DI") in crossing_sinks):
                continue
            arrival = endpoint["delay"][1]
            if key not in latest or arrival > latest[key][0]:
                latest[key] = (arrival, net["net"], net["driver"])
    if not latest:
        print(f"{path}: no {args.clock} to {args.clock} endpoint in the report")
        failed = True
        continue

    worst = sorted(latest.items(), key=lambda item: -item[1][0])[:args.count]
    print(f"{path}: {args.clock}, nextpnr's target {fmax[clock]['constraint']:.2f} MHz "
          f"({period:.3f} ns), achieved {fmax[clock]['achieved']:.2f} MHz, {len(latest)} endpoints")
    print(f"  {'arrival ns':>10}  endpoint, RTL process, last net")
    for (cell, port), (arrival, net, _) in worst:
        print(f"  {arrival:10.3f}  {shorten(register_of.get(cell, cell))}.{port}, "
              f"{source_of.get(cell) or '-'}, {shorten(net)}")
    groups = Counter(source_of.get(cell) or shorten(register_group(register_of.get(cell, cell)), 60)
                     for (cell, _), _ in worst)
    print("  groups: " + ", ".join(f"{name} x{count}" for name, count in groups.most_common()))

sys.exit(1 if failed else 0)
