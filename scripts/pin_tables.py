#!/usr/bin/env python3
"""Pin order, supply and clock tables of one level, as reStructuredText."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")
TOLERANCE = 0.001
# The top's clock tree is built for at most 40 ps of slew at its sinks
CLOCK_SLEW_PS = 40.0
MAX_LANES = 4
STUB_LENGTH = 2.0


def fail(message):
    raise SystemExit(f"pin_tables: {message}")


def short_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


# LEF view of a partition

def read_lef(path):
    lines = Path(path).read_text().splitlines()
    name, size, pins = None, None, {}
    pin, layer, depth = None, None, 0
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if pin is None:
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin, depth = None, 0
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            depth += 1
        elif words[0] == "END" and depth:
            depth -= 1
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            numbers = words[3:7] if words[1] == "MASK" else words[1:5]
            x0, y0, x1, y1 = (float(w) for w in numbers)
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                              "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR"):
            fail(f"{path}:{number}: unexpected line in pin {pin['name']}: {raw.strip()}")
    if name is None or size is None:
        fail(f"{path}: no MACRO with a SIZE")
    if pin is not None:
        fail(f"{path}: pin {pin['name']} has no END")
    return {"name": name, "die": (0.0, 0.0, size[0], size[1]), "pins": pins, "blocks": []}


# DEF of the top

def transform(box, origin, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [p[0] + origin[0] for p in points]
    ys = [p[1] + origin[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def def_statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"no {section} section")
    statements = [s.strip() for s in re.split(r";\s*\n", match.group(2)) if s.strip()]
    return int(match.group(1)), statements


def read_def(path, block_masters):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    if not (units and area and design):
        fail(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(v) / scale for v in area.groups())

    count, statements = def_statements(text, "PINS")
    if count != len(statements):
        fail(f"{path}: PINS says {count}, {len(statements)} read")
    pins = {}
    for statement in statements:
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            fail(f"{path}: unreadable pin statement: {statement[:80]}")
        pin = {"name": head.group(1), "direction": "", "use": "SIGNAL", "shapes": []}
        if m := re.search(r"\+\s*DIRECTION\s+(\S+)", statement):
            pin["direction"] = m.group(1)
        if m := re.search(r"\+\s*USE\s+(\S+)", statement):
            pin["use"] = m.group(1)
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                fail(f"{path}: pin {pin['name']} is not placed")
            origin = (int(place.group(1)), int(place.group(2)))
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not shapes:
                fail(f"{path}: pin {pin['name']} has no shape")
            for layer, *box in shapes:
                x0, y0, x1, y1 = transform([int(v) for v in box], origin, place.group(3))
                pin["shapes"].append((layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale))
        pins[pin["name"]] = pin

    blocks = []
    _, components = def_statements(text, "COMPONENTS")
    for statement in components:
        m = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
        if m and m.group(2) in block_masters:
            blocks.append((m.group(1), m.group(2), int(m.group(3)) / scale, int(m.group(4)) / scale, m.group(5)))
    missing = set(block_masters) - {b[1] for b in blocks}
    if missing:
        fail(f"{path}: no placed instance of {', '.join(sorted(missing))}")
    return {"name": design.group(1), "die": die, "pins": pins, "blocks": sorted(blocks)}


# Pin groups along each edge

def split_name(name):
    m = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (m.group(1), int(m.group(2))) if m else (name, None)


def edge_of(pin, die):
    x0 = min(s[1] for s in pin["shapes"])
    y0 = min(s[2] for s in pin["shapes"])
    x1 = max(s[3] for s in pin["shapes"])
    y1 = max(s[4] for s in pin["shapes"])
    touching = []
    if abs(x0 - die[0]) < TOLERANCE:
        touching.append(("west", (y0 + y1) / 2))
    if abs(x1 - die[2]) < TOLERANCE:
        touching.append(("east", (y0 + y1) / 2))
    if abs(y0 - die[1]) < TOLERANCE:
        touching.append(("south", (x0 + x1) / 2))
    if abs(y1 - die[3]) < TOLERANCE:
        touching.append(("north", (x0 + x1) / 2))
    if len(touching) != 1:
        where = "no edge" if not touching else "a corner"
        fail(f"pin {pin['name']} at ({x0:.3f}, {y0:.3f}) lies on {where}")
    return touching[0]


def runs_of(order):
    """Each port's bits that follow one another in steps of one, at most MAX_LANES pins apart."""
    by_base = {}
    for index, (base, bit) in enumerate(order):
        by_base.setdefault(base, []).append((index, bit))
    runs = []
    for base, members in by_base.items():
        current = [members[0]]
        for index, bit in members[1:]:
            previous = current[-1][1]
            step = current[1][1] - current[0][1] if len(current) > 1 else None
            close = index - current[-1][0] <= MAX_LANES
            follows = close and bit is not None and previous is not None and abs(bit - previous) == 1
            if follows and (step is None or bit - previous == step):
                current.append((index, bit))
            else:
                runs.append((base, current))
                current = [(index, bit)]
        runs.append((base, current))
    return sorted(runs, key=lambda run: run[1][0][0])


