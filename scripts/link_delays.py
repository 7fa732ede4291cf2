#!/usr/bin/env python3
"""Delays of the links between levels from flat timing: inside the sender, between the levels, inside the receiver.

    link_delays.py LINKS.txt MEAN.txt --table OUT.tsv

LINKS.txt holds the worst setup path through each partition pin, MEAN.txt the mean clock arrival at the top's
registers. Each link is counted once, at the sender's output pin, or at the receiver's input pin where the top
launches it. Exit 1 when a path can't be parsed or a class comes out empty.
"""

import argparse
import re
import statistics
import sys
from collections import defaultdict

from failing_classes import PARTITIONS, parse_path

SHARD_OUTPUTS = {
    "req_ready": "shard outputs to the crossbar and response return", "rsp_valid": None, "rsp_data": None,
    "rsp_port": None,
    "exp_valid": "shard expiry bus and tick reports to the sequencer", "exp_mask": None, "exp_data": None,
    "scan_done": None, "ring_drained": None,
    "ring_out_valid": "ring from shard to shard", "ring_out_data": None,
    "ready_out": "reset and counters", "stat_event": None, "error_event": None,
}
SHARD_INPUTS = {
    "req_valid": "crossbar to shard inputs", "req_data": None, "req_port": None, "rsp_ready": None,
    "rst": "reset and counters", "shard_id": None,
    "ring_in_valid": "ring from shard to shard", "ring_in_data": None,
    "tick_open": "sequencer tick broadcast to the shards", "tick_value": None, "tick_now": None,
    "exp_ready": "sequencer expiry ready back to the shards",
}
SEQUENCER_OUTPUTS = {
    "tick_open": "sequencer tick broadcast to the shards", "tick_value": None, "tick_now": None,
    "shard_exp_ready": "sequencer expiry ready back to the shards",
    "tick_owed": "reset and counters", "tick_is_open": None, "stat_expired": None, "error_owed_sat": None,
}
SEQUENCER_INPUTS = {
    "rst": "reset and counters", "tick_due": None, "shards_ready": None,
    "shard_exp_valid": "shard expiry bus and tick reports to the sequencer", "shard_exp_mask": None,
    "shard_exp_data": None, "shard_scan_done": None, "shard_ring_drained": None,
}


def fill(table):
    current = None
    filled = {}
    for name, kind in table.items():
        current = kind or current
        filled[name] = current
    return filled


CLASSES = {
    ("shard", "output"): fill(SHARD_OUTPUTS), ("shard", "input"): fill(SHARD_INPUTS),
    ("sequencer", "output"): fill(SEQUENCER_OUTPUTS), ("sequencer", "input"): fill(SEQUENCER_INPUTS),
}


def level_of(pin):
    head = pin.split("/")[0]
    return head if head in PARTITIONS and "/" in pin else "top"


def main(argv):
    parser = argparse.ArgumentParser(description="Link delays between levels from flat timing")
    parser.add_argument("links")
    parser.add_argument("mean")
    parser.add_argument("--table", required=True)
    args = parser.parse_args(argv)

    with open(args.mean) as handle:
        means = dict(line.split() for line in handle if line.strip())
    mean = float(means["clk"])
    with open(args.links) as handle:
        text = handle.read()

    rows = defaultdict(list)
    skipped = defaultdict(int)
    for block in re.split(r"^(?=Link pin: )", text, flags=re.M):
        if not block.startswith("Link pin: "):
            continue
        header, _, body = block.partition("\n")
        _, _, pin, direction = header.split()
        instance, port = pin.split("/", 1)
        base = re.sub(r"\[\d+\]$", "", port)
        side = "sequencer" if instance == "u_sequencer" else "shard"
        kind = CLASSES[(side, direction)].get(base)
        if "Startpoint: " not in body:
            skipped["no timed path"] += 1
            continue
        try:
            path = parse_path(body[body.index("Startpoint: "):])
        except (StopIteration, ValueError, TypeError) as error:
            print(f"link_delays: can't parse the path through {pin}: {error}", file=sys.stderr)
            return 1
        data = path["data"]
        levels = [level_of(point["pin"]) for point in data]
        sender = "port" if path["external"] else levels[0]
        receiver = levels[-1] if path["figures"].get("output external delay") is None else "port"
        if kind is None or "port" in (sender, receiver) or sender == receiver:
            skipped["east ports" if kind is None else "paths from or to the top's pins"] += 1
            continue
        # Count each link once
        if direction == "input" and sender != "top" or direction == "output" and sender != instance:
            skipped["counted at the sending end"] += 1
            continue
        last_sent = next(i for i, level in enumerate(levels) if level != sender) - 1
        first_received = len(levels) - next(i for i, level in enumerate(reversed(levels)) if level != receiver)
        period = None
        for line in body.splitlines():
            match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk \(rise edge\)", line)
            if match and float(match.group(2)) > 0:
                period = float(match.group(2))
        uncertainty = -path["figures"].get("clock uncertainty", 0.0)
        out_time = float(data[last_sent]["time"])
        in_time = float(data[first_received]["time"])
        send = out_time - mean
        between = in_time - out_time
        receive = period - uncertainty - path["slack"] - (in_time - mean)
        rows[kind].append({"pin": pin, "slack": path["slack"], "send": send, "between": between,
                           "receive": receive, "sender": sender, "receiver": receiver})

    order = ["shard outputs to the crossbar and response return", "crossbar to shard inputs",
             "ring from shard to shard", "shard expiry bus and tick reports to the sequencer",
             "sequencer tick broadcast to the shards", "sequencer expiry ready back to the shards",
             "reset and counters"]
    empty = [kind for kind in order if not rows[kind]]
    lines = [f"Link delays at the slow corner in ps, counted from the mean clock arrival at the top's registers "
             f"({mean:.1f} ps); receive includes setup and the capture register's offset from that mean", "",
             "\t".join(["class", "links", "worst slack", "worst pin", "worst send", "worst between",
                        "worst receive", "median send", "median between", "median receive", "max send",
                        "max between", "max receive"])]
    for kind in order:
        members = rows[kind]
        if not members:
            continue
        worst = min(members, key=lambda row: row["slack"])
        medians = [statistics.median(row[key] for row in members) for key in ("send", "between", "receive")]
        highs = [max(row[key] for row in members) for key in ("send", "between", "receive")]
        lines.append("\t".join([kind, str(len(members)), f"{worst['slack']:.1f}", worst["pin"],
                                f"{worst['send']:.1f}", f"{worst['between']:.1f}", f"{worst['receive']:.1f}"]
                               + [f"{value:.1f}" for value in medians + highs]))
    lines.append("")
    lines.append("not counted as links: " + ", ".join(f"{count} pins ({reason})" for reason, count in
                                                      sorted(skipped.items())))
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if empty:
        print(f"link_delays: no link measured for {', '.join(empty)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
