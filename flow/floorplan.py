#!/usr/bin/env python3
"""Chip plan and the floorplan geometry of each level.

    floorplan.py LEVEL GEOMETRY.tcl GEOMETRY.json --netlist NETLIST    what the floorplan stage sources
    floorplan.py --table [--ways N]                                   the derived sizes

Sizes are snapped to the ASAP7 site (0.054 um) and row (0.27 um), so that
partition origins stay on the top's grid.
"""

import argparse
import importlib.util
import json
import math
import os
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
# Empty for the released design, w8 for the 8-way derivative and w8_1400 for
# its 1.4 GHz grade, whose levels read the settings in flow/LEVEL_CONFIG
CONFIG = os.environ.get("CONFIG", "")

SITE = 0.054
ROW = 0.27
DBU = 1000
PIN_PITCH = 0.048
# The east column starts on both the pin pitch and the site, so that the die
# stays a whole number of sites wide
COLUMN_GRID = 0.432

# Stacked SRAMs stand this far apart. Abutted, the wire to the lowest read
# data pin of the upper macro broke the M4 spacing to the macro below it.
MACRO_STACK_GAP = 0.576

MACROS = {
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_256x32": (8.36, 42.0),
    "fakeram7_256x34": (8.93, 42.0),
    "fakeram7_128x64": (16.72, 21.6),
}


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 4)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def rows_half_pitch_off(value):
    """Least height of whole rows at or above value that lies half an M4/M5
    pitch off that pitch (row counts of 4 mod 8)."""
    rows = math.ceil(value / ROW - 1e-6)
    while round(rows * ROW / PIN_PITCH % 1, 6) != 0.5:
        rows += 1
    return round(rows * ROW, 4)


def chip_plan():
    """Outlines of the partitions in the top and the regions between them.

    Partition pins lie on the partition's own M4 and M5 tracks, and must land
    on the top's tracks in both orientations. So the east column starts on the
    pin pitch and the site, and the shard and band heights lie half a pitch off it: then a
    north shard (R0) starts on the pitch, and a south shard (MX) flips its
    tracks, which stand a quarter pitch above its origin, back onto the top's.
    """
    figures = plan_figures()
    shard_w = snap(figures.SHARD_WIDTH, SITE)
    shard_h = rows_half_pitch_off(figures.SHARD_HEIGHT)
    band_h = rows_half_pitch_off(figures.BAND_HEIGHT)
    channel = round(snap_up(shard_w + figures.CHANNEL, COLUMN_GRID) - shard_w, 4)
    column_w = snap(figures.EAST_COLUMN, SITE)
    seq_w = snap(figures.SEQUENCER_WIDTH, SITE)
    if seq_w > column_w:
        raise SystemExit(f"floorplan: a sequencer of {seq_w} um does not fit the east column of {column_w} um")
    die_w = round(2 * shard_w + 2 * channel + column_w, 4)
    die_h = round(2 * shard_h + band_h, 4)
    north_y = round(shard_h + band_h, 4)
    east_x = round(shard_w + channel, 4)
    seq_x = round(2 * shard_w + 2 * channel, 4)
    return {
        "die": [0.0, 0.0, die_w, die_h],
        "shard": [shard_w, shard_h],
        "sequencer": [seq_w, die_h],
        "strip": [round(seq_x + seq_w, 4), 0.0, die_w, die_h],
        "band": [0.0, shard_h, round(2 * shard_w + channel, 4), north_y],
        "channel": channel,
        "channels": [
            [shard_w, 0.0, east_x, die_h],
            [round(2 * shard_w + channel, 4), 0.0, seq_x, die_h],
        ],
        "partitions": {
            "u_shard0": {"master": "wheel_shard", "origin": [0.0, north_y], "orient": "R0"},
            "u_shard1": {"master": "wheel_shard", "origin": [east_x, north_y], "orient": "R0"},
            "u_shard2": {"master": "wheel_shard", "origin": [east_x, 0.0], "orient": "MX"},
            "u_shard3": {"master": "wheel_shard", "origin": [0.0, 0.0], "orient": "MX"},
            "u_sequencer": {"master": "expiry_sequencer", "origin": [seq_x, 0.0], "orient": "R0"},
        },
    }


