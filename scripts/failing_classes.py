#!/usr/bin/env python3
"""Failing ends of one timing run sorted into classes by cause, with the worst path of each in short and in full.

    failing_classes.py LEVEL PATHS.txt ENDPOINTS.tsv --table OUT.txt --worst OUT.worst.txt

LEVEL is wheel_shard, expiry_sequencer, ferret_tmr or flat. Exit 1 when the report and the endpoint list
disagree or a path can't be parsed.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>-?[\d.]+)\s+)?(?P<slew>-?[\d.]+)\s+(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)"
    r"\s+[\^v]\s+(?P<pin>\S+)\s+\((?P<master>[^)]+)\)\s*$")
FIGURE = re.compile(r"^\s*(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?:[\^v]\s+)?(?P<what>[a-z][a-z ]+?)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAME = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PARTITIONS = {"u_shard0", "u_shard1", "u_shard2", "u_shard3", "u_sequencer"}
PARTITION_MASTERS = {"wheel_shard", "expiry_sequencer"}


def split_paths(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def parse_path(block):
    lines = block.splitlines()
    start = lines[0].split()[1]
    end_line = next(line for line in lines if line.startswith("Endpoint: "))
    end = end_line.split()[1]
    arrival_at = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    required_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))
    slack = next(float(m.group(1)) for m in map(SLACK.match, lines) if m)

    launch = lines[:arrival_at]
    capture = lines[arrival_at + 1:required_at]
    points = []
    data_from = None
    launch_latency = None
    external = 0.0
    for line in launch:
        point = POINT.match(line)
        figure = FIGURE.match(line)
        if point:
            points.append(point.groupdict())
            pin = point.group("pin")
            if data_from is None and pin.startswith(start + "/") and not point.group("fanout"):
                data_from = len(points)
                launch_latency = float(point.group("time"))
        elif figure and figure.group("what") == "input external delay":
            external = float(figure.group("delay"))
            launch_latency = float(figure.group("time")) - external
            data_from = len(points)
    if data_from is None:
        raise ValueError(f"no launch point for {start}")
    data = points[data_from:]
    if external:
        start_pin = start
    elif start in PARTITIONS:
        start_pin = data[0]["pin"]
    else:
        start_pin = points[data_from - 1]["pin"]

    period = None
    capture_latency = None
    figures = {}
    for line in capture:
        point = POINT.match(line)
        figure = FIGURE.match(line)
        if point:
            capture_latency = float(point.group("time")) - period
        elif figure:
            figures[figure.group("what")] = float(figure.group("delay"))
        elif re.search(r"clock \S+ \((rise|fall) edge\)", line):
            period = float(line.split()[1])
    return {
        "start": start, "start_pin": start_pin, "end": end, "slack": slack, "data": data, "external": external,
        "launch_latency": launch_latency, "capture_latency": capture_latency, "figures": figures,
        "endpoint_pin": data[-1]["pin"] if data else end, "text": block.rstrip(),
    }


def strip_indices(name):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def describe(name):
    """Kind, group and unit of a start or end point as the design names it."""
    head, _, pin = name.partition("/")
    if not pin:
        return "port", strip_indices(name), "port"
    partition = None
    if head in PARTITIONS:
        partition = head
        if "/" not in pin:
            return "partition", strip_indices(name), head
        head, _, pin = pin.partition("/")
    register = strip_indices(head)
    parts = register.split(".")
    unit = parts[0] if not parts[0].startswith("g_") or len(parts) < 2 else ".".join(parts[:2])
    if len(parts) == 1:
        unit = "own registers"
    if ".u_macro" in register or "u_icg" in register:
        group = register.replace(".u_macro", "").replace(".u_clock_gate.u_icg", " clock gate")
        kind = "sram"
        group = f"{group} {strip_indices(pin)}"
    else:
        kind = "register"
        group = register
    if partition:
        return kind, f"{partition}/{group}", f"{partition}/{unit}"
    return kind, group, unit


def port_edge(port):
    if port.startswith(("req_", "rsp_")):
        return "west"
    if port.startswith("exp_"):
        return "east"
    if port.startswith("apb_"):
        return "APB"
    if port.startswith("scan_"):
        return "scan"
    return "other"


def link_kind(text):
    """Kind of link from the partition pin, or in flat timing from the registers at both ends."""
    if "ring_" in text or "u_ring_station" in text and text.count("u_ring_station") > 1:
        return "ring"
    if re.search(r"exp_|u_expiry_stage|u_merge_steer|scan_done|ring_drained", text):
        return "expiry bus and tick reports"
    if "tick_" in text:
        return "tick broadcast"
    if re.search(r"req_|rsp_|crossbar|u_response|request_path|ingress", text):
        return "request and response"
    if "scan_" in text:
        return "scan chain"
    return "reset and counters"


def category(level, path):
    start_kind, start_group, start_unit = describe(path["start_pin"])
    end_kind, end_group, end_unit = describe(path["endpoint_pin"])
    if level == "ferret_tmr" or level == "flat":
        levels = {point["pin"].split("/")[0] for point in path["data"] if "/" in point["pin"]}
        crossed = sorted(levels & PARTITIONS)
        if start_kind == "port":
            return f"{port_edge(start_group)} inputs ({start_group} to {end_unit})"
        if end_kind == "port":
            return f"{port_edge(end_group)} outputs ({start_unit} to {end_group})"
        if level == "flat" and start_unit.split("/")[0] == end_unit.split("/")[0] and len(crossed) <= 1:
            owner = re.sub(r"u_shard\d", "wheel_shard", start_unit.split("/")[0]) if "/" in start_unit else "top"
            inner = category_inside(owner, path, start_kind, start_group, start_unit, end_kind, end_group, end_unit)
            return f"inside {owner}: {inner}"
        boundary = next((point["pin"] for point in path["data"]
                         if point["pin"].split("/")[0] in PARTITIONS), None)
        if start_kind == "partition" or end_kind == "partition" or crossed:
            pin = path["start_pin"] if start_kind == "partition" else path["endpoint_pin"] if end_kind == "partition" \
                else boundary
            return f"link, {link_kind(pin + ' ' + start_group + ' ' + end_group)} ({start_unit} to {end_unit})"
        return "top internal, " + (start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}")
    return category_inside(level, path, start_kind, start_group, start_unit, end_kind, end_group, end_unit)


def category_inside(level, path, start_kind, start_group, start_unit, end_kind, end_group, end_unit):
    start_leaf = start_group.split("/")[-1]
    end_leaf = end_group.split("/")[-1]
    if start_kind == "port" or start_kind == "partition":
        return f"partition input {start_leaf} into {end_unit.split('/')[-1]}"
    if end_kind == "port" or end_kind == "partition":
        return f"partition output from {start_unit.split('/')[-1]} to {end_leaf}"
    if re.search(r"u_status_pipeline\.(tick_copy|drained_tick)", start_leaf) or \
            re.search(r"u_status_pipeline\.s2_(retry|undrained|late|live_lap)", end_leaf):
        return "status pipeline tick arithmetic"
    if start_kind == "sram":
        return f"SRAM read data into {end_unit.split('/')[-1]}"
    if end_kind == "sram":
        return f"into SRAMs from {start_unit.split('/')[-1]}"
    start_unit = start_unit.split("/")[-1]
    end_unit = end_unit.split("/")[-1]
    return "internal, " + (start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}")


def flavour(master):
    match = FLAVOUR.search(master)
    return FLAVOUR_NAME[match.group(1)] if match else None


def short(path):
    """The worst path in one line: stages, cells and flavours, wire, skew, SRAM and partition delay."""
    cells = [point for point in path["data"] if point["fanout"] and point["master"] not in ("in", "out")]
    wires = [point for point in path["data"] if point not in cells]
    flavours = Counter(flavour(point["master"]) for point in cells if flavour(point["master"]))
    masters = Counter(re.sub(r"_ASAP7_75t_\w+$", "", point["master"]) for point in cells)
    macro = sum(float(point["delay"]) for point in cells if point["master"].startswith("fakeram"))
    block = sum(float(point["delay"]) for point in cells if point["master"] in PARTITION_MASTERS)
    cell_delay = sum(float(point["delay"]) for point in cells)
    wire_delay = sum(float(point["delay"]) for point in wires)
    skew = None
    if path["capture_latency"] is not None and path["launch_latency"] is not None:
        skew = path["capture_latency"] - path["launch_latency"]
    figures = path["figures"]
    setup = figures.get("library setup time", figures.get("library hold time", 0.0))
    parts = [f"{len(cells)} stages", ", ".join(f"{name} {count}" for name, count in sorted(flavours.items())),
             f"cells {cell_delay:.0f} ps, wire {wire_delay:.0f} ps"]
    if path["external"]:
        parts.append(f"port budget {path['external']:.0f} ps")
    if macro:
        parts.append(f"SRAM {macro:.0f} ps")
    if block:
        parts.append(f"partition view {block:.0f} ps")
    if skew is not None:
        parts.append(f"skew {skew:+.0f} ps")
    elif "output external delay" in figures:
        parts.append(f"output budget {-figures['output external delay']:.0f} ps")
    if "clock reconvergence pessimism" in figures:
        parts.append(f"CRPR {figures['clock reconvergence pessimism']:.0f} ps")
    if setup:
        parts.append(f"setup {abs(setup):.0f} ps")
    parts.append("; ".join(f"{name} x{count}" for name, count in masters.most_common(5)))
    return "; ".join(parts)


def main(argv):
    parser = argparse.ArgumentParser(description="Failing ends sorted into classes")
    parser.add_argument("level", choices=["wheel_shard", "expiry_sequencer", "ferret_tmr", "flat"])
    parser.add_argument("paths")
    parser.add_argument("endpoints")
    parser.add_argument("--table", required=True)
    parser.add_argument("--worst", required=True)
    args = parser.parse_args(argv)

    with open(args.endpoints) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    listed = {row[0]: float(row[1]) for row in rows}
    with open(args.paths) as handle:
        text = handle.read()

    paths = []
    for block in split_paths(text):
        try:
            path = parse_path(block)
        except (StopIteration, ValueError, TypeError) as error:
            print(f"failing_classes: can't parse the path that begins '{block.splitlines()[0]}': {error}",
                  file=sys.stderr)
            return 1
        if path["endpoint_pin"] in listed:
            path["slack"] = listed[path["endpoint_pin"]]
            paths.append(path)

    reported = {path["endpoint_pin"]: path["slack"] for path in paths}
    missing = set(listed) - set(reported)
    extra = set(reported) - set(listed)
    if missing or extra or len(paths) != len(listed):
        print(f"failing_classes: {len(listed)} failing ends listed, {len(paths)} paths reported; "
              f"{len(missing)} listed ends have no path (first {sorted(missing)[:1]}), "
              f"{len(extra)} paths end off the list (first {sorted(extra)[:1]})", file=sys.stderr)
        return 1

    classes = defaultdict(list)
    for path in paths:
        classes[category(args.level, path)].append(path)
    order = sorted(classes, key=lambda name: min(path["slack"] for path in classes[name]))

    lines = [f"{args.level}: {len(paths)} failing ends in {len(classes)} classes", ""]
    lines.append("class\tworst_ps\tends\tworst start\tworst end\tworst path")
    worst_text = []
    for name in order:
        members = sorted(classes[name], key=lambda path: path["slack"])
        worst = members[0]
        lines.append("\t".join([name, f"{worst['slack']:.1f}", str(len(members)), worst["start"],
                                worst["endpoint_pin"], short(worst)]))
        pairs = Counter((strip_indices(describe(path["start_pin"])[1]), strip_indices(describe(path["endpoint_pin"])[1]))
                        for path in members)
        for (start, end), count in pairs.most_common(6):
            slack = min(path["slack"] for path in members
                        if (strip_indices(describe(path["start_pin"])[1]), strip_indices(describe(path["endpoint_pin"])[1]))
                        == (start, end))
            lines.append(f"  {start} -> {end}\t{slack:.1f}\t{count}")
        if len(pairs) > 6:
            lines.append(f"  and {len(pairs) - 6} more start and end groups")
        worst_text.append(f"==== {name}: worst {worst['slack']:.1f} ps, {len(members)} ends\n{worst['text']}\n")
    if not paths:
        lines.append("no failing ends")

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.worst, "w") as handle:
        handle.write("\n".join(worst_text))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
