#!/usr/bin/env python3
"""Print the RTL files of a design JSON, one a line."""

import json
import sys


def main(argv):
    if len(argv) != 1:
        print("usage: design_files.py DESIGN.json", file=sys.stderr)
        return 2
    try:
        with open(argv[0]) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"design_files: cannot read the file list of {argv[0]}: {error}", file=sys.stderr)
        return 2
    if not files:
        print(f"design_files: {argv[0]} lists no files", file=sys.stderr)
        return 2
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
