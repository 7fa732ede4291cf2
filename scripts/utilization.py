#!/usr/bin/env python3
"""Utilization of a partition: cell area over the core area left by macros and halos.

    utilization.py LEVEL FINAL.def GEOMETRY.json --lef-dir DIR [--lef FILE ...] [--max FRACTION]
"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
from check_floorplan import floorplan  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SIZED_FROM = 0.63


def free_area(design, geo, sizes):
    """Core less the macros as placed, with their halos, and the pin channels and empty slots of the plan."""
    core = geo["core"]
    hx, hy = geo["macro_halo"]
    boxes = []
    for comp in design["components"].values():
        if comp["master"] in floorplan.MACROS:
            x0, y0, x1, y1 = check_floorplan.box_of(comp, sizes)
            boxes.append([x0 - hx, y0 - hy, x1 + hx, y1 + hy])
    boxes += geo.get("blockages", []) + geo.get("empty_slots", [])
    boxes = [b for b in (floorplan.clip(b, core) for b in boxes) if b]
    return (core[2] - core[0]) * (core[3] - core[1]) - floorplan.union_area(boxes), len(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("geometry")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max", type=float, help="largest utilization, by default the level's UTILIZATION_MAX")
    args = parser.parse_args()

    try:
        geo = json.loads(Path(args.geometry).read_text())
        limit = args.max if args.max is not None else floorplan.load_settings(args.level).UTILIZATION_MAX
        lefs = sorted(Path(args.lef_dir).glob("asap7sc7p5t_28_*.lef")) + sorted(Path(args.lef_dir).glob("fakeram*.lef"))
        sizes, _ = check_floorplan.read_lef_sizes(lefs + [Path(p) for p in args.lef])
        design = check_floorplan.read_def(args.def_file)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"utilization: cannot read the inputs: {error}")
        return 1

    cell_area, cells, unknown, unplaced = 0.0, 0, set(), []
    for name, comp in design["components"].items():
        master = comp["master"]
        if master in floorplan.MACROS or master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if comp["status"] is None:
            unplaced.append(name)
        width, height = sizes[master]
        cell_area += width * height
        cells += 1
    area, keepouts = free_area(design, geo, sizes)

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} masters have no LEF size, first {sorted(unknown)[0]}")
    if unplaced:
        failures.append(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")
    if cells == 0 or area <= 0:
        failures.append(f"nothing to measure: {cells} cells over {area:.1f} um2")
    else:
        utilization = cell_area / area
        print(f"{args.level}: {cells} cells, {cell_area:.1f} um2 over {area:.1f} um2 free "
              f"(core less {keepouts} keep-outs: macros with halos, pin channels, empty slots)")
        print(f"utilization {100 * utilization:.1f}% (sized from {100 * SIZED_FROM:.0f}%, limit {100 * limit:.0f}%)")
        if utilization > limit:
            failures.append(f"utilization {100 * utilization:.1f}% is over {100 * limit:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"utilization {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
