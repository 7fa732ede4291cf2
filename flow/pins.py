#!/usr/bin/env python3
"""Pin orders and sides of a level, as place_pin commands.

Each group of ports gets a span of one edge, and its bits take every other
track of the edge's layers in that span, skipping tracks beside the power
straps of that layer.
"""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

HORIZONTAL = {"M2", "M4", "M6", "M8"}
SPACING = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def read_tracks(path):
    """Offsets and pitches of each layer, from the platform's track script."""
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match and match.group(1) not in tracks:
            layer = match.group(1)
            tracks[layer] = {"x": (float(match.group(2)), float(match.group(3))),
                             "y": (float(match.group(4)), float(match.group(5)))}
    return tracks


def read_ports(netlist, top):
    """Port bits of the top module, in declaration order, as (base, bit or None)."""
    text = Path(netlist).read_text()
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"pins: module {top} not found in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        names = [n.strip().lstrip("\\") for n in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                hi, lo = int(match.group(3)), int(match.group(4))
                step = 1 if hi >= lo else -1
                ports.extend((name, bit) for bit in range(lo, hi + step, step))
            else:
                ports.append((name, None))
    return ports


def port_name(port):
    base, bit = port
    return base if bit is None else f"{base}[{bit}]"


def select(ports, item):
    """Ports of one group entry: a base name, (base, bit) or (base, lo, hi)."""
    if isinstance(item, str):
        return [p for p in ports if p[0] == item]
    if len(item) == 2:
        return [p for p in ports if p[0] == item[0] and p[1] == item[1]]
    base, lo, hi = item
    return [p for p in ports if p[0] == base and p[1] is not None and lo <= p[1] <= hi]


def group_ports(ports, items):
    """Ports of one group in pin order. An item that is a list of lanes
    interleaves them bit by bit, so that bit k of each lane stand side by side."""
    chosen = []
    for item in items:
        if isinstance(item, list):
            lanes = [[p for sub in lane for p in select(ports, sub)] for lane in item]
            for row in itertools.zip_longest(*lanes):
                chosen.extend(p for p in row if p is not None)
        else:
            chosen.extend(select(ports, item))
    return chosen


def strap_keepout(layer, pdn, clearance=0.0):
    """Centre, pitch and half width of the band that a layer's straps block."""
    key = layer.lower()
    if f"{key}_pitch" not in pdn:
        return None
    half = pdn[f"{key}_width"] / 2 + 2 * SPACING.get(layer, 0.032) + clearance
    return pdn[f"{key}_offset"] + pdn[f"{key}_width"] / 2, pdn[f"{key}_pitch"], half


def pair_keepouts(layer, pdn, core, clearance=0.0):
    """Bands that a level's listed strap pairs block, where the geometry
    places them one by one instead of on a regular pitch."""
    key = layer.lower()
    if f"{key}_pairs" not in pdn:
        return None
    width, spacing = pdn[f"{key}_width"], pdn[f"{key}_spacing"]
    margin = 2 * SPACING.get(layer, 0.032) + clearance
    return [(core[0] + offset - width / 2 - margin, core[0] + offset + spacing + 1.5 * width + margin)
            for offset in pdn[f"{key}_pairs"]]


def slots(edge, layers, start, end, tracks, pdn, core, stride=2, clearance=0.0, extra_straps=()):
    """Every stride-th track of each layer inside [start, end] along the edge."""
    found = []
    for layer in layers:
        axis = "y" if edge in ("left", "right") else "x"
        if (axis == "y") != (layer in HORIZONTAL):
            raise SystemExit(f"pins: layer {layer} does not run across the {edge} edge")
        offset, pitch = tracks[layer][axis]
        pairs = pair_keepouts(layer, pdn, core, clearance) if axis == "x" else None
        keepout = None if pairs is not None else strap_keepout(layer, pdn, clearance)
        index = max(0, int((start - offset) / pitch) + 1)
        index += -index % stride
        while True:
            position = round(offset + index * pitch, 4)
            if position > end:
                break
            index += stride
            if pairs and any(low < position < high for low, high in pairs):
                continue
            if keepout:
                centre, strap_pitch, half = keepout
                low = core[1] if axis == "y" else core[0]
                phase = (position - low - centre) % strap_pitch
                if min(phase, strap_pitch - phase) < half:
                    continue
                if any(abs(position - x) < half for _, x in extra_straps if layer == "M7"):
                    continue
            found.append((position, layer))
    return sorted(found)


def place_edge(edge, spec, ports, die, tracks, pdn, core, extra_straps=()):
    commands = []
    for items, start, end in spec["groups"]:
        chosen = group_ports(ports, items)
        if not chosen:
            raise SystemExit(f"pins: no port matches {items}")
        available = slots(edge, spec["layers"], start, end, tracks, pdn, core,
                          spec.get("stride", 2), spec.get("strap_clearance", 0.0),
                          extra_straps if edge in ("top", "bottom") else ())
        if len(available) < len(chosen):
            raise SystemExit(f"pins: {len(chosen)} pins but {len(available)} tracks on the {edge} edge {start}-{end}")
        step = len(available) / len(chosen)
        for index, port in enumerate(chosen):
            position, layer = available[int(index * step)]
            if edge == "left":
                x, y = die[0], position
            elif edge == "right":
                x, y = die[2], position
            elif edge == "bottom":
                x, y = position, die[1]
            else:
                x, y = position, die[3]
            commands.append((port_name(port), layer, x, y))
    return commands


def queue_groups(geo):
    """The sequencer's exp port q runs beside queue q. Queues side by side in
    one row share its span, the first in queue order to the north."""
    groups = []
    for queue, slot in enumerate(geo["macros"]):
        height = floorplan.MACROS[slot["master"]][1]
        row = [index for index, other in enumerate(geo["macros"]) if other["y"] == slot["y"]]
        low, high = slot["y"] + 0.5, slot["y"] + height - 0.5
        share = (high - low) / len(row)
        place = row.index(queue)
        top = high if place == 0 else high - place * share
        bottom = low if place == len(row) - 1 else high - (place + 1) * share
        items = [("exp_valid", queue), ("exp_ready", queue), ("exp_data", 64 * queue, 64 * queue + 63)]
        groups.append((items, bottom, top))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("geometry")
    parser.add_argument("tracks")
    parser.add_argument("out")
    args = parser.parse_args()

    geo = json.loads(Path(args.geometry).read_text())
    settings = floorplan.load_settings(args.level)
    ports = read_ports(args.netlist, args.level)
    tracks = read_tracks(args.tracks)
    placed = []
    for edge, spec in settings.PIN_EDGES.items():
        if spec.get("queues"):
            spec = {"layers": spec["layers"], "groups": queue_groups(geo)}
        placed += place_edge(edge, spec, ports, geo["die"], tracks, geo["pdn"], geo["core"],
                             geo.get("centre_straps", ()))

    names = [p[0] for p in placed]
    if len(names) != len(set(names)):
        raise SystemExit("pins: a port is placed twice")
    lines = [f"# Pin placement of {args.level}, written by flow/pins.py"]
    for name, layer, x, y in placed:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary -placed_status")
    Path(args.out).write_text("\n".join(lines) + "\n")
    later = tuple(getattr(settings, "PINS_FROM_PARTITIONS", []))
    left = sorted(set(port_name(p) for p in ports) - set(names))
    unplanned = [name for name in left if not name.startswith(later)] if later else left
    if unplanned:
        raise SystemExit(f"pins: {len(unplanned)} ports have no planned side, first {unplanned[0]}")
    print(f"pins: {len(placed)} placed, {len(left)} left to the floorplan stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
