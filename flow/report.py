#!/usr/bin/env python3
"""Summarize nextpnr runs of fh_top: Fmax per clock against its target, hold,
the time bus spread, the primary clock networks, the crossing bounds and
utilization.
Fails when a file or section is missing or a line cannot be parsed."""

import argparse
import json
import os
import re
import sys

import global_config_check
import hold_check

# Targets are the clock frequencies of the specification, not nextpnr's
# derived constraints (those round the PLL outputs to 120.02 MHz).
TARGETS_MHZ = {"clk_core": 75.0, "clk_host": 50.0, "clk_arx": 120.0, "clk_atx": 120.0, "clk_ctx": 120.0}
TARGETS_MHZ.update({f"clk_rx[{i}]": 120.0 for i in range(8)})

# The aggregate forwarded clock at its pin clocks only the divider of its
# clock monitor
TARGETS_MHZ["arx_clk pin"] = 240.0

NET_NAMES = [
    (re.compile(r"^\$glbnet\$clk_core_in\$TRELLIS_IO_IN$"), "clk_core"),
    (re.compile(r"^\$glbnet\$clk_host_in\$TRELLIS_IO_IN$"), "clk_host"),
    (re.compile(r"^\$glbnet\$rx_clk\[(\d)\]\$TRELLIS_IO_IN$"), "clk_rx[{0}]"),
    (re.compile(r"^\$glbnet\$(clk_arx|clk_atx|clk_ctx)$"), "{0}"),
    (re.compile(r"^rx_clk\[(\d)\]$"), "clk_rx[{0}]"),
    (re.compile(r"^arx_clk\$TRELLIS_IO_IN$"), "arx_clk pin"),
]

UTILIZATION = [
    ("LUT4 (TRELLIS_COMB)", "TRELLIS_COMB"),
    ("flip-flops", "TRELLIS_FF"),
    ("DP16KD", "DP16KD"),
    ("PLLs", "EHXPLLL"),
    ("global clock buffers", "DCCA"),
    ("edge clock syncs", "ECLKSYNCB"),
    ("clock dividers", "CLKDIVF"),
    ("I/O", "TRELLIS_IO"),
    ("I/O logic", "IOLOGIC"),
]


class ReportError(Exception):
    pass


def clock_name(net):
    for pattern, template in NET_NAMES:
        match = pattern.match(net)
        if match:
            return template.format(*match.groups())
    return None


def read_json(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} missing")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}")


