#!/usr/bin/env python3
"""Router DRC markers and final slack of one level, held against signoff/pending.

    check_route.py LEVEL DRC_REPORT FINAL_LOG [--pending signoff/pending]

Fails on a router marker unless the pending list has a LEVEL:routing row, and
on negative setup or hold slack at either corner unless it has a LEVEL:slack
row. A report that is missing or that it cannot read fails too.
"""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def covered(keys, level, check):
    return any(key == f"{level}:{check}" or key.startswith(f"{level}:{check}:") for key in keys)


def final_slacks(text):
    """Setup and hold slack of each corner, from the final stage's reports."""
    slacks = {}
    sections = re.split(r"^final: (setup|hold) at (\w+)\s*$", text, flags=re.M)
    for kind, corner, body in zip(sections[1::3], sections[2::3], sections[3::3]):
        # The section ends where the next report starts; its worst path is
        # the least slack over its path groups
        body = re.split(r"^(?:final:|Startpoint:)", body, maxsplit=1, flags=re.M)[0]
        found = re.findall(r"(-?[\d.]+)\s+(?:slack\s+)?\((?:MET|VIOLATED)\)\s*$", body, re.M)
        if not found:
            raise ValueError(f"no slack line for {kind} at {corner}")
        slacks[(kind, corner)] = min(float(value) for value in found)
    for kind in ("setup", "hold"):
        for corner in ("slow", "fast"):
            if (kind, corner) not in slacks:
                raise ValueError(f"no {kind} report at the {corner} corner")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("drc_report")
    parser.add_argument("final_log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        drc_text = Path(args.drc_report).read_text()
        slacks = final_slacks(Path(args.final_log).read_text())
        keys = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"check_route: {args.level}: {error}")
        return 1

    failed = False
    markers = len(re.findall(r"^violation type:", drc_text, re.M))
    listed = covered(keys, args.level, "routing")
    print(f"check_route: {args.level}: {markers} router markers" + (" (listed as pending)" if markers and listed else ""))
    if markers and not listed:
        failed = True

    listed = covered(keys, args.level, "slack")
    for (kind, corner), slack in sorted(slacks.items()):
        note = ""
        if slack < 0:
            note = " (listed as pending)" if listed else " FAIL"
            failed = failed or not listed
        print(f"check_route: {args.level}: {kind} slack at {corner} {slack:+.1f} ps{note}")

    print(f"check_route: {args.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
