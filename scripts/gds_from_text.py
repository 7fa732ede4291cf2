#!/usr/bin/env python3
"""A small GDS from a text description, for the test cases of the layout checks.

    gds_from_text.py DESCRIPTION.txt OUT.gds

Lines of the description, in um, with '#' comments:

    dbu 0.00025                          database unit, 0.001 unless given
    cell NAME                            shapes and placements below go into this cell
    box L/D X0 Y0 X1 Y1
    path L/D WIDTH X0 Y0 X1 Y1 ...       flush ends
    text L/D STRING X Y
    place CELL X Y [ORIENT]              R0 R90 R180 R270 MX MY MXR90 MYR90, GDS semantics
"""

import sys
from pathlib import Path

import klayout.db as db

ORIENTS = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
}


def layer_of(layout, text):
    layer, datatype = (int(value) for value in text.split("/"))
    return layout.layer(layer, datatype)


def build(lines):
    layout = db.Layout()
    cells = {}
    placements = []
    current = None

    def cell(name):
        if name not in cells:
            cells[name] = layout.create_cell(name)
        return cells[name]

    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        keyword, rest = words[0], words[1:]
        try:
            if keyword == "dbu":
                if cells:
                    raise ValueError("dbu must come before the first cell")
                layout.dbu = float(rest[0])
                continue
            if keyword == "cell":
                current = cell(rest[0])
                continue
            if current is None:
                raise ValueError(f"'{keyword}' before any cell")
            if keyword == "box":
                x0, y0, x1, y1 = (float(v) for v in rest[1:5])
                current.shapes(layer_of(layout, rest[0])).insert(db.DBox(x0, y0, x1, y1))
            elif keyword == "path":
                values = [float(v) for v in rest[2:]]
                points = [db.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])]
                current.shapes(layer_of(layout, rest[0])).insert(db.DPath(points, float(rest[1])))
            elif keyword == "text":
                x, y = float(rest[2]), float(rest[3])
                current.shapes(layer_of(layout, rest[0])).insert(db.DText(rest[1], db.DTrans(db.DVector(x, y))))
            elif keyword == "place":
                rotation, mirror = ORIENTS[rest[3] if len(rest) > 3 else "R0"]
                placements.append((current, rest[0], db.DTrans(rotation, mirror, float(rest[1]), float(rest[2]))))
            else:
                raise ValueError(f"unknown keyword '{keyword}'")
        except (IndexError, KeyError, ValueError) as error:
            raise SystemExit(f"gds_from_text: line {number}: {error}")

    # Placements resolve once every cell is known, so a cell may be placed before it is described
    for parent, name, trans in placements:
        if name not in cells:
            raise SystemExit(f"gds_from_text: cell {name} is placed but never described")
        parent.insert(db.DCellInstArray(cells[name].cell_index(), trans))
    if not cells:
        raise SystemExit("gds_from_text: the description names no cell")
    return layout


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    layout = build(Path(argv[0]).read_text().splitlines())
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(argv[1], options)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