def read_table(path, header):
    if not os.path.isfile(path):
        raise ReportError(f"{path} missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != header:
        raise ReportError(f"{path}: expected header '{header}'")
    return lines[1:]


def summarize(run):
    seed = os.path.basename(os.path.normpath(run))
    report = read_json(os.path.join(run, "report.json"))
    for section in ("fmax", "utilization"):
        if section not in report:
            raise ReportError(f"{run}/report.json has no '{section}' section")

    log_path = os.path.join(run, "pnr.log")
    if not os.path.isfile(log_path):
        raise ReportError(f"{log_path} missing")
    with open(log_path) as handle:
        log = handle.read()
    if "Info: Routing complete." not in log and "Routing complete" not in log:
        raise ReportError(f"{log_path}: routing did not complete")
    other_errors = [line for line in log.splitlines() if line.startswith("ERROR:")
                    and "Max frequency" not in line and "Hold/min time violation" not in line]
    if other_errors:
        raise ReportError(f"{log_path}: {other_errors[0]}")

    clocks = {}
    for net, figures in report["fmax"].items():
        name = clock_name(net)
        if name is None:
            raise ReportError(f"{run}: clock net '{net}' is not one of fh_top's clocks")
        try:
            clocks[name] = float(figures["achieved"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{run}: cannot read Fmax of '{net}'")
    missing = sorted(set(TARGETS_MHZ) - set(clocks))

    lines = [f"run {seed}", "", f"{'clock':<12}{'target MHz':>12}{'Fmax MHz':>12}{'slack ns':>10}  result"]
    passed = not missing
    for name in sorted(TARGETS_MHZ):
        target = TARGETS_MHZ[name]
        if name not in clocks:
            lines.append(f"{name:<12}{target:>12.2f}{'-':>12}{'-':>10}  FAIL (no paths reported)")
            continue
        fmax = clocks[name]
        slack = 1000.0 / target - 1000.0 / fmax
        verdict = "PASS" if fmax >= target else "FAIL"
        passed &= verdict == "PASS"
        lines.append(f"{name:<12}{target:>12.2f}{fmax:>12.2f}{slack:>10.3f}  {verdict}")

    lines.append("")
    try:
        declared, violations, related = hold_check.parse_log(log_path)
    except hold_check.HoldError as error:
        raise ReportError(str(error))
    hold_passed, hold_lines = hold_check.verdict_lines(declared, violations, related)
    passed &= hold_passed
    lines += hold_lines

    lines += ["", "hold margin of direct register connections per clock, clock routing included"]
    hold_rows = read_table(os.path.join(run, "hold.txt"), "clock  slack_ns  net  sink")
    if not hold_rows:
        raise ReportError(f"{run}/hold.txt lists no clock")
    for row in hold_rows:
        fields = row.split()
        try:
            slack = float(fields[1])
        except (IndexError, ValueError):
            raise ReportError(f"{run}/hold.txt: cannot parse '{row}'")
        name = clock_name(fields[0]) or fields[0]
        verdict = "PASS" if slack > 0.0 else "FAIL"
        passed &= verdict == "PASS"
        lines.append(f"  {name:<12}{slack:>8.3f} ns  {verdict}")

    lines += ["", "time bus copy to first synchronizer flop, with clock insertion (ns)"]
    bus = read_table(os.path.join(run, "time_bus.txt"),
                     "link  bits  route_min  route_max  core_insertion  rx_insertion_min  rx_insertion_max  "
                     "offset_min  offset_max  offset_weighted")
    spread_lines = [row for row in bus if row.startswith("spread")]
    if len(spread_lines) != 1:
        raise ReportError(f"{run}/time_bus.txt has no spread line")
    for row in bus:
        if not row.startswith(("spread", "weighted")) and not re.fullmatch(r"\d\s+\d+(\s+-?\d+\.\d+){8}", row):
            raise ReportError(f"{run}/time_bus.txt: cannot parse '{row}'")
        lines.append(f"  {row}")
    passed &= spread_lines[0].endswith("PASS")

    lines += ["", "primary clock networks, every load reached (globals.txt)"]
    rows = read_table(os.path.join(run, "globals.txt"), "net  network  loads  reached  result")
    final = [row for row in rows if row.startswith("globals: ")]
    if len(final) != 1 or rows[-1] != final[0]:
        raise ReportError(f"{run}/globals.txt has no verdict line")
    for row in rows[:-1]:
        fields = row.split(maxsplit=4)
        if not row.startswith("problem: ") and (len(fields) != 5 or not fields[4].startswith(("PASS", "FAIL"))):
            raise ReportError(f"{run}/globals.txt: cannot parse '{row}'")
        name = clock_name(fields[0]) or fields[0]
        lines.append(f"  {name:<11} {' '.join(fields[1:])}" if not row.startswith("problem: ") else f"  {row}")
    lines.append(f"  {final[0]}")
    passed &= final[0].endswith("PASS")
    try:
        centre_passed, centre_lines = global_config_check.check(run)
    except global_config_check.ConfigError as error:
        raise ReportError(str(error))
    lines += centre_lines
    passed &= centre_passed

    lines += ["", "clock crossings, worst margin of each protocol (bound less measured, ns)"]
    rows = read_table(os.path.join(run, "crossings.txt"), "kind  group  from  to  bits  measured_ns  bound_ns  result")
    final = [row for row in rows if row.startswith("crossings: ")]
    if len(final) != 1 or not rows or rows[-1] != final[0]:
        raise ReportError(f"{run}/crossings.txt has no verdict line")
    worst = {}
    listed = {}
    for row in rows[:-1]:
        if row.startswith("problem: "):
            lines.append(f"  {row}")
            continue
        fields = row.split()
        if len(fields) != 8 or fields[7] not in ("PASS", "FAIL", "LISTED"):
            raise ReportError(f"{run}/crossings.txt: cannot parse '{row}'")
        kind, group, launch, capture = fields[:4]
        key = (kind, clock_name(launch) or launch, clock_name(capture) or capture)
        if fields[7] == "LISTED":
            listed[key] = listed.get(key, 0) + int(fields[4])
            continue
        margin = float(fields[6]) - float(fields[5])
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, group, fields[7])
    for (kind, launch, capture), (margin, group, verdict) in sorted(worst.items()):
        lines.append(f"  {kind:<6}{launch:>12} -> {capture:<12}{margin:>8.3f}  {verdict}  {group}")
    for (kind, launch, capture), bits in sorted(listed.items()):
        lines.append(f"  {kind:<6}{launch:>12} -> {capture:<12}{bits:>5} bits, no routed bound")
    lines.append(f"  {final[0]}")
    passed &= final[0].endswith("PASS")

    lines += ["", "utilization"]
    for label, key in UTILIZATION:
        entry = report["utilization"].get(key)
        if entry is None:
            raise ReportError(f"{run}/report.json: no utilization for {key}")
        lines.append(f"  {label:<22}{entry['used']:>7} of {entry['available']:>6}")

    lines.append("")
    lines.append(f"run {seed}: {'PASS' if passed else 'FAIL'}")
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="nextpnr run folders, each with report.json, pnr.log and the post_route.py tables")
    parser.add_argument("--out", help="also write the summary here")
    parser.add_argument("--release", action="store_true",
                        help="the first run is the committed seed; pass when it and at least two others pass")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5", help="binary that routed the runs")
    args = parser.parse_args()

    text = []
    results = []
    try:
        hold_check.check_binary(args.nextpnr)
    except hold_check.HoldError as error:
        print(f"report: FAIL, {error}", file=sys.stderr)
        return 2
    try:
        for run in args.runs:
            passed, lines = summarize(run)
            results.append(passed)
            text += lines + [""]
    except ReportError as error:
        print(f"report: FAIL, {error}", file=sys.stderr)
        return 2

    print("\n".join(text))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    if args.release:
        passed = results[0] and sum(results[1:]) >= 2
        print(f"release timing: {'PASS' if passed else 'FAIL'} (committed seed "
              f"{'passes' if results[0] else 'fails'}, {sum(results[1:])} of {len(results) - 1} others pass)")
        return 0 if passed else 1
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