def label(base, members):
    first, last = members[0][1], members[-1][1]
    if first is None:
        return f"``{base}``"
    if first == last:
        return f"``{base}[{first}]``"
    return f"``{base}[{first}:{last}]``"


def edge_groups(pins):
    """Runs whose spans overlap are interleaved and make one group."""
    pins = sorted(pins, key=lambda p: p["position"])
    order = [split_name(p["name"]) for p in pins]
    groups = []
    for base, members in runs_of(order):
        start, end = members[0][0], members[-1][0]
        if groups and start <= groups[-1]["end"]:
            groups[-1]["runs"].append((base, members))
            groups[-1]["end"] = max(groups[-1]["end"], end)
        else:
            groups.append({"start": start, "end": end, "runs": [(base, members)]})
    rows = []
    for group in groups:
        members = pins[group["start"]:group["end"] + 1]
        names = ", ".join(label(base, run) for base, run in group["runs"])
        if len(group["runs"]) > 1:
            names += ", interleaved"
        layers = sorted({s[0] for p in members for s in p["shapes"]}, key=lambda l: int(l[1:]))
        rows.append([names, str(len(members)), ", ".join(layers),
                     f"{members[0]['position']:.3f}", f"{members[-1]['position']:.3f}"])
    return rows


# Supply pins

def supply_rows(pins):
    rows = []
    for pin in sorted(pins, key=lambda p: p["name"]):
        by_layer = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer in sorted(by_layer, key=lambda l: int(l[1:])):
            shapes = by_layer[layer]
            stubs = [s for s in shapes if max(s[2] - s[0], s[3] - s[1]) < STUB_LENGTH]
            straps = [s for s in shapes if s not in stubs]
            horizontal = [s for s in straps if s[2] - s[0] > s[3] - s[1]]
            vertical = [s for s in straps if s not in horizontal]
            for kind, group, centre in (("horizontal", horizontal, lambda s: (s[1] + s[3]) / 2),
                                        ("vertical", vertical, lambda s: (s[0] + s[2]) / 2)):
                if not group:
                    continue
                widths = sorted(round(min(s[2] - s[0], s[3] - s[1]), 3) for s in group)
                lengths = sorted(round(max(s[2] - s[0], s[3] - s[1]), 3) for s in group)
                centres = sorted({round(centre(s), 3) for s in group})
                steps = sorted(round(b - a, 3) for a, b in zip(centres, centres[1:]))
                pitch = f"{steps[len(steps) // 2]:.3f}" if steps else ""
                rows.append([f"``{pin['name']}``", layer, kind, str(len(group)), f"{widths[len(widths) // 2]:.3f}",
                             f"{lengths[len(lengths) // 2]:.3f}", pitch])
            if stubs:
                rows.append([f"``{pin['name']}``", layer, "stubs", str(len(stubs)), "", "", ""])
    return rows


# Clock insertion from the timing views