def strip_geometry(plan, settings):
    """Rows of the east strip, and the M7 straps that its rails need.

    The rows keep a gap from the sequencer and run to the east edge. They
    stop a row short of the north and south edges, since the rails at the
    ends of a full column straddle the die's edge. Their rails reach M7 only
    where an M7 strap crosses the rows, and the regular strap pitch is wider
    than the strip, so a net without a strap of its own there gets one,
    clear of the regular straps.
    """
    x0, y0, x1, y1 = plan["strip"]
    strip = settings.STRIP
    rows = [snap_up(x0 + strip["gap"], SITE), round(y0 + ROW, 4), x1, round(y1 - ROW, 4)]
    if rows[2] - rows[0] < 10 * SITE:
        raise SystemExit(f"floorplan: an east strip of {x1 - x0:.3f} um leaves no room for rows")
    pdn = settings.PDN
    regular_width, spacing, pitch = pdn["m7_width"], pdn["m7_spacing"], pdn["m7_pitch"]
    width = strip["strap_width"]
    clearance = strip["strap_clearance"]
    # Centre lines of the regular straps: the ground strap at the offset, the
    # power strap one width and spacing east of it
    regular = []
    first = pdn["m7_offset"] - pitch * math.ceil(pdn["m7_offset"] / pitch)
    centre = first
    while centre < x1 + pitch:
        regular.append(("VSS", round(centre, 4)))
        regular.append(("VDD", round(centre + regular_width + spacing, 4)))
        centre += pitch

    # Straps keep clear of the east edge, where the ports' M6 pins stand
    span = [rows[0], round(x1 - strip["edge_clearance"], 4)]

    def over_rows(c, strap_width):
        return span[0] <= c - strap_width / 2 and c + strap_width / 2 <= span[1]

    def clear(c, taken):
        return all(abs(c - other) >= (width + other_width) / 2 + clearance - 1e-6 for _, other, other_width in taken)

    regular = [(net, c, regular_width) for net, c in regular]
    missing = [net for net in ("VDD", "VSS") if not any(n == net and over_rows(c, w) for n, c, w in regular)]
    places = [round(span[0] + width / 2 + step * 0.004, 4)
              for step in range(int((span[1] - span[0] - width) / 0.004 + 1e-6) + 1)]
    places = [c for c in places if clear(c, regular)]
    middle = (span[0] + span[1]) / 2
    straps = None
    if not missing:
        straps = []
    elif len(missing) == 1:
        if places:
            straps = [(missing[0], min(places, key=lambda c: abs(c - middle)))]
    else:
        pairs = [(a, b) for a in places for b in places if b - a >= width + spacing - 1e-6]
        if pairs:
            a, b = min(pairs, key=lambda pair: abs((pair[0] + pair[1]) / 2 - middle))
            straps = [("VSS", a), ("VDD", b)]
    if straps is None:
        raise SystemExit(f"floorplan: no room for {' and '.join(missing)} M7 straps over the east strip's "
                         f"rows between {span[0]} and {span[1]}")
    return {"box": plan["strip"], "rows": rows, "straps": [list(s) for s in straps], "strap_width": width}


