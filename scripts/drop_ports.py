#!/usr/bin/env python3
"""Copy of a flat Verilog netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise ValueError(f"module {top} has no endmodule")
    body = text[body_start:body_end]

    # Each dropped port must be declared as an output exactly once
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            raise ValueError(f"port {port} of {top} is not declared as one output")

    new_header = f"module {top} (" + ",\n    ".join(kept) + ");"
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, repeatable")
    args = parser.parse_args()
    try:
        text = drop_ports(Path(args.netlist).read_text(), args.top, args.port)
    except (OSError, ValueError) as error:
        print(f"drop_ports: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
