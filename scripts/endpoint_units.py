#!/usr/bin/env python3
"""Count the failing endpoints of a report_checks -format end listing by unit."""

import argparse
import re
from collections import Counter


def unit_of(endpoint, depth):
    if "." not in endpoint and "/" not in endpoint:
        return "ports"
    # The last part names the register itself, which belongs to the unit around it
    parts = endpoint.split("/")[0].split(".")[:-1] or ["top"]
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of scripts/timing_by_unit.tcl")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance name that make a unit")
    arguments = parser.parse_args()

    counts = Counter()
    worst = {}
    # Endpoint lines: name, required, arrival, slack
    line_pattern = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-[\d.]+)\s*\(VIOLATED\)")
    with open(arguments.log) as log:
        for line in log:
            match = line_pattern.match(line)
            if not match:
                continue
            unit = unit_of(match.group(1), arguments.depth)
            slack = float(match.group(4))
            counts[unit] += 1
            worst[unit] = min(worst.get(unit, 0.0), slack)
    if not counts:
        raise SystemExit(f"no failing endpoint found in {arguments.log}")
    for unit, count in counts.most_common():
        print(f"{count:6d}  {worst[unit]:8.1f}  {unit}")
    print(f"{sum(counts.values()):6d}  {min(worst.values()):8.1f}  all")


if __name__ == "__main__":
    main()
