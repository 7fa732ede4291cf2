#!/usr/bin/env python3
"""GDS of one level: its routed DEF with the cells' and partitions' layouts merged in.

    gds_merge.py DEF OUT.gds --tech LYT --lef LEF... --gds GDS... [--empty PATTERN...]
"""

import argparse
import fnmatch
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
    # LEF paths are given here in full, since the technology's own count from
    # the DEF's folder and a wrong one only warns
    config.lef_files = args.lef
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

    # The libraries' unused cells stand as top cells of their own
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(args.out)
    print(f"gds_merge: {args.out}, top {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
