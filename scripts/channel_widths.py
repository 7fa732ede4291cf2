#!/usr/bin/env python3
"""Widths of the channels between the partitions placed in the top.

    channel_widths.py TOP.def GEOMETRY.json --lef PARTITION.lef ... [--max UM]
"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

TOLERANCE = 0.002


def gaps(boxes):
    """Facing pairs with nothing between them: (first, second, axis, rectangle)."""
    found = []
    for first, a in boxes.items():
        for second, b in boxes.items():
            if first == second:
                continue
            if a[2] <= b[0] + TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE:
                found.append((first, second, "x", [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]))
            if a[3] <= b[1] + TOLERANCE and min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE:
                found.append((first, second, "y", [max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]]))
    return [g for g in found
            if not any(check_floorplan.overlap(g[3], box) for name, box in boxes.items() if name not in g[:2])]


def inside(box, region):
    return (box[0] >= region[0] - TOLERANCE and box[1] >= region[1] - TOLERANCE
            and box[2] <= region[2] + TOLERANCE and box[3] <= region[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("geometry")
    parser.add_argument("--lef", action="append", required=True, help="view of a partition")
    parser.add_argument("--max", type=float, default=12.0, help="widest plain channel in um")
    args = parser.parse_args()

    try:
        band = json.loads(Path(args.geometry).read_text())["plan"]["band"]
        sizes, _ = check_floorplan.read_lef_sizes([Path(p) for p in args.lef])
        design = check_floorplan.read_def(args.def_file)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"channel_widths: cannot read the inputs: {error}")
        return 1

    failures = []
    boxes = {}
    for name, comp in design["components"].items():
        if comp["master"] not in sizes:
            continue
        if comp["status"] is None:
            failures.append(f"{name} is not placed")
            continue
        boxes[name] = check_floorplan.box_of(comp, sizes)
    if len(boxes) < 2:
        failures.append(f"{len(boxes)} partitions placed, nothing to measure")

    # The band holds the top's own logic, so it is no plain channel.
    print(f"{'between':26s} {'width':>8s} {'along':>8s}  kind")
    plain = 0
    for first, second, axis, box in sorted(gaps(boxes), key=lambda g: (g[3][0], g[3][1])):
        width = box[2] - box[0] if axis == "x" else box[3] - box[1]
        along = box[3] - box[1] if axis == "x" else box[2] - box[0]
        kind = "band" if inside(box, band) else "channel"
        print(f"{first + ' ' + second:26s} {width:8.3f} {along:8.3f}  {kind}")
        if kind == "channel":
            plain += 1
            if width > args.max + TOLERANCE:
                failures.append(f"channel between {first} and {second} is {width:.3f} um wide, over {args.max:g} um")
    if boxes and plain == 0:
        failures.append("no plain channel found between the partitions")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"channel_widths: {'FAIL' if failures else 'PASS'} ({plain} plain channels, limit {args.max:g} um)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
