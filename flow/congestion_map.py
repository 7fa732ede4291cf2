#!/usr/bin/env python3
"""Congestion map of a global route, from its guides, as a PNG.

    congestion_map.py ROUTED.def GUIDES GEOMETRY.json OUT.png

Each net adds one track of demand to every gcell that its guides cross on a
layer. A gcell's colour is its demand over its track capacity, summed over the
level's signal layers, with the global route's layer adjustment taken off and
the layers that a hardened partition or an SRAM covers removed over it. It
shows where the router crowded wires; the overflow figure itself comes from
the router's log.
"""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
ADJUST = {"M2": 0.1, "M3": 0.1, "M4": 0.1, "M5": 0.1, "M6": 0.1, "M7": 0.1}
UNDER_PARTITION = {"M2", "M3", "M4", "M5", "M6"}
UNDER_SRAM = {"M2", "M3", "M4"}
SRAM_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0),
              "fakeram7_256x34": (8.93, 42.0), "fakeram7_128x64": (16.72, 21.6)}


def read_guides(path):
    """Guide boxes as (net, x0, y0, x1, y1, layer)."""
    segments = []
    net = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and words[4] in PITCH:
            segments.append((net, int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return segments


def signal_layers(text):
    low, high = (int(name[1:]) for name in text.split("-"))
    return [f"M{index}" for index in range(low, high + 1) if f"M{index}" in PITCH]


def read_def(path, blocked_masters):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    lefs = {}
    blocks = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", text):
        if master in blocked_masters:
            blocks.append((master, int(x), int(y), orient))
    return units, die, blocks


def colour(ratio):
    """Blue through green and yellow to red at full use."""
    stops = [(0.0, (16, 24, 64)), (0.4, (30, 110, 200)), (0.7, (40, 200, 90)), (0.9, (240, 220, 40)), (1.0, (230, 40, 30))]
    ratio = max(0.0, min(ratio, 1.0))
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("geometry")
    parser.add_argument("out")
    parser.add_argument("--scale", type=int, default=1, help="pixels per gcell")
    args = parser.parse_args()
    scale = args.scale

    segments = read_guides(args.guides)
    if not segments:
        raise SystemExit("congestion_map: no guides read")
    geometry = json.loads(Path(args.geometry).read_text())
    plan = geometry["plan"]
    layers = signal_layers(geometry["layers"]["signal"])
    sizes_um = {"wheel_shard": plan["shard"], "expiry_sequencer": plan["sequencer"], **SRAM_SIZES}
    units, die, blocks = read_def(args.def_file, set(sizes_um))
    sizes = {m: (round(w * units), round(h * units)) for m, (w, h) in sizes_um.items()}

    gcell = min(s[3] - s[1] for s in segments if s[3] > s[1])
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    used = set()
    for net, x0, y0, x1, y1, layer in segments:
        if layer not in layers:
            continue
        for row in range(max(0, y0 // gcell), min(rows, (y1 - 1) // gcell + 1)):
            for column in range(max(0, x0 // gcell), min(columns, (x1 - 1) // gcell + 1)):
                used.add((net, layer, row, column))

    # layers that each gcell loses to a partition or an SRAM over it
    covered = [[set() for _ in range(columns)] for _ in range(rows)]
    outlines = []
    for master, x, y, orient in blocks:
        width, height = sizes[master]
        under = UNDER_SRAM if master in SRAM_SIZES else UNDER_PARTITION
        if master not in SRAM_SIZES:
            outlines.append((x, y, x + width, y + height))
        for row in range(y // gcell, min(rows, (y + height) // gcell)):
            for column in range(x // gcell, min(columns, (x + width) // gcell)):
                covered[row][column] |= under

    # guides on a covered layer are pin access inside the block, not tracks
    demand = [[0.0] * columns for _ in range(rows)]
    for net, layer, row, column in used:
        if layer not in covered[row][column]:
            demand[row][column] += 1

    size_um = gcell / units
    image = []
    worst = 0.0
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            capacity = sum(size_um / PITCH[l] * (1 - ADJUST[l]) for l in layers if l not in covered[row][column])
            ratio = demand[row][column] / capacity
            worst = max(worst, ratio)
            line.extend(colour(ratio) * scale)
        for _ in range(scale):
            image.append(list(line))

    # partition outlines in white
    for x0, y0, x1, y1 in outlines:
        c0, c1 = x0 // gcell * scale, min(columns * scale - 1, x1 // gcell * scale)
        r0, r1 = (rows - y1 // gcell) * scale, min(rows * scale - 1, (rows - y0 // gcell) * scale)
        for r in range(max(0, r0), r1 + 1):
            for c in (c0, c1):
                image[r][3 * c:3 * c + 3] = [255, 255, 255]
        for c in range(c0, c1 + 1):
            for r in (max(0, r0), r1):
                image[r][3 * c:3 * c + 3] = [255, 255, 255]

    write_png(args.out, columns * scale, rows * scale, image)
    print(f"congestion_map: {columns} x {rows} gcells of {size_um:.2f} um, highest use {100 * worst:.0f}% of tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
