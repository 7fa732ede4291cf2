#!/usr/bin/env python3
"""GDS of one level: its routed DEF with the cells' and partitions' layouts merged in.

    gds_merge.py DEF OUT.gds --tech LYT --lef LEF... --gds GDS... [--empty PATTERN...]
"""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[],
                        help="masters that have no layout and stay empty")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    # LEF paths are given in full, since the reader takes relative ones from
    # the DEF's folder and only warns for one that it cannot find. A block
    # whose LEF was lost so had no size, and its mirrored copies were placed
    # a block's height too low.
    missing_lef = [path for path in args.lef if not os.path.isfile(path)]
    if missing_lef:
        print(f"gds_merge: no LEF file {' '.join(missing_lef)}", file=sys.stderr)
        return 1
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Macros become ghost cells that the GDS files fill
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)

    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            continue
        missing.append(cell.name)
    if missing:
        print(f"gds_merge: no layout for {len(missing)} masters: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    # Every placed instance must lie inside the die
    with open(args.def_file) as handle:
        text = handle.read(200000)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die = db.DBox(*(int(value) / units for value in corners.groups()))
    outside = [inst.cell.name for inst in top.each_inst()
               if not inst.cell.bbox().empty() and (not die.enlarged(0.001, 0.001).contains(inst.dbbox().p1)
               or not die.enlarged(0.001, 0.001).contains(inst.dbbox().p2))]
    if outside:
        print(f"gds_merge: {len(outside)} instances outside the die, first of {outside[0]}", file=sys.stderr)
        return 1

    # The libraries' unused cells stand as top cells of their own
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # No time stamps, so that the same layout always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds_merge: {args.out}, top {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
