#!/usr/bin/env python3
"""The derivative's package must equal the released one but for WAYS.

    check_package.py RELEASED.sv DERIVATIVE.sv

Comment lines and blank lines are left out of the comparison. Any other line
that differs fails, and so does a WAYS line that is missing on either side.
"""

import difflib
import re
import sys
from pathlib import Path

WAYS = re.compile(r"^\s*parameter\s+int\s+WAYS\s*=\s*(\d+)\s*;\s*$")


def code_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped and not stripped.startswith("//"):
            lines.append(line.rstrip())
    return lines


def main(argv):
    if len(argv) != 2:
        print("usage: check_package.py RELEASED.sv DERIVATIVE.sv", file=sys.stderr)
        return 2
    try:
        released, derivative = code_lines(argv[0]), code_lines(argv[1])
    except OSError as error:
        print(f"check_package: cannot read the packages: {error}")
        return 1
    ways = []
    for name, lines in ((argv[0], released), (argv[1], derivative)):
        found = [int(m.group(1)) for m in map(WAYS.match, lines) if m]
        if len(found) != 1:
            print(f"check_package: {name} sets WAYS {len(found)} times, not once")
            return 1
        ways.append(found[0])
    differing = [line for line in difflib.unified_diff(released, derivative, lineterm="", n=0)
                 if line[:1] in "+-" and not line.startswith(("+++", "---")) and not WAYS.match(line[1:])]
    for line in differing:
        print(f"check_package: differs: {line}")
    verdict = "FAIL" if differing else "PASS"
    print(f"check_package: {verdict}, WAYS {ways[0]} and {ways[1]}, {len(differing)} other lines differ")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
