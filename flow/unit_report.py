#!/usr/bin/env python3
"""Logic cells and block RAMs of each unit against the unit table's estimate.

Each module is synthesized alone and packed out of context by nextpnr, whose
TRELLIS_COMB count is the LUT figure (carry and distributed RAM included)."""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys

# unit table rows: name, instances on the card, LUTs and RAMs each, modules
# of one instance with their count
ROWS = [
    ("client line interface", 8, 700, 0, [("line_rx", 1), ("line_tx", 1)]),
    ("client mapper", 8, 1900, 2, [("client_mapper", 1)]),
    ("client demapper and elastic buffer", 8, 2100, 8, [("client_demapper", 1)]),
    ("fill-driven clock recovery", 8, 900, 0, [("clock_recovery", 1)]),
    ("aggregate framer, deframer, lane deskew", 1, 3200, 16,
     [("agg_framer", 1), ("agg_deframer", 1), ("lane_deskew", 1), ("agg_rx_lane", 5), ("phase_search", 1)]),
    ("performance monitors and alarms", 1, 1800, 12, [("perf_monitor", 1)]),
    ("host registers, QSPI port, image control", 1, 1400, 2,
     [("host_regs", 1), ("host_port", 1), ("image_ctrl", 1), ("pattern_count", 1)]),
]

# Test pattern logic. Per link, the generator and checker with their counts
# may add a tenth of the line interface built without them (PATTERN = 0):
# the difference of line_rx and line_tx built with and without them, plus an
# eighth of the count engine that serves all links. The register file's
# growth over release 1.0 (8d0e53b, runs/20261222-8d0e53b-units), which had
# no test pattern logic, is shown beside it, and so is the growth of the line
# interface over that release.
LINE_ROW = "client line interface"
LINE_MODULES = ("line_rx", "line_tx")
WITHOUT_PATTERN = "PATTERN=0"
COUNT_MODULE = "pattern_count"
HOST_MODULES = ("host_regs", "host_port", "image_ctrl")
RELEASE_LINE = {"LUT": 1681, "FF": 1339}
RELEASE_HOST = {"LUT": 3419, "FF": 2392, "RAM": 1}
LINKS = 8

# Pattern registers that keep their names through synthesis. Each must be in
# the full build and gone from the build without the pattern logic.
PATTERN_REGISTERS = {
    "line_rx": ("check_reset.stages", "seven_sync.meta", "reference", "check_locked", "check_toggle", "check_report"),
    "line_tx": ("enable_sync.meta", "enable_sync.q", "seven_sync.meta", "seven_sync.q", "insert_sync.meta",
                "insert_sync.q", "pattern_wanted", "seven_wanted", "insert_seen", "pattern_settled", "pattern_on",
                "pattern_window", "pattern", "pattern_lag", "pattern_adjust"),
}

# host_regs contains perf_monitor, which has its own row
NESTED = {"host_regs": "perf_monitor"}

# Card and network loopback on all eight links. The units that carry the
# loopback logic are built with and without it (LOOPBACK = 0), and each
# difference is counted for every instance on the card. host_regs is
# measured whole here, since it passes LOOPBACK on to perf_monitor. The
# loop FIFO of network loopback is a unit of its own, one per link.
LOOP_UNITS = [("agg_framer", 1), ("client_demapper", 8), ("host_regs", 1)]
WITHOUT_LOOPBACK = "LOOPBACK=0"
LOOP_FIFO = "network_loop"
LOOP_BAR = {"LUT": 3000, "RAM": 8}

COUNT = re.compile(r"^Info:\s+(TRELLIS_COMB|DP16KD|TRELLIS_FF):\s+(\d+)/")


class ReportError(Exception):
    pass


