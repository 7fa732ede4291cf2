#!/usr/bin/env python3
"""Table of a level's hold buffers by class, from the census session's chains and endpoint slacks.

    hold_census.py LEVEL CHAINS.txt ENDPOINTS.csv
"""

import csv
import re
import sys
from collections import defaultdict

CLASSES = ["port", "partition", "sram", "scan_hop", "register_unit", "register_cross", "unconstrained"]
UNCERTAINTY_PS = 8.0
SETTINGS = ("signoff", "no_clock_derate", "placement", "chain_delay")


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    level, chains_file, endpoints_file = sys.argv[1:]
    buffers = defaultdict(int)
    try:
        with open(chains_file) as chains:
            for line in chains:
                match = re.match(r"^hold\d+ (\S+) buffers=(\d+) ", line)
                if not match:
                    print(f"hold census: unparsed line in {chains_file}: {line.strip()}")
                    return 1
                buffers[match.group(1)] += int(match.group(2))
        with open(endpoints_file) as endpoints:
            rows = list(csv.DictReader(endpoints))
    except OSError as error:
        print(f"hold census: cannot read the inputs: {error}")
        return 1
    if not buffers or not rows:
        print(f"hold census: nothing to count in {chains_file} and {endpoints_file}")
        return 1

    slacks = defaultdict(list)
    for row in rows:
        if row["class"] not in CLASSES:
            print(f"hold census: unknown class {row['class']} at {row['sink']}")
            return 1
        if any(row[name] == "" for name in SETTINGS):
            print(f"hold census: {row['sink']} has no path in every setting")
            return 1
        values = {name: float(row[name]) for name in SETTINGS}
        values["bought"] = values["chain_delay"]
        values["unbuffered"] = values["signoff"] - values["bought"]
        slacks[row["class"]].append(values)

    print(f"Hold buffers of {level} by what they fix (ps; mean over each class's endpoints, worst in brackets)")
    header = ("class", "buffers", "endpoints", "need", "with", "without", "bought", "derate", "estimate")
    print("{:<15} {:>8} {:>9} {:>6} {:>15} {:>15} {:>7} {:>7} {:>9}".format(*header))
    total = 0
    for name in CLASSES:
        total += buffers[name]
        values = slacks.get(name, [])
        if not values:
            if buffers[name]:
                print("{:<15} {:>8} {:>9}".format(name, buffers[name], 0))
            continue
        need = sum(1 for value in values if value["unbuffered"] < 0)
        with_buffers = f"{mean([v['signoff'] for v in values]):.1f} ({min(v['signoff'] for v in values):.1f})"
        without = f"{mean([v['unbuffered'] for v in values]):.1f} ({min(v['unbuffered'] for v in values):.1f})"
        bought = mean([v["bought"] for v in values])
        derate = mean([v["no_clock_derate"] - v["signoff"] for v in values])
        estimate = mean([v["signoff"] - v["placement"] for v in values])
        print(f"{name:<15} {buffers[name]:>8} {len(values):>9} {need:>6} {with_buffers:>15} {without:>15} "
              f"{bought:>7.1f} {derate:>7.1f} {estimate:>9.1f}")
    print(f"total hold buffers {total}")
    print(f"need: endpoints whose hold would fail sign-off without the buffers. with, without: sign-off's hold "
          f"slack, the latter less the delay from the chain's input to the endpoint on the routed parasitics "
          f"(bought). derate: slack lost "
          f"to the 5% derate on the clock paths. estimate: sign-off less placement estimates, on the same "
          f"netlist. Every slack already carries the {UNCERTAINTY_PS:.0f} ps hold uncertainty.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
