#!/usr/bin/env python3
"""Write the kit's cell models for all three threshold flavours into one file outside the repository."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+_ASAP7_75t)_R\b.*?^endmodule\b[^\n]*\n", re.S | re.M)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"cell_models: cannot read {path}: {error.strerror}") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    parser.add_argument("--project", action="append", default=[],
                        help="a file of the project's own RVT models, which replace the kit's of the same name")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    own = {}
    for path in args.project:
        for match in MODULE.finditer(read(path)):
            own[match.group(1)] = match.group(0)

    # The flavours differ only in their names, so the RVT models serve L and SL as well
    kept = []
    modules = list(own.values())
    for path in args.models:
        text = read(path)
        for match in MODULE.finditer(text):
            if match.group(1) not in own:
                modules.append(match.group(0))
        kept.append(MODULE.sub(lambda match: "" if match.group(1) in own else match.group(0), text))
    if len(modules) == len(own):
        print("cell_models: no ASAP7 cell found in the kit's models")
        return 1

    parts = [f"// Written by tests/scan/cell_models.py from {', '.join(args.models + args.project)}\n"]
    parts.extend(kept)
    parts.append("\n// The project's own models\n")
    parts.extend(own.values())
    for flavour in ("L", "SL"):
        parts.append(f"\n// {flavour} flavour\n")
        parts.extend(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1) for module in modules)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(parts))
    print(f"cell_models: {len(modules)} cells in three flavours, {len(own)} of them the project's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
