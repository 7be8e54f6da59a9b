#!/usr/bin/env python3
"""Primary clock networks of routed runs, read from the configuration: every
DCCA of clock_sites.txt must drive its own network out of the centre mux into
each of the four quadrants."""

import argparse
import os
import re
import sys

QUADRANTS = ("UL", "UR", "LL", "LR")
CENTRE_ARC = re.compile(r"arc: G_(UL|UR|LL|LR)PCLK(\d+) ")


class ConfigError(Exception):
    pass


def check(run):
    sites = os.path.join(run, "clock_sites.txt")
    config = os.path.join(run, "fh_top.config")
    for path in (sites, config):
        if not os.path.isfile(path):
            raise ConfigError(f"{path} missing")
    with open(sites) as handle:
        buffers = [line.split()[0] for line in handle if line.split()[1:2] == ["DCCA"]]

    networks = {quadrant: set() for quadrant in QUADRANTS}
    tile = ""
    with open(config) as handle:
        for line in handle:
            if line.startswith(".tile "):
                tile = line.split()[1]
            elif "CMUX" in tile:
                match = CENTRE_ARC.match(line)
                if match:
                    networks[match.group(1)].add(int(match.group(2)))

    lines = []
    passed = bool(buffers)
    for quadrant in QUADRANTS:
        driven = sorted(networks[quadrant])
        verdict = "PASS" if len(driven) == len(buffers) else "FAIL"
        passed &= verdict == "PASS"
        lines.append(f"  {quadrant}: {len(driven)} of {len(buffers)} DCCA networks driven "
                     f"({' '.join(map(str, driven)) or 'none'}), {verdict}")
    lines.append(f"  centre mux: {'PASS' if passed else 'FAIL'}")
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="run folders with clock_sites.txt and fh_top.config")
    args = parser.parse_args()
    status = 0
    for run in args.runs:
        try:
            passed, lines = check(run)
        except ConfigError as error:
            print(f"{run}: FAIL, {error}")
            status = 2
            continue
        print(run)
        print("\n".join(lines))
        status = status or (0 if passed else 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
