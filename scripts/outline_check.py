#!/usr/bin/env python3
"""Every shape of a level's GDS, flattened, inside the die of its DEF.

    outline_check.py FINAL.gds --def FINAL.def [--tech LYT] [--show N]

Exit 0 when every shape lies inside or on the outline, 1 when any lies
outside, 2 when the GDS or the outline cannot be read or the GDS is empty.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

SIDES = ("west", "south", "east", "north")


def die_of(path):
    """The DEF's DIEAREA as (x0, y0, x1, y1) in um; every outline of the design is a rectangle."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not area:
        raise ValueError(f"{path} has no UNITS or DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise ValueError(f"the DIEAREA of {path} is not a rectangle: {area.group(1).strip()}")
    scale = int(units.group(1))
    return xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale


def layer_names(path):
    """Layer names by (layer, datatype), from the layer map of a KLayout technology file."""
    names = {}
    if path:
        for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", Path(path).read_text()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def to_dbu(value, dbu):
    count = round(value / dbu)
    if abs(count * dbu - value) > dbu * 1e-3:
        raise ValueError(f"outline coordinate {value} um is off the GDS grid of {dbu} um")
    return count


def flat_shape_count(layout, top):
    """Shapes of the flattened layout, counted through the hierarchy."""
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        for inst in cell.each_inst():
            own += counts[inst.cell_index] * inst.cell_inst.size()
        counts[cell_index] = own
    return counts[top.cell_index()]


def plural(count):
    return "shape" if count == 1 else "shapes"


def shape_box(shape, trans):
    """Bounding box of a shape in the top's frame."""
    if shape.is_text():
        point = trans * (shape.text.trans * db.Point())
        return db.Box(point, point)
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return shape.polygon.transformed(trans).bbox()
    return shape.bbox().transformed(trans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--tech", help="KLayout technology file, for layer names")
    parser.add_argument("--show", type=int, default=3, help="shapes listed for each layer")
    args = parser.parse_args()

    try:
        die = die_of(args.def_file)
        names = layer_names(args.tech)
    except (OSError, ValueError) as error:
        print(f"FAIL outline: {error}")
        return 2

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL {args.gds} cannot be read: {str(error).splitlines()[0]}")
        return 2
    tops = list(layout.top_cells())
    if len(tops) != 1:
        print(f"FAIL {args.gds} has {len(tops)} top cells: {' '.join(c.name for c in tops[:10])}")
        return 2
    top = tops[0]
    total = flat_shape_count(layout, top)
    if total == 0:
        print(f"FAIL {args.gds} holds no shapes")
        return 2

    dbu = layout.dbu
    try:
        outline = db.Box(*(to_dbu(value, dbu) for value in die))
    except ValueError as error:
        print(f"FAIL outline: {error}")
        return 2
    die_text = " ".join(f"{value:g}" for value in die)

    # Only what touches the frame around the outline can lie outside it, so
    # the iterator skips every instance that lies well inside
    world = outline.enlarged(db.Vector(10 ** 9, 10 ** 9))
    frame = db.Region(world) - db.Region(outline)
    layers = list(layout.layer_indexes())
    iterator = db.RecursiveShapeIterator(layout, top, layers, frame, False)
    outside = {}
    while not iterator.at_end():
        box = shape_box(iterator.shape(), iterator.trans())
        if not outline.contains(box.p1) or not outline.contains(box.p2):
            info = layout.get_info(iterator.layer())
            outside.setdefault((info.layer, info.datatype), []).append((box, iterator.cell().name))
        iterator.next()

    # Empty cells, such as macros with no layout, are placed but hold nothing to check
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.bbox().empty())
    if empty:
        print(f"note: instances of {len(empty)} cells without shapes are not checked: {' '.join(empty[:10])}")

    if not outside:
        print(f"PASS {total} shapes on {len(layers)} layers inside the outline {die_text} of {top.name}")
        return 0

    for key in sorted(outside):
        shapes = outside[key]
        reach = dict.fromkeys(SIDES, 0)
        for box, _ in shapes:
            reach["west"] = max(reach["west"], outline.left - box.left)
            reach["south"] = max(reach["south"], outline.bottom - box.bottom)
            reach["east"] = max(reach["east"], box.right - outline.right)
            reach["north"] = max(reach["north"], box.top - outline.top)
        name = names.get(key, "layer")
        sides = ", ".join(f"{side} {reach[side] * dbu:.3f}" for side in SIDES if reach[side] > 0)
        print(f"FAIL {name} {key[0]}/{key[1]}: {len(shapes)} {plural(len(shapes))} outside the outline by up to "
              f"{max(reach.values()) * dbu:.3f} um ({sides})")
        for box, cell in shapes[:args.show]:
            print(f"  {cell} ({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})")
    count = sum(len(shapes) for shapes in outside.values())
    print(f"FAIL {count} of {total} shapes on {len(outside)} {'layer' if len(outside) == 1 else 'layers'} lie outside the outline {die_text} of {top.name}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