def run_unit(build, rtl, cells_bb, out_dir):
    module, parameter = build
    work = os.path.join(out_dir, module + (f"-{parameter}" if parameter else ""))
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, module + ".json")
    override = f" -G {parameter}" if parameter else ""
    synth = subprocess.run(
        ["yosys", "-q", "-l", os.path.join(work, "synth.log"), "-p",
         f"read_slang -v {cells_bb} {' '.join(rtl)} --top {module}{override}; "
         f"synth_ecp5 -nowidelut -top {module} -json {netlist}"],
        capture_output=True, text=True)
    if synth.returncode != 0:
        raise ReportError(f"{module}: yosys failed, see {work}/synth.log")
    pack_log = os.path.join(work, "pack.log")
    pack = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--out-of-context",
         "--pack-only", "--json", netlist, "-l", pack_log],
        capture_output=True, text=True)
    if pack.returncode != 0:
        raise ReportError(f"{module}: nextpnr --pack-only failed, see {pack_log}")
    counts = {}
    with open(pack_log) as handle:
        for line in handle:
            match = COUNT.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    for kind in ("TRELLIS_COMB", "DP16KD", "TRELLIS_FF"):
        if kind not in counts:
            raise ReportError(f"{module}: no {kind} line in {pack_log}")
    return build, counts, netlist


