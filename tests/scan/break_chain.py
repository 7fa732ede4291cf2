#!/usr/bin/env python3
"""Copy a netlist with one scan chain broken as a fault file describes."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^(\s*SDF[HL]x\S+\s+)(\\\S+\s|\S+)(\s*\()(.*?)(\);)", re.S | re.M)
FAULTS = ("si-tied", "se-low", "si-swap")


def read_fault(path):
    fault = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = line.split(None, 1)
            fault[key] = value
    for key in ("level", "fault", "match", "index"):
        if key not in fault:
            raise ValueError(f"{path}: no '{key}' line")
    if fault["fault"] not in FAULTS:
        raise ValueError(f"{path}: fault '{fault['fault']}' is not one of {', '.join(FAULTS)}")
    return fault


def pin_net(pins, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", pins)
    if match is None:
        raise ValueError(f"no {pin} connection in '{pins.strip()}'")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", help="fault file: level, fault, match (instance glob) and index lines")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        fault = read_fault(args.fault)
        text = Path(args.netlist).read_text()
    except (OSError, ValueError) as error:
        print(f"break_chain: {error}")
        return 1

    flops = [match for match in SCAN_FLOP.finditer(text)
             if fnmatch.fnmatchcase(match.group(2).strip().lstrip("\\"), fault["match"])]
    index = int(fault["index"])
    wanted = 2 if fault["fault"] == "si-swap" else 1
    if index + wanted > len(flops):
        print(f"break_chain: {len(flops)} scan flops match '{fault['match']}', too few for index {index}")
        return 1
    chosen = flops[index:index + wanted]

    # Edits go from the end of the file backward, so earlier offsets stay valid
    edits = []
    if fault["fault"] == "si-swap":
        first, second = (pin_net(flop.group(4), "SI") for flop in chosen)
        edits.append((chosen[0], first, second.group(1)))
        edits.append((chosen[1], second, first.group(1)))
    else:
        pin = "SI" if fault["fault"] == "si-tied" else "SE"
        edits.append((chosen[0], pin_net(chosen[0].group(4), pin), "1'b0"))
    for flop, connection, net in sorted(edits, key=lambda edit: -edit[0].start(4)):
        start = flop.start(4) + connection.start(1)
        end = flop.start(4) + connection.end(1)
        text = text[:start] + net + text[end:]

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    for flop, connection, net in edits:
        pin = connection.group(0).split("(")[0]
        print(f"break_chain: {flop.group(2).strip()} {pin} {connection.group(1)} -> {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
