#!/usr/bin/env python3
"""Threshold-voltage mix of a gate netlist or a DEF: cells, flops and the SLVT share.

    slvt_share.py NETLIST.v|LAYOUT.def [--max PERCENT]

Fails (exit 1) when SLVT cells pass PERCENT (28 by default) of the standard cells, and (exit 2) when the
netlist can't be read or holds no standard cell. Taps, fillers and decaps are not counted, since they
carry no logic. Macros and hardened partitions are listed apart.
"""

import argparse
import re
import sys
from collections import Counter

COMPONENTS = re.compile(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", re.S | re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLOP = re.compile(r"^(DFF|SDF)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def main(argv):
    parser = argparse.ArgumentParser(description="SLVT share of a netlist's standard cells")
    parser.add_argument("netlist")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args(argv)

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"slvt_share: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 2
    section = COMPONENTS.search(text)
    if section:
        cells = [match.group(2) for match in COMPONENT.finditer(section.group(1))]
    elif "module" in text and "endmodule" in text:
        cells = [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    else:
        print(f"slvt_share: {args.netlist} holds no module and no COMPONENTS section", file=sys.stderr)
        return 2

    by_vt = Counter()
    flops = Counter()
    others = Counter()
    for cell in cells:
        vt = STANDARD.search(cell)
        if not vt:
            others[cell] += 1
            continue
        if cell.startswith(PHYSICAL):
            continue
        by_vt[vt.group(1)] += 1
        if FLOP.match(cell):
            flops[vt.group(1)] += 1

    cells = sum(by_vt.values())
    if cells == 0:
        print(f"slvt_share: {args.netlist} holds no standard cell", file=sys.stderr)
        return 2
    share = 100.0 * by_vt["SL"] / cells
    print(f"netlist {args.netlist}")
    print(f"cells {cells}")
    print(f"flops {sum(flops.values())}")
    for name, tag in (("rvt", "R"), ("lvt", "L"), ("slvt", "SL")):
        print(f"{name} {by_vt[tag]} ({100.0 * by_vt[tag] / cells:.1f}%)")
    for cell, count in sorted(others.items()):
        print(f"other {cell} {count}")
    if share > args.max:
        print(f"FAIL slvt share {share:.1f}% is above {args.max:g}%")
        return 1
    print(f"PASS slvt share {share:.1f}% (limit {args.max:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
