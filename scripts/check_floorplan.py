#!/usr/bin/env python3
"""Placed layout against the floorplan and scan targets of its level.

    check_floorplan.py LEVEL PLACED.def GEOMETRY.json --lef-dir DIR [--lef FILE ...]
"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402
import pins  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOLERANCE = 0.002
# A pin edge that faces open core needs no pin channel: no macro or channel
# within OPEN_REACH, which is wider than any pin channel, so that a channel
# left unblocked still fails, and at least OPEN_MIN of core before the edge
OPEN_REACH = 10.0
OPEN_MIN = 6.0


def read_lef_sizes(paths):
    sizes, west_pins = {}, {}
    for path in paths:
        master = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:1] == ["RECT"] and master.startswith("fakeram"):
                west_pins.setdefault(master, set()).add(float(words[1]))
    return sizes, west_pins


def statements(section):
    """DEF statements of one section, each starting with '-'."""
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for item in statements(section("COMPONENTS")):
        words = item.split()
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        entry = {"master": master, "status": None}
        if place:
            entry.update(status=place.group(1), x=float(place.group(2)) / units,
                         y=float(place.group(3)) / units, orient=place.group(4))
        components[name] = entry

    ports = {}
    for item in statements(section("PINS")):
        words = item.split()
        name = words[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        ports[name] = {
            "layers": re.findall(r"\+ LAYER (\S+)", item),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for item in statements(section("NETS")):
        name = item.split()[1].replace("\\", "")
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]

    special_layers = {}
    for item in statements(section("SPECIALNETS")):
        name = item.split()[1]
        special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", item))

    blockages = []
    for item in statements(section("BLOCKAGES")):
        if "PLACEMENT" in item:
            for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
                blockages.append([float(v) / units for v in rect])
    return {"die": die, "components": components, "ports": ports, "nets": nets,
            "special_layers": special_layers, "blockages": blockages}


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def check_outline(check, design, geo):
    if any(abs(a - b) > TOLERANCE for a, b in zip(design["die"], geo["die"])):
        check.fail(f"outline: die {design['die']} is not the planned {geo['die']}")


def check_macros(check, design, geo, sizes, west_pins):
    comps = design["components"]
    placed = []
    for master in sorted({s["master"] for s in geo["macros"]} | {c["master"] for c in comps.values()
                                                              if c["master"] in floorplan.MACROS}):
        slots = [s for s in geo["macros"] if s["master"] == master]
        names = sorted((n for n, c in comps.items() if c["master"] == master), key=natural)
        if len(names) != len(slots):
            check.fail(f"macros: {len(names)} instances of {master} for {len(slots)} slots")
            continue
        for name, slot in zip(names, slots):
            comp = comps[name]
            if comp["status"] not in ("FIXED", "FIRM"):
                check.fail(f"macros: {name} is not fixed")
                continue
            # pins lie on one vertical edge on M4, so only R0 and MY keep them reachable
            if comp["orient"] not in ("N", "FN"):
                check.fail(f"macros: {name} is {comp['orient']}, only N (R0) and FN (MY) are allowed")
                continue
            box = box_of(comp, sizes)
            placed.append((name, box))
            if abs(comp["x"] - slot["x"]) > 0.1 or abs(comp["y"] - slot["y"]) > 0.1:
                check.fail(f"macros: {name} at ({comp['x']}, {comp['y']}), planned ({slot['x']}, {slot['y']})")
            if comp["orient"] != DEF_ORIENT[slot["orient"]]:
                check.fail(f"macros: {name} is {comp['orient']}, planned {DEF_ORIENT[slot['orient']]} ({slot['orient']})")
                continue
            # the pin edge must face a pin channel that runs the macro's full height,
            # or open core with no macro or channel within OPEN_REACH
            if west_pins.get(master) and geo["blockages"]:
                edge_x = box[0] if comp["orient"] == "N" else box[2]
                facing = [b for b in geo["blockages"] if (abs(b[2] - edge_x) < 0.1 or abs(b[0] - edge_x) < 0.1)
                          and min(b[3], box[3]) > max(b[1], box[1])]
                front = [edge_x - OPEN_REACH, box[1], edge_x, box[3]] if comp["orient"] == "N" \
                    else [edge_x, box[1], edge_x + OPEN_REACH, box[3]]
                front = floorplan.clip(front, geo["core"])
                others = [[s["x"], s["y"], s["x"] + floorplan.MACROS[s["master"]][0],
                           s["y"] + floorplan.MACROS[s["master"]][1]] for s in geo["macros"] if s is not slot]
                open_core = front is not None and front[2] - front[0] >= OPEN_MIN \
                    and not any(overlap(front, k) for k in others + geo["blockages"])
                if facing and not any(b[1] <= box[1] + 0.1 and b[3] >= box[3] - 0.1 for b in facing):
                    check.fail(f"macros: pin channel beside {name} does not run its full height")
                elif not facing and not open_core:
                    check.fail(f"macros: pin edge of {name} at x={edge_x:.3f} faces no pin channel")
    core = geo["core"]
    for index, (name, box) in enumerate(placed):
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE \
                or box[3] > core[3] + TOLERANCE:
            check.fail(f"macros: {name} lies outside the core")
        for other, other_box in placed[index + 1:]:
            if overlap(box, other_box):
                check.fail(f"macros: {name} overlaps {other}")
    if "pin_channel_width" in geo:
        low, high = geo["pin_channel_limits"]
        for box in geo["blockages"]:
            width = box[2] - box[0]
            if not low - TOLERANCE <= width <= high + TOLERANCE:
                check.fail(f"keep-outs: pin channel at x={box[0]:.3f} is {width:.2f} um wide, allowed {low} to {high}")
    for name, part in geo.get("partitions", {}).items():
        comp = comps.get(name)
        if not comp or comp["status"] not in ("FIXED", "FIRM"):
            check.fail(f"partitions: {name} missing or not fixed")
            continue
        if abs(comp["x"] - part["origin"][0]) > 0.1 or abs(comp["y"] - part["origin"][1]) > 0.1:
            check.fail(f"partitions: {name} at ({comp['x']}, {comp['y']}), planned {part['origin']}")
        if comp["orient"] != DEF_ORIENT[part["orient"]]:
            check.fail(f"partitions: {name} is {comp['orient']}, planned {DEF_ORIENT[part['orient']]} ({part['orient']})")


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def check_keepouts_and_utilization(check, design, geo, sizes):
    comps = design["components"]
    keepouts = geo["keepouts"] + geo["blockages"] + geo.get("empty_slots", [])
    planned = geo["blockages"] + geo.get("empty_slots", [])
    for box in planned + geo.get("channel_blockages", []):
        if not any(all(abs(a - b) < 0.01 for a, b in zip(box, got)) for got in design["blockages"]):
            check.fail(f"keep-outs: pin channel blockage {box} is missing from the layout")
    cell_area = 0.0
    intruders = []
    for name, comp in comps.items():
        master = comp["master"]
        if master not in sizes:
            check.fail(f"utilization: no LEF size for {master}")
            return
        width, height = sizes[master]
        if master.startswith(("fakeram", "wheel_shard", "expiry_sequencer")):
            continue
        if comp["status"] is None:
            check.fail(f"placement: {name} is not placed")
            continue
        box = box_of(comp, sizes)
        if any(overlap(box, k) for k in keepouts):
            intruders.append(name)
        elif not master.startswith("TAPCELL") and any(overlap(box, k) for k in geo.get("channel_blockages", [])):
            intruders.append(name)
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    if intruders:
        check.fail(f"keep-outs: {len(intruders)} cells inside macro halos or pin channels, first {intruders[0]}")
    utilization = cell_area / geo["free_area"]
    check.note(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells over {geo['free_area']:.0f} um2 free)")
    if utilization > geo["utilization_max"]:
        check.fail(f"utilization: {100 * utilization:.1f}% is over {100 * geo['utilization_max']:.0f}%")


def edge_of(port, die):
    x, y = port["x"], port["y"]
    distances = {"left": abs(x - die[0]), "right": abs(x - die[2]), "bottom": abs(y - die[1]), "top": abs(y - die[3])}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else None


def check_pins(check, level, design, geo, settings, netlist_ports):
    die = design["die"]
    ports = design["ports"]
    expected = {}
    for edge, spec in settings.PIN_EDGES.items():
        groups = spec.get("groups")
        if spec.get("queues"):
            groups = pins.queue_groups(geo)
        for items, start, end in groups:
            for port in pins.group_ports(netlist_ports, items):
                expected[pins.port_name(port)] = (edge, spec["layers"], start, end)
    if level == "ferret_tmr":
        for port in netlist_ports:
            if port[0].startswith("exp_"):
                expected[pins.port_name(port)] = ("right", ["M4", "M6"], die[1], die[3])
    top_layer = settings.LAYERS["signal"].split("-")[1]
    wrong_side, wrong_layer, wrong_span, missing = [], [], [], []
    for name, port in ports.items():
        if port["use"] in ("POWER", "GROUND"):
            continue
        if port["x"] is None:
            missing.append(name)
            continue
        edge = edge_of(port, die)
        if name not in expected:
            check.fail(f"pins: {name} has no planned side")
            continue
        want_edge, layers, start, end = expected[name]
        if edge != want_edge:
            wrong_side.append(f"{name} on {edge}, planned {want_edge}")
        if port["layer"] not in layers or LAYER_ORDER.index(port["layer"]) > LAYER_ORDER.index(top_layer):
            wrong_layer.append(f"{name} on {port['layer']}")
        along = port["y"] if want_edge in ("left", "right") else port["x"]
        if not start - 0.1 <= along <= end + 0.1:
            wrong_span.append(f"{name} at {along:.2f}, planned {start:.2f} to {end:.2f}")
    for label, items in (("not placed", missing), ("wrong side", wrong_side),
                         ("wrong layer", wrong_layer), ("outside its span", wrong_span)):
        if items:
            check.fail(f"pins: {len(items)} {label}, first {items[0]}")
    for name in expected:
        if name not in ports:
            check.fail(f"pins: port {name} is missing from the layout")
            break


def check_layers(check, level, design, settings):
    signal_top = settings.LAYERS["signal"].split("-")[1]
    planned_top = "M7" if level == "ferret_tmr" else "M6"
    if signal_top != planned_top:
        check.fail(f"layers: signal routing reaches {signal_top}, planned {planned_top}")
    supply = settings.LAYERS["supply_pins"]
    for net in ("VDD", "VSS"):
        pin_layers = {l for p in design["ports"].values() if p["use"] in ("POWER", "GROUND") for l in p["layers"]}
        if supply not in pin_layers:
            check.fail(f"layers: no supply pin on {supply}")
            break
        layers = design["special_layers"].get(net, set())
        if level == "ferret_tmr":
            for layer in ("M8", "M9"):
                if layer not in layers:
                    check.fail(f"layers: {net} has no {layer} straps")
        elif layers - {"M1", "M2", "M3", "M4", "M5", "M6"}:
            check.fail(f"layers: {net} uses {sorted(layers)} above M6")


def check_scan(check, level, design, settings):
    comps = design["components"]
    nets = design["nets"]
    scan = settings.SCAN
    pin_net = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            pin_net[(inst, pin)] = net

    flops = {n for n, c in comps.items() if re.match(r"SDF[HL]x", c["master"])}
    plain = [n for n, c in comps.items() if re.match(r"(DFF|DHL|DLL)", c["master"])
             and not any(fnmatch.fnmatch(c["master"], p) for p in scan.get("keep_plain", []))]
    if plain:
        check.fail(f"scan: {len(plain)} flops have no scan twin, first {plain[0]}")

    def loads(net):
        return [(i, p) for i, p in nets.get(net, []) if i != "PIN" and p not in OUTPUT_PINS]

    def forward(net):
        """Loads of a net, seen through the buffers and inverters that repair put in."""
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if design["ports"].get(pin, {}).get("direction") == "OUTPUT":
                        found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", comps.get(inst, {}).get("master", "")):
                    frontier.append(pin_net.get((inst, "Y")))
                elif pin not in OUTPUT_PINS:
                    found.append((inst, pin))
        return found

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["ports"].get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
            elif pin in OUTPUT_PINS:
                return inst, pin
        return None

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            found = driver(net)
            if found is None:
                return None
            if found[0] == "PIN":
                return found[1]
            source = found[0]
            net = pin_net.get((source, "CLK")) or pin_net.get((source, "A"))
        return None

    seen = set()
    for index, chain in enumerate(scan["chains"]):
        net = pin_net.get(("PIN", chain["scan_in"]))
        label = f"chain {chain['scan_in']}"
        if net is None:
            check.fail(f"scan: {label} port is not connected")
            continue
        if "partition" in chain:
            part = chain["partition"]
            if (part, "scan_in") not in forward(net):
                check.fail(f"scan: {label} does not reach {part}")
            out_net = pin_net.get((part, "scan_out"))
            if not out_net or ("PIN", chain["scan_out"]) not in forward(out_net):
                check.fail(f"scan: {part} scan_out does not reach {chain['scan_out']}")
            continue
        order = []
        while True:
            nexts = [(i, p) for i, p in forward(net) if p == "SI" and i in flops]
            if len(nexts) != 1:
                break
            inst = nexts[0][0]
            if inst in seen:
                check.fail(f"scan: {label} loops at {inst}")
                break
            seen.add(inst)
            order.append(inst)
            net = pin_net.get((inst, "QN"))
        if not order:
            check.fail(f"scan: {label} reaches no scan flop")
            continue
        if ("PIN", chain["scan_out"]) not in forward(net):
            check.fail(f"scan: {label} ends at {order[-1]} without reaching {chain['scan_out']}")
        domains = {clock_port(i) for i in order}
        if domains != {chain["domain"]}:
            check.fail(f"scan: {label} mixes clock domains {sorted(str(d) for d in domains)}")
        pattern = scan.get("sync_first_stage")
        if pattern and fnmatch.fnmatch(order[-1], pattern):
            check.fail(f"scan: {label} ends on synchroniser first stage {order[-1]}")
        check.note(f"scan: {label}, {len(order)} flops, domain {chain['domain']}")
    left = flops - seen
    if left:
        check.fail(f"scan: {len(left)} scan flops on no chain, first {sorted(left)[0]}")

    # scan_en reaches every SE pin through buffers only
    se_pins = {(i, "SE") for i in flops} | {(n, "SE") for n, c in comps.items() if c["master"].startswith("ICG")}
    reached, fanout = set(), 0
    frontier = [pin_net.get(("PIN", "scan_en"))]
    while frontier:
        net = frontier.pop()
        if net is None:
            continue
        net_loads = loads(net)
        fanout = max(fanout, len(net_loads))
        for inst, pin in net_loads:
            if pin == "SE":
                reached.add((inst, pin))
            elif re.match(r"(BUF|INV|HB|CKINV)", comps.get(inst, {}).get("master", "")) and pin == "A":
                frontier.append(pin_net.get((inst, "Y")))
    if se_pins - reached:
        check.fail(f"scan: {len(se_pins - reached)} SE pins not fed from scan_en by buffers")
    check.note(f"scan: scan_en tree reaches {len(reached)} SE pins, largest fanout {fanout}")
    if fanout > 200:
        check.fail(f"scan: scan_en has a net of fanout {fanout}, no buffer tree")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("geometry")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist")
    args = parser.parse_args()

    check = Check()
    try:
        geo = json.loads(Path(args.geometry).read_text())
        settings = floorplan.load_settings(args.level)
        lefs = sorted(Path(args.lef_dir).glob("asap7sc7p5t_28_*.lef")) + sorted(Path(args.lef_dir).glob("fakeram*.lef"))
        if args.level == "ferret_tmr":
            lefs += [Path(args.build) / p / "abstract" / f"{p}.lef" for p in ("wheel_shard", "expiry_sequencer")]
        lefs += [Path(p) for p in args.lef]
        sizes, west_pins = read_lef_sizes(lefs)
        design = read_def(args.def_file)
        netlist_ports = [(*re.match(r"([^\[]+)(?:\[(\d+)\])?$", n).groups(),) for n, p in design["ports"].items()
                         if p["use"] not in ("POWER", "GROUND")]
        netlist_ports = [(base, int(bit) if bit is not None else None) for base, bit in netlist_ports]
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 1

    check_outline(check, design, geo)
    check_macros(check, design, geo, sizes, west_pins)
    check_keepouts_and_utilization(check, design, geo, sizes)
    check_pins(check, args.level, design, geo, settings, netlist_ports)
    check_layers(check, args.level, design, settings)
    check_scan(check, args.level, design, settings)

    for note in check.notes:
        print(f"  {note}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan {args.level}: {'FAIL' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