def register_names(netlist, module):
    """Every net name, without its index, on the output of a flip-flop."""
    with open(netlist) as handle:
        cells_and_nets = json.load(handle)["modules"][module]
    names = collections.defaultdict(set)
    for name, net in cells_and_nets["netnames"].items():
        for bit in net["bits"]:
            names[bit].add(name)
    found = set()
    for cell in cells_and_nets["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            found |= names[cell["connections"]["Q"][0]]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    with open("rtl/files.f") as handle:
        rtl = handle.read().split()
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells_bb = os.path.join(datdir, "ecp5", "cells_bb.v")
    if not os.path.isfile(cells_bb):
        raise ReportError(f"{cells_bb} missing")

    modules = sorted({module for row in ROWS for module, _ in row[4]})
    builds = [(module, "") for module in modules + [LOOP_FIFO]]
    builds += [(module, WITHOUT_PATTERN) for module in LINE_MODULES]
    builds += [(module, WITHOUT_LOOPBACK) for module, _ in LOOP_UNITS]
    results = {}
    reduced = {}
    unlooped = {}
    netlists = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for (module, parameter), counts, netlist in pool.map(lambda b: run_unit(b, rtl, cells_bb, args.out), builds):
            target = {"": results, WITHOUT_PATTERN: reduced, WITHOUT_LOOPBACK: unlooped}[parameter]
            target[module] = counts
            netlists[(module, parameter)] = netlist
    whole = {module: dict(counts) for module, counts in results.items()}

    for outer, inner in NESTED.items():
        for kind in results[outer]:
            results[outer][kind] -= results[inner][kind]

    print(f"{'unit':42} {'n':>2} {'LUT each':>9} {'est.':>6} {'RAM each':>9} {'est.':>5} {'FF each':>8}")
    total_luts = total_rams = 0
    sizes = {}
    for name, count, lut_estimate, ram_estimate, parts in ROWS:
        luts = sum(results[m]["TRELLIS_COMB"] * k for m, k in parts)
        rams = sum(results[m]["DP16KD"] * k for m, k in parts)
        flops = sum(results[m]["TRELLIS_FF"] * k for m, k in parts)
        sizes[name] = {"LUT": luts, "FF": flops, "RAM": rams}
        total_luts += luts * count
        total_rams += rams * count
        print(f"{name:42} {count:>2} {luts:>9} {lut_estimate:>6} {rams:>9} {ram_estimate:>5} {flops:>8}")
    print(f"{'total':42} {'':>2} {total_luts:>9} {51200:>6} {total_rams:>9} {110:>5}")
    print("modules: " + ", ".join(f"{m} {results[m]['TRELLIS_COMB']}/{results[m]['DP16KD']}" for m in modules))

    # pattern registers gone without the pattern logic
    for module, expected in PATTERN_REGISTERS.items():
        full = register_names(netlists[(module, "")], module)
        without = register_names(netlists[(module, WITHOUT_PATTERN)], module)
        missing = sorted(name for name in expected if name not in full)
        if missing:
            raise ReportError(f"{module}: pattern registers {', '.join(missing)} not found in the full build")
        left = sorted(name for name in expected if name in without)
        if left:
            raise ReportError(f"{module} {WITHOUT_PATTERN} still holds pattern registers {', '.join(left)}")

    # test pattern logic against a tenth of the line interface without it
    cells = (("LUT", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("RAM", "DP16KD"))
    line = sizes[LINE_ROW]
    base = {kind: sum(reduced[m][cell] for m in LINE_MODULES) for kind, cell in cells}
    count = {kind: results[COUNT_MODULE][cell] for kind, cell in cells}
    host = {kind: sum(results[m][cell] for m in HOST_MODULES) for kind, cell in cells}
    pattern = {kind: line[kind] - base[kind] + count[kind] / LINKS for kind in ("LUT", "FF")}
    limit = {kind: base[kind] / 10 for kind in ("LUT", "FF")}
    ok = all(pattern[kind] <= limit[kind] for kind in ("LUT", "FF")) and line["RAM"] == 0 and count["RAM"] == 0
    print()
    print(f"{'test pattern logic, per link':50} {'LUT':>7} {'limit':>6} {'FF':>7} {'limit':>6} {'RAM':>4}")
    print(f"{'line_rx and line_tx without it (' + WITHOUT_PATTERN + ')':50} {base['LUT']:>7} {'':>6}"
          f" {base['FF']:>7} {'':>6} {base['RAM']:>4}")
    print(f"{'line_rx and line_tx, difference':50} {line['LUT'] - base['LUT']:>7} {'':>6}"
          f" {line['FF'] - base['FF']:>7} {'':>6} {line['RAM'] - base['RAM']:>4}")
    print(f"{'count engine, an eighth of ' + str(count['LUT']) + ' LUT, ' + str(count['FF']) + ' FF':50}"
          f" {count['LUT'] / LINKS:>7.1f} {'':>6} {count['FF'] / LINKS:>7.1f} {'':>6} {count['RAM']:>4}")
    print(f"{'generator, checker and counts':50} {pattern['LUT']:>7.1f} {limit['LUT']:>6.1f}"
          f" {pattern['FF']:>7.1f} {limit['FF']:>6.1f} {line['RAM'] + count['RAM']:>4}")
    print(f"{'line interface over release 1.0 (beside the bar)':50} {line['LUT'] - RELEASE_LINE['LUT']:>7} {'':>6}"
          f" {line['FF'] - RELEASE_LINE['FF']:>7} {'':>6} {line['RAM']:>4}")
    print(f"{'register file, all links (beside the bar)':50} {host['LUT'] - RELEASE_HOST['LUT']:>7} {'':>6}"
          f" {host['FF'] - RELEASE_HOST['FF']:>7} {'':>6} {host['RAM'] - RELEASE_HOST['RAM']:>4}")
    print("test pattern logic: " + ("PASS" if ok else
                                    "FAIL, over a tenth of the line interface without it or uses block RAM"))

    # both loopbacks on all links against their bar
    print()
    print(f"{'loopbacks, all links':50} {'LUT':>7} {'bar':>6} {'FF':>7} {'RAM':>4} {'bar':>4}")
    loop = {kind: 0 for kind, _ in cells}
    for module, instances in LOOP_UNITS:
        growth = {kind: whole[module][cell] - unlooped[module][cell] for kind, cell in cells}
        for kind in loop:
            loop[kind] += growth[kind] * instances
        print(f"{module + ' growth over ' + WITHOUT_LOOPBACK + ', x' + str(instances):50}"
              f" {growth['LUT'] * instances:>7} {'':>6} {growth['FF'] * instances:>7} {growth['RAM'] * instances:>4}")
    fifo = {kind: whole[LOOP_FIFO][cell] for kind, cell in cells}
    for kind in loop:
        loop[kind] += fifo[kind] * LINKS
    print(f"{LOOP_FIFO + ', x' + str(LINKS):50} {fifo['LUT'] * LINKS:>7} {'':>6} {fifo['FF'] * LINKS:>7}"
          f" {fifo['RAM'] * LINKS:>4}")
    over = [kind for kind in LOOP_BAR if loop[kind] > LOOP_BAR[kind]]
    print(f"{'card and network loopback':50} {loop['LUT']:>7} {LOOP_BAR['LUT']:>6} {loop['FF']:>7}"
          f" {loop['RAM']:>4} {LOOP_BAR['RAM']:>4}")
    print("loopbacks: " + ("PASS" if not over else "FAIL, over the bar in " + " and ".join(over)))
    print("loopbacks: not counted here, fh_top's block source selection in front of the framer and the two"
          " copy stages, which sit in no unit (the card built with LOOPBACK=0 gives the whole difference)")
    return 0 if ok and not over else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"unit_report: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
