#!/usr/bin/env python3
"""Copy of a netlist with one cell changed, as a fault case describes it."""

import re
import sys
from pathlib import Path

KEYS = ("level", "from", "to", "occurrence")


def read_case(path):
    case = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in KEYS:
            case[words[0]] = words[1]
    missing = [key for key in KEYS if key not in case]
    if missing:
        raise ValueError(f"{path} lacks {' '.join(missing)}")
    return case


def main(argv):
    if len(argv) != 3:
        print("usage: netlist_fault.py CASE NETLIST OUTPUT", file=sys.stderr)
        return 2
    case_path, netlist, output = argv
    try:
        case = read_case(case_path)
        lines = Path(netlist).read_text().splitlines(keepends=True)
    except (OSError, ValueError) as error:
        print(f"netlist_fault: {error}", file=sys.stderr)
        return 1

    instance = re.compile(r"^(\s*)" + re.escape(case["from"]) + r"(\s+\S+\s*\()")
    wanted = int(case["occurrence"])
    seen = 0
    for number, line in enumerate(lines):
        match = instance.match(line)
        if match:
            seen += 1
            if seen == wanted:
                lines[number] = match.group(1) + case["to"] + line[len(case["from"]) + len(match.group(1)):]
                name = match.group(2).strip(" (")
                break
    else:
        print(f"netlist_fault: {netlist} has {seen} instances of {case['from']}, not {wanted}", file=sys.stderr)
        return 1

    Path(output).write_text("".join(lines))
    print(f"netlist_fault: {name} changed from {case['from']} to {case['to']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