def read_module(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def settings_folder(level):
    return FLOW / (f"{level}_{CONFIG}" if CONFIG else level)


def load_settings(level):
    """Settings of a level in the current configuration."""
    return read_module(settings_folder(level) / "settings.py", f"{level}_settings")


def released_settings(level):
    """The released settings of a level, as names and values, which a
    derivative's settings take over and then change where they differ. Its
    functions that read the chip plan read the derivative's."""
    module = read_module(FLOW / level / "settings.py", f"{level}_released_settings")
    return {name: value for name, value in vars(module).items() if not name.startswith("__")}


def configuration_settings(level, config):
    """The settings of a level in another configuration, as names and
    values, which the 1.4 GHz grade takes over from the 8-way derivative.
    Their functions that read the chip plan read the current configuration's."""
    module = read_module(FLOW / f"{level}_{config}" / "settings.py", f"{level}_{config}_settings")
    return {name: value for name, value in vars(module).items() if not name.startswith("__")}


def plan_figures():
    """Outline figures of the configuration, which stand with the top's settings."""
    return read_module(settings_folder("ferret_tmr") / "plan.py", "plan")


def partition_core(width, height, margin):
    mx, my = margin
    return [mx, my, round(width - mx, 4), round(height - my, 4)]


def macro_counts(path):
    """Instances of each macro master, from a Verilog netlist or a DEF."""
    text = Path(path).read_text()
    counts = {}
    if re.search(r"^COMPONENTS \d+ ;", text, re.M):
        masters = re.findall(r"^\s*- \S+ (\S+) ", text, re.M)
    else:
        masters = re.findall(r"^\s*(\S+)\s+\\?\S+\s*\(", text, re.M)
    for master in masters:
        if master in MACROS:
            counts[master] = counts.get(master, 0) + 1
    return counts


def nominal_counts(ways):
    """Macros of one shard and of the sequencer at a given WAYS, for the table."""
    return {"fakeram_256x64": ways, "fakeram7_256x32": 1, "fakeram7_256x34": 2, "fakeram7_128x64": 8}


def pair_groups(master, count):
    """Pairs facing one channel (MY then R0), and a last single R0 if the count is odd."""
    groups = [[(master, "MY"), (master, "R0")] for _ in range(count // 2)]
    if count % 2:
        groups.append([(master, "R0")])
    return groups


def shard_columns(settings, counts):
    """Macro columns west to east, each a list of groups from the outer row inwards.

    By default one row holds at most WAYS_PER_ROW way banks. In one row the
    status and tombstone groups stand between the two halves of the way banks.
    In two rows they share one column, tombstones outside and status inside,
    and the way pairs stack two to a column. A level may instead name its
    columns in MACRO_COLUMNS, by role: "ways" (a pair of way banks),
    "tombstones" (the pair of tombstone banks) and "status".
    """
    ways = counts.get(settings.WAY_MACRO, 0)
    if ways == 0:
        raise SystemExit(f"floorplan: no {settings.WAY_MACRO} in the netlist")
    way_groups = pair_groups(settings.WAY_MACRO, ways)
    status = pair_groups(settings.STATUS_MACRO, counts.get(settings.STATUS_MACRO, 0))
    tombstones = pair_groups(settings.TOMB_MACRO, counts.get(settings.TOMB_MACRO, 0))
    if hasattr(settings, "MACRO_COLUMNS"):
        return named_columns(settings.MACRO_COLUMNS, {"ways": way_groups, "tombstones": tombstones,
                                                      "status": status})
    small = status + tombstones
    rows = math.ceil(ways / settings.WAYS_PER_ROW)
    if rows == 1:
        half = len(way_groups) // 2
        return [[g] for g in way_groups[:half]] + [[g] for g in small] + [[g] for g in way_groups[half:]], 1
    if rows > 2:
        raise SystemExit(f"floorplan: {ways} way banks need {rows} macro rows, the shard has room for two")
    stacked = [way_groups[i:i + 2] for i in range(0, len(way_groups), 2)]
    half = len(stacked) // 2
    return stacked[:half] + [list(reversed(small))] + stacked[half:], 2


def named_columns(names, pools):
    """Columns from role names, taking each role's groups in order. Every group
    of the netlist's macros must be used exactly once."""
    pools = {role: list(groups) for role, groups in pools.items()}
    columns = []
    for column in names:
        groups = []
        for role in column:
            if role not in pools:
                raise SystemExit(f"floorplan: unknown macro role {role}, known {sorted(pools)}")
            if not pools[role]:
                raise SystemExit(f"floorplan: MACRO_COLUMNS asks for more {role} groups than the netlist has")
            groups.append(pools[role].pop(0))
        columns.append(groups)
    left = {role: len(groups) for role, groups in pools.items() if groups}
    if left:
        raise SystemExit(f"floorplan: MACRO_COLUMNS leaves groups unplaced: {left}")
    rows = max(len(column) for column in columns)
    if rows > 2:
        raise SystemExit(f"floorplan: MACRO_COLUMNS has {rows} rows, the shard has room for two")
    return columns, rows


def shard_macros(settings, core, counts):
    """Macro rows along the top of the core. Each column has one pin channel
    that runs through all its rows, with the pin edges of its macros facing it.
    The room that the channels do not take is left east of the macros for
    logic."""
    columns, rows = shard_columns(settings, counts)
    height = MACROS[settings.WAY_MACRO][1]
    lefts = [max((MACROS[g[0][0]][0] if len(g) == 2 else 0.0) for g in column) for column in columns]
    rights = [max(MACROS[g[-1][0]][0] for g in column) for column in columns]
    spare = (core[2] - core[0]) - sum(lefts) - sum(rights)
    channel = min(snap_down(spare / len(columns), SITE), settings.PIN_CHANNEL_MAX)
    if channel < settings.PIN_CHANNEL_MIN:
        raise SystemExit(f"floorplan: pin channels of {channel} um, at least {settings.PIN_CHANNEL_MIN} needed")
    top = core[3]
    row_y = [snap_down(top - height, 0.048)]
    for _ in range(1, rows):
        row_y.append(round(row_y[-1] - height - MACRO_STACK_GAP, 4))
    slots, pin_channels, empty = [], [], []
    x = core[0]
    for column, left, right in zip(columns, lefts, rights):
        channel_x = round(x + left, 4)
        for row, group in enumerate(column):
            # A single macro in a column of pairs leaves its partner's place
            # empty. That place is blocked too, because rows left there would
            # run into the pin channel.
            if len(group) == 1 and left > 0:
                empty.append([round(channel_x - left, 4), row_y[row], round(channel_x + channel, 4),
                              round(row_y[row] + height, 4)])
            if len(group) == 2:
                (master, orient), = group[:1]
                width = MACROS[master][0]
                slots.append({"master": master, "x": round(channel_x - width, 4), "y": row_y[row], "orient": orient})
                # A narrower pair in a column of wider ones leaves a gap west
                # of it, which only a strip of rows shut in between two macros
                # would fill. Logic placed there talked to the rest over the
                # macros on M6 and overflowed the global route, so it is
                # blocked as well.
                if width < left:
                    empty.append([round(channel_x - left, 4), row_y[row], round(channel_x - width, 4),
                                  round(row_y[row] + height, 4)])
            master, orient = group[-1]
            slots.append({"master": master, "x": round(channel_x + channel, 4), "y": row_y[row], "orient": orient})
        pin_channels.append([channel_x, row_y[len(column) - 1], round(channel_x + channel, 4), top])
        x = channel_x + channel + right
    return slots, pin_channels, empty, channel, rows


def pairs_clear_of_channels(pdn, core, channels):
    """Offsets of the M5 pairs from the core's west edge: the regular pitch,
    with every pair that would stand in a pin channel, or within the
    clearance of its edges, moved to the nearer side of it. The channels have
    no rows, so a pair there feeds nothing and takes the vertical tracks that
    the macro pins turn onto. A moved pair still feeds the rows below a
    channel of one macro row. Where a moved pair comes within half a pitch of
    a regular one, the regular one goes."""
    width, spacing, pitch = pdn["m5_width"], pdn["m5_spacing"], pdn["m5_pitch"]
    clearance = pdn["m5_channel_clearance"]
    span = spacing + 2 * width

    def west_edge(offset):
        return core[0] + offset - width / 2

    def blocking(offset):
        return [box for box in channels
                if west_edge(offset) < box[2] + clearance and west_edge(offset) + span > box[0] - clearance]

    pairs = []
    index = 0
    while True:
        offset = pdn["m5_offset"] + index * pitch
        if west_edge(offset) + span > core[2]:
            break
        index += 1
        hit = blocking(offset)
        if not hit:
            pairs.append((offset, False))
            continue
        box = hit[0]
        sides = [box[0] - clearance - span - core[0] + width / 2, box[2] + clearance - core[0] + width / 2]
        sides = [s for s in sides if west_edge(s) >= core[0] and west_edge(s) + span <= core[2] and not blocking(s)]
        if sides:
            pairs.append((min(sides, key=lambda s: abs(s - offset)), True))

    kept = []
    for offset, moved in sorted(pairs):
        if kept and offset - kept[-1][0] < pitch / 2:
            if moved and not kept[-1][1]:
                kept[-1] = (offset, moved)
            continue
        kept.append((offset, moved))
    return [round(offset, 4) for offset, _ in kept]


def sequencer_macros(settings, core, counts):
    """Two stacks on the east edge, flush with the core's north and south
    ends, queue 0 at the top and the last queue at the bottom. The merge logic
    takes the full width between them, where the expiry links enter. One
    column centred on the band left it only the strip beside the queues, which
    their own head logic needs, and at 40 um the steering then spread over
    the whole height and overflowed the global route.

    QUEUE_ROWS gives the queues in each row of a stack, from the core's end
    inwards. A row of several stands west to east in queue order, the last
    flush with the east edge, and each queue west of it leaves a pin channel
    of QUEUE_PIN_CHANNEL um that the next one's pin edge faces. The channel
    runs from the core's end through every row that has one."""
    width, height = MACROS[settings.QUEUE_MACRO]
    count = counts.get(settings.QUEUE_MACRO, 0)
    if count == 0:
        raise SystemExit(f"floorplan: no {settings.QUEUE_MACRO} in the netlist")
    north = min(settings.NORTH_QUEUES, count)
    x = snap_down(core[2] - width, 0.001)
    pitch = height + MACRO_STACK_GAP
    top = snap_down(core[3] - height, 0.048)
    bottom = snap_up(core[1], 0.048)
    pattern = getattr(settings, "QUEUE_ROWS", None)
    if pattern is None:
        slots = []
        for index in range(count):
            if index < north:
                y = round(top - index * pitch, 4)
            else:
                y = round(bottom + (count - 1 - index) * pitch, 4)
            slots.append({"master": settings.QUEUE_MACRO, "x": x, "y": y, "orient": "R0"})
        return slots, []

    if list(pattern) != sorted(pattern, reverse=True):
        raise SystemExit(f"floorplan: queue rows {pattern} must not widen inwards, or a pin channel would pass a row")
    if sum(pattern) != north or sum(pattern) != count - north:
        raise SystemExit(f"floorplan: queue rows {pattern} do not hold {north} and {count - north} queues")
    step = round(width + settings.QUEUE_PIN_CHANNEL, 4)
    if x - (max(pattern) - 1) * step < core[0] + settings.MACRO_HALO[0]:
        raise SystemExit(f"floorplan: {max(pattern)} queues side by side do not fit a core {core[2] - core[0]:.3f} um wide")

    # Rows from each end inwards; the north stack is filled from its end,
    # the south one from its inner row, so that queue order runs north to south
    north_rows = [round(top - row * pitch, 4) for row in range(len(pattern))]
    south_rows = [round(bottom + row * pitch, 4) for row in range(len(pattern))]
    order = [(y, n) for y, n in zip(north_rows, pattern)] + list(reversed(list(zip(south_rows, pattern))))
    slots = []
    for y, n in order:
        for column in range(n):
            slots.append({"master": settings.QUEUE_MACRO, "x": round(x - (n - 1 - column) * step, 4),
                          "y": y, "orient": "R0"})

    channels = []
    for column in range(1, max(pattern)):
        left = round(x - column * step + width, 4)
        right = round(x - (column - 1) * step, 4)
        rows = [row for row, n in enumerate(pattern) if n > column]
        inner = max(rows)
        channels.append([left, north_rows[inner], right, core[3]])
        channels.append([left, core[1], right, round(south_rows[inner] + height, 4)])
    return slots, channels


def keepout(slot, halo):
    width, height = MACROS[slot["master"]]
    return [round(slot["x"] - halo[0], 4), round(slot["y"] - halo[1], 4),
            round(slot["x"] + width + halo[0], 4), round(slot["y"] + height + halo[1], 4)]


def geometry(level, counts):
    plan = chip_plan()
    settings = load_settings(level)
    geo = {"level": level, "plan": plan, "macro_counts": counts}
    if level == "wheel_shard":
        width, height = plan["shard"]
        core = partition_core(width, height, settings.CORE_MARGIN)
        slots, pin_channels, empty, channel, rows = shard_macros(settings, core, counts)
        geo["empty_slots"] = empty
        geo["pin_channel_width"] = channel
        geo["pin_channel_limits"] = [settings.PIN_CHANNEL_MIN, settings.PIN_CHANNEL_MAX]
        geo["macro_rows"] = rows
        if "m5_channel_clearance" in settings.PDN:
            geo["pdn"] = dict(settings.PDN, m5_pairs=pairs_clear_of_channels(settings.PDN, core, pin_channels))
    elif level == "expiry_sequencer":
        width, height = plan["sequencer"]
        core = partition_core(width, height, settings.CORE_MARGIN)
        slots, pin_channels = sequencer_macros(settings, core, counts)
    else:
        width, height = plan["die"][2], plan["die"][3]
        core = partition_core(width, height, settings.CORE_MARGIN)
        slots, pin_channels = [], []
    geo["die"] = [0.0, 0.0, width, height]
    geo["core"] = core
    geo["macros"] = slots
    geo["macro_halo"] = settings.MACRO_HALO
    geo["keepouts"] = [keepout(s, settings.MACRO_HALO) for s in slots]
    geo["blockages"] = pin_channels
    geo["channel_blockages"] = settings.CHANNEL_BLOCKAGES(plan) if hasattr(settings, "CHANNEL_BLOCKAGES") else []
    geo["layers"] = settings.LAYERS
    geo.setdefault("pdn", settings.PDN)
    geo["place_density"] = settings.PLACE_DENSITY
    geo["utilization_max"] = settings.UTILIZATION_MAX
    geo["tap_distance"] = settings.TAP_DISTANCE
    geo["scan"] = settings.SCAN
    if hasattr(settings, "TIMING"):
        geo["timing"] = settings.TIMING
    if level == "ferret_tmr":
        geo["partitions"] = plan["partitions"]
        geo["partition_halo"] = settings.PARTITION_HALO
        geo["strip"] = strip_geometry(plan, settings)
        geo["centre_straps"] = settings.CENTRE_STRAPS(plan)
        geo["port_buffers"] = settings.PORT_BUFFERS
    geo["free_area"] = free_area(geo)
    return geo


def union_area(boxes):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def clip(box, core):
    x0, y0 = max(box[0], core[0]), max(box[1], core[1])
    x1, y1 = min(box[2], core[2]), min(box[3], core[3])
    return [x0, y0, x1, y1] if x1 > x0 and y1 > y0 else None


def free_area(geo):
    """Core area left by macros and halos, the base of the utilization figure."""
    core = geo["core"]
    boxes = geo["keepouts"] + geo["blockages"] + geo.get("empty_slots", [])
    if geo["level"] == "ferret_tmr":
        hx, hy = geo["partition_halo"]
        for part in geo["partitions"].values():
            width, height = geo["plan"]["shard" if part["master"] == "wheel_shard" else "sequencer"]
            x, y = part["origin"]
            boxes.append([x - hx, y - hy, x + width + hx, y + height + hy])
    boxes = [b for b in (clip(b, core) for b in boxes) if b]
    area = (core[2] - core[0]) * (core[3] - core[1]) - union_area(boxes)
    return round(area, 1)


def tcl_list(values):
    return "{" + " ".join(f"{v}" for v in values) + "}"


def write_tcl(geo, path):
    lines = [f"# Floorplan geometry of {geo['level']}, written by flow/floorplan.py"]
    lines.append(f"set fp_die {tcl_list(geo['die'])}")
    lines.append(f"set fp_core {tcl_list(geo['core'])}")
    lines.append(f"set fp_macro_halo {tcl_list(geo['macro_halo'])}")
    lines.append(f"set fp_signal_layers {geo['layers']['signal']}")
    lines.append(f"set fp_clock_layers {geo['layers']['clock']}")
    lines.append(f"set fp_place_density {geo['place_density']}")
    lines.append(f"set fp_tap_distance {geo['tap_distance']}")
    lines.append(f"set fp_free_area {geo['free_area']}")
    masters = sorted({s["master"] for s in geo["macros"]})
    lines.append("set fp_macro_slots [dict create]")
    for master in masters:
        slots = [f"{{{s['x']} {s['y']} {s['orient']}}}" for s in geo["macros"] if s["master"] == master]
        lines.append(f"dict set fp_macro_slots {master} [list {' '.join(slots)}]")
    lines.append("set fp_blockages [list " + " ".join(tcl_list(b) for b in geo["blockages"] + geo.get("empty_slots", [])) + "]")
    lines.append("set fp_channel_blockages [list " + " ".join(tcl_list(b) for b in geo["channel_blockages"]) + "]")
    if geo["level"] == "ferret_tmr":
        lines.append("set fp_partitions [dict create]")
        for name, part in geo["partitions"].items():
            x, y = part["origin"]
            lines.append(f"dict set fp_partitions {name} {{{part['master']} {x} {y} {part['orient']}}}")
        lines.append(f"set fp_partition_halo {tcl_list(geo['partition_halo'])}")
        strip = geo["strip"]
        lines.append(f"set fp_strip {tcl_list(strip['box'])}")
        lines.append(f"set fp_strip_rows {tcl_list(strip['rows'])}")
        lines.append("set pdn_strip_straps [list " + " ".join(tcl_list(s) for s in strip["straps"]) + "]")
        lines.append(f"set pdn_strip_strap_width {strip['strap_width']}")
        lines.append("set pdn_centre_straps [list " + " ".join(tcl_list(s) for s in geo["centre_straps"]) + "]")
        masters = " ".join(f"{kind} {master}" for kind, master in geo["port_buffers"].items())
        lines.append(f"set port_buffer_masters [dict create {masters}]")
    scan = geo["scan"]
    chains = []
    for chain in scan["chains"]:
        kind = f"partition {chain['partition']}" if "partition" in chain else f"domain {chain['domain']}"
        chains.append(f"{{{chain['scan_in']} {chain['scan_out']} {kind}}}")
    lines.append("set scan_chains [list " + " ".join(chains) + "]")
    lines.append(f"set scan_sync_first_stage {{{scan['sync_first_stage']}}}")
    lines.append(f"set scan_column_width {scan['column_width']}")
    lines.append("set scan_keep_plain {" + " ".join(scan.get("keep_plain", [])) + "}")
    for key, value in geo.get("timing", {}).items():
        lines.append(f"set timing_{key} {value}")
    pdn = geo["pdn"]
    for key, value in pdn.items():
        if isinstance(value, (list, tuple)):
            lines.append(f"set pdn_{key} {tcl_list(value)}")
        else:
            lines.append(f"set pdn_{key} {value}")
    Path(path).write_text("\n".join(lines) + "\n")


def table(ways):
    plan = chip_plan()
    rows = [("die", plan["die"][2], plan["die"][3])]
    rows.append(("shard", *plan["shard"]))
    rows.append(("band", plan["band"][2] - plan["band"][0], plan["band"][3] - plan["band"][1]))
    rows.append(("sequencer", *plan["sequencer"]))
    rows.append(("channel", plan["channel"], plan["die"][3]))
    for name, width, height in rows:
        print(f"{name:12s} {width:9.3f} x {height:8.3f}")
    for level in ("wheel_shard", "expiry_sequencer", "ferret_tmr"):
        geo = geometry(level, nominal_counts(ways))
        print(f"{level:18s} core {geo['core']}  free area {geo['free_area']} um2")
        if "pin_channel_width" in geo:
            east = max(s["x"] + MACROS[s["master"]][0] for s in geo["macros"]) + geo["macro_halo"][0]
            print(f"{'':18s} {ways} ways, {len(geo['macros'])} macros in {geo['macro_rows']} rows, "
                  f"pin channels {geo['pin_channel_width']} um, macros end at x = {east:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?")
    parser.add_argument("tcl", nargs="?")
    parser.add_argument("json", nargs="?")
    parser.add_argument("--netlist", help="netlist or DEF whose macros are placed")
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--ways", type=int, default=8, help="way banks per shard, for --table")
    args = parser.parse_args()
    if args.table:
        table(args.ways)
        return 0
    if not (args.level and args.tcl and args.json):
        parser.error("LEVEL TCL JSON needed")
    counts = macro_counts(args.netlist) if args.netlist else {}
    if args.level != "ferret_tmr" and not counts:
        parser.error(f"--netlist with the macros of {args.level} needed")
    geo = geometry(args.level, counts)
    write_tcl(geo, args.tcl)
    Path(args.json).write_text(json.dumps(geo, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