def block_at(text, start):
    """Text of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced braces in a Liberty file")


def interpolate(index, values, at):
    if at <= index[0]:
        return values[0]
    for k in range(1, len(index)):
        if at <= index[k]:
            share = (at - index[k - 1]) / (index[k] - index[k - 1])
            return values[k - 1] + share * (values[k] - values[k - 1])
    return values[-1]


def clock_insertion(path):
    text = Path(path).read_text()
    templates = {}
    for m in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block_at(text, m.end())
        index = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        if index and variable:
            templates[m.group(1)] = (variable.group(1), [float(v) for v in index.group(1).split(",")])
    conditions = {key: re.search(rf"\bnom_{key}\s*:\s*([-\d.]+)", text) for key in ("voltage", "temperature")}
    found = {}
    for m in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = block_at(text, m.end())
        if not re.search(r"\bclock\s*:\s*true", body):
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc = block_at(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", arc)
            if not rise or rise.group(1) not in templates:
                fail(f"{path}: {kind.group(1)} of pin {m.group(1)} has no readable cell_rise table")
            variable, index = templates[rise.group(1)]
            if variable != "input_net_transition":
                fail(f"{path}: {kind.group(1)} of pin {m.group(1)} is indexed by {variable}")
            values = [float(v) for v in rise.group(2).split(",")]
            found[(m.group(1), kind.group(1)[:3])] = interpolate(index, values, CLOCK_SLEW_PS)
    if not found:
        fail(f"{path}: no clock pin with clock tree path arcs")
    for clock in {key[0] for key in found}:
        if (clock, "min") not in found or (clock, "max") not in found:
            fail(f"{path}: pin {clock} lacks a min or max clock tree path")
    if not all(conditions.values()):
        fail(f"{path}: no nominal voltage or temperature")
    return found, float(conditions["voltage"].group(1)), float(conditions["temperature"].group(1))


# reStructuredText

def table(caption, header, rows):
    widths = [max(len(str(r[k])) for r in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [f".. table:: {caption}", ""]
    body = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [c if c else ".." if k == 0 else "" for k, c in enumerate(row)]
        body.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    body.append(rule)
    lines += ["   " + line for line in body]
    return lines + [""]


def source_name(path, build):
    path = Path(path).resolve()
    try:
        return str(Path(build) / path.relative_to(Path(build).resolve()))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="abstract LEF of a level, or the top's DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", nargs="*", default=[], metavar="CORNER=FILE")
    parser.add_argument("--block", nargs="*", default=[], help="partition masters placed in the top's DEF")
    parser.add_argument("--placement", help="the top's DEF, for the partitions' places when the view is a LEF")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    placement = [args.placement] if args.placement else []
    for path in [args.view] + placement + [entry.split("=", 1)[-1] for entry in args.lib]:
        if not Path(path).is_file():
            fail(f"{path} not found; build the layout first")
    if any("=" not in entry for entry in args.lib):
        fail("--lib takes CORNER=FILE")

    view = read_def(args.view, args.block) if args.view.endswith(".def") else read_lef(args.view)
    if args.placement:
        placed = read_def(args.placement, args.block)
        if placed["name"] != view["name"] or any(abs(a - b) > TOLERANCE for a, b in zip(placed["die"], view["die"])):
            fail(f"{args.placement} is not a layout of {view['name']} as {args.view} gives it")
        view["blocks"] = placed["blocks"]
    name, die = view["name"], view["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    signal, supply = [], []
    for pin in view["pins"].values():
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supply.append(pin)
            continue
        pin["edge"], pin["position"] = edge_of(pin, die)
        signal.append(pin)

    sources = [f"{source_name(path, args.build)} (sha256 {short_hash(path)})" for path in [args.view] + placement]
    sources += [f"{source_name(f.split('=', 1)[1], args.build)} (sha256 {short_hash(f.split('=', 1)[1])})"
                for f in args.lib]
    out = [f".. Generated by scripts/pin_tables.py (make handoff-tables, make handoff) from {sources[0]}"]
    out += [f"   and {s}" for s in sources[1:]]
    out += ["   Do not edit. Change the layout settings and regenerate.", ""]
    out += [f"``{name}`` is {width:.3f} um wide and {height:.3f} um high, with {len(signal)} signal pins.", ""]

    for edge in EDGES:
        pins = [p for p in signal if p["edge"] == edge]
        if not pins:
            continue
        along = "x, west to east" if edge in ("north", "south") else "y, south to north"
        out += table(f"``{name}`` {edge} edge, {len(pins)} pins, in order of {along}",
                     ["Pins", "Count", "Layers", "From", "To"], edge_groups(pins))

    if supply:
        out += table(f"``{name}`` supply pins", ["Net", "Layer", "Direction", "Count", "Width", "Length", "Pitch"],
                     supply_rows(supply))
    else:
        fail(f"{args.view}: no supply pins")

    if view["blocks"]:
        orient = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
        rows = [[f"``{inst}``", f"``{master}``", f"{x:.3f}", f"{y:.3f}", orient.get(o, o)]
                for inst, master, x, y, o in view["blocks"]]
        out += table(f"Partitions placed in ``{name}``", ["Instance", "Master", "x", "y", "Orientation"], rows)

    if args.lib:
        rows = []
        for entry in args.lib:
            corner, path = entry.split("=", 1)
            found, voltage, temperature = clock_insertion(path)
            for clock in sorted({key[0] for key in found}):
                rows.append([corner, f"{voltage:.2f} V, {temperature:.0f} C", f"``{clock}``",
                             f"{found[(clock, 'min')]:.1f}", f"{found[(clock, 'max')]:.1f}"])
        out += table(f"``{name}`` clock insertion at a {CLOCK_SLEW_PS:.0f} ps rising clock transition (ps)",
                     ["Corner", "Conditions", "Pin", "Earliest", "Latest"], rows)

    Path(args.out).write_text("\n".join(out).rstrip() + "\n")
    print(f"pin_tables: {name}: {len(signal)} signal pins, {len(supply)} supply nets, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
