#!/usr/bin/env python3
"""Trace the scan chains of a level's netlist and write the shift bench's chain package and wrapper."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DIRECTIONS = ("input", "output", "inout")
TYPE_WORDS = {"wire", "logic", "reg", "signed", "unsigned", "var", "tri"}

BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
CONSTANT = re.compile(r"^\d*'")

# Values held on the level's ports while shifting
CLOCK_PORTS = ("clk", "pclk")
RESET_HIGH_PORTS = ("rst_n", "presetn")


class ScanError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def split_modules(path):
    """Token lists of each module in a file, by name."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror}") from None
    modules = {}
    current = None
    body = []
    for token in tokens(text):
        if current is None:
            if token == "module":
                current = ""
                body = []
            continue
        if current == "":
            current = token
            continue
        if token == "endmodule":
            modules[current] = body
            current = None
            continue
        body.append(token)
    return modules


def port_directions(body):
    """Direction of every port declared in a module, ANSI or not."""
    directions = {}
    direction = None
    depth = 0
    for token in body:
        if token in DIRECTIONS:
            direction = token
            continue
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif token in (";", ")") and depth == 0:
            direction = None
        elif direction and depth == 0 and token not in TYPE_WORDS and re.match(r"[A-Za-z_]", token):
            directions[token] = direction
    return directions


def parse_range(body, start):
    """Bit indices of a [msb:lsb] range that starts at body[start], and the index after it."""
    end = body.index("]", start)
    text = "".join(body[start + 1:end])
    msb, lsb = (int(value) for value in text.split(":"))
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step)), end + 1


class Netlist:
    """One flat netlist module: cells, port bits and the nets between them."""

    def __init__(self, name, body, masters):
        self.name = name
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.alias = {}
        self.masters = masters
        self._read(body)
        self._index()

    def _read(self, body):
        position = body.index(";") + 1
        while position < len(body):
            token = body[position]
            if token in DIRECTIONS or token == "wire":
                position = self._declaration(body, position)
            elif token == "assign":
                end = body.index(";", position)
                equals = body.index("=", position)
                left = self._bits(body[position + 1:equals])
                right = self._bits(body[equals + 1:end])
                if len(left) != len(right):
                    raise ScanError(f"{self.name}: assign of unequal widths near {left[0]}")
                for target, source in zip(left, right):
                    self.alias.setdefault(target, []).append(source)
                position = end + 1
            elif token == ";":
                position += 1
            else:
                position = self._instance(body, position)

    def _declaration(self, body, position):
        kind = body[position]
        position += 1
        bits = None
        while body[position] in TYPE_WORDS:
            position += 1
        if body[position] == "[":
            bits, position = parse_range(body, position)
        while body[position] != ";":
            name = body[position]
            if name != ",":
                if bits is not None:
                    self.widths[name] = bits
                if kind in DIRECTIONS:
                    self.ports[name] = kind
            position += 1
        return position + 1

    def _bits(self, expression):
        """Flat list of net bits, most significant first."""
        bits = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if position + 1 < len(expression) and expression[position + 1] == "[":
                end = expression.index("]", position + 1)
                inside = "".join(expression[position + 2:end])
                if ":" in inside:
                    msb, lsb = (int(value) for value in inside.split(":"))
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
                else:
                    bits.append(f"{token}[{inside}]")
                position = end + 1
                continue
            if token in self.widths:
                bits.extend(f"{token}[{index}]" for index in self.widths[token])
            else:
                bits.append(token)
            position += 1
        return bits

    def _instance(self, body, position):
        master = body[position]
        name = body[position + 1]
        if body[position + 2] != "(":
            raise ScanError(f"{self.name}: cannot read the statement at {master} {name}")
        pins = {}
        position += 3
        while body[position] != ";":
            if body[position] == ".":
                pin = body[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self._bits(body[position + 3:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position = end + 1
            else:
                position += 1
        self.cells[name] = (master, pins)
        return position + 1

    def _index(self):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, sources in self.alias.items():
            for source in sources:
                parent[root(target)] = root(source)
        self.root = root
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.masters.get(master)
            if outputs is None:
                raise ScanError(f"{self.name}: no model gives the pins of {master} ({name})")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.drivers.setdefault(root(net), []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drivers.setdefault(root(bit), []).append((None, bit))

    def port_bits(self, port):
        if port in self.widths:
            return [f"{port}[{index}]" for index in self.widths[port]]
        return [port]


def model_outputs(paths):
    """Output pin names of every module in the model files."""
    outputs = {}
    for path in paths:
        for name, body in split_modules(path).items():
            outputs[name] = {pin for pin, direction in port_directions(body).items() if direction == "output"}
    return outputs


class Chain:
    def __init__(self, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.edges = []
        self.inversions = 0
        self.flops = []
        self.partitions = []

    def cycles(self):
        """Clocks from a bit driven after a rising edge to its sample before a later rising edge."""
        half = 0
        for edge in self.edges:
            wanted = 0 if edge == "H" else 1
            half += 1
            while half % 2 != wanted:
                half += 1
        return half // 2


def trace(netlist, scan_in, scan_out, partitions):
    """Follow one chain backward from scan_out to scan_in, through buffers, inverters, flops and partitions."""
    chain = Chain(scan_in, scan_out)
    net = netlist.root(scan_out)
    seen = set()
    while True:
        if net in seen:
            raise ScanError(f"{netlist.name} {scan_out}: the chain runs in a loop at net {net}")
        seen.add(net)
        if CONSTANT.match(net):
            raise ScanError(f"{netlist.name} {scan_out}: the chain is tied to the constant {net}")
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            raise ScanError(f"{netlist.name} {scan_out}: net {net} has no driver")
        if len(drivers) > 1:
            raise ScanError(f"{netlist.name} {scan_out}: net {net} has {len(drivers)} drivers")
        cell, pin = drivers[0]
        if cell is None:
            if pin != scan_in:
                raise ScanError(f"{netlist.name} {scan_out}: the chain starts at port {pin}, not {scan_in}")
            break
        master, pins = netlist.cells[cell]
        flop = SCAN_FLOP.match(master)
        if BUFFER.match(master):
            net = netlist.root(pins["A"])
        elif INVERTER.match(master):
            chain.inversions += 1
            net = netlist.root(pins["A"])
        elif flop and pin == "QN":
            chain.edges.append(flop.group(1))
            chain.inversions += 1
            chain.flops.append(cell)
            if "SI" not in pins:
                raise ScanError(f"{netlist.name} {scan_out}: scan flop {cell} has no SI connection")
            net = netlist.root(pins["SI"])
        elif master in partitions and pin == "scan_out":
            inner = partitions[master]
            chain.edges.extend(inner.edges)
            chain.inversions += inner.inversions
            chain.partitions.append((cell, master))
            net = netlist.root(pins["scan_in"])
        elif re.match(r"^TIE(HI|LO)", master):
            raise ScanError(f"{netlist.name} {scan_out}: the chain is tied off by {master} {cell}")
        else:
            raise ScanError(f"{netlist.name} {scan_out}: net {net} is driven by {master} {cell} pin {pin}, "
                            f"which is not on a scan path")
    chain.edges.reverse()
    chain.flops.reverse()
    chain.partitions.reverse()
    return chain


def trace_level(netlist, partitions):
    """Every chain of a level, with each scan flop on exactly one of them."""
    if netlist.ports.get("scan_in") != "input" or netlist.ports.get("scan_out") != "output":
        raise ScanError(f"{netlist.name}: no scan_in and scan_out ports")
    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    if len(inputs) != len(outputs):
        raise ScanError(f"{netlist.name}: {len(inputs)} scan inputs against {len(outputs)} scan outputs")
    pairs = sorted(zip(inputs, outputs), key=lambda pair: bit_index(pair[1]))
    chains = [trace(netlist, scan_in, scan_out, partitions) for scan_in, scan_out in pairs]

    on_chain = {flop for chain in chains for flop in chain.flops}
    off_chain = sorted(name for name, (master, pins) in netlist.cells.items()
                       if SCAN_FLOP.match(master) and name not in on_chain)
    if off_chain:
        raise ScanError(f"{netlist.name}: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    used = [cell for chain in chains for cell, master in chain.partitions]
    missing = sorted(name for name, (master, pins) in netlist.cells.items()
                     if master in partitions and name not in used)
    if missing:
        raise ScanError(f"{netlist.name}: partition {missing[0]} is on no chain")
    return chains


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def compare_listing(path, level, chains):
    """The stitch stage's chain listing must agree with what the netlist holds."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ScanError(f"cannot read the chain listing {path}: {error.strerror}") from None
    listed = {}
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) >= 5:
            current = words[2]
            listed[current] = {"kind": words[3], "target": words[4], "flops": []}
        elif current is not None and line.startswith("  "):
            listed[current]["flops"].append(line.strip().lstrip("\\").replace("\\", ""))
        else:
            raise ScanError(f"{path}: cannot read the line '{line}'")
    for chain in chains:
        entry = listed.get(chain.scan_out)
        if entry is None:
            raise ScanError(f"{level} {chain.scan_out}: not in the chain listing {path}")
        if entry["kind"] == "partition":
            cells = [cell for cell, master in chain.partitions]
            if cells != [entry["target"]] or chain.flops:
                raise ScanError(f"{level} {chain.scan_out}: listed through {entry['target']}, traced through "
                                f"{', '.join(cells) or 'no partition'}")
        elif len(entry["flops"]) != len(chain.flops):
            raise ScanError(f"{level} {chain.scan_out}: {len(chain.flops)} flops traced, {len(entry['flops'])} listed")
        elif entry["flops"] != chain.flops:
            position = next(index for index, (listed_flop, traced_flop) in enumerate(zip(entry["flops"], chain.flops))
                            if listed_flop != traced_flop)
            raise ScanError(f"{level} {chain.scan_out}: flop {position} is {chain.flops[position]}, "
                            f"listed as {entry['flops'][position]}")
    if len(listed) != len(chains):
        raise ScanError(f"{level}: {len(listed)} chains listed, {len(chains)} traced")


def write_package(path, chains):
    lengths = ", ".join(str(chain.cycles()) for chain in chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in chains)
    Path(path).write_text(
        "// Written by tests/scan/scan_chains.py from the traced netlist\n"
        "package scan_chain_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
        "endpackage\n")


def write_wrapper(path, netlist):
    connections = []
    for port, direction in netlist.ports.items():
        if port in CLOCK_PORTS:
            value = "clk"
        elif port in ("scan_en", "scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in RESET_HIGH_PORTS:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    Path(path).write_text(
        "// Written by tests/scan/scan_chains.py from the netlist's ports\n"
        "module scan_dut\n"
        "  import scan_chain_pkg::*;\n"
        "(\n"
        "  input logic clk,\n"
        "  input logic scan_en,\n"
        "  input logic [CHAINS-1:0] scan_in,\n"
        "  output logic [CHAINS-1:0] scan_out\n"
        ");\n\n"
        f"  {netlist.name} u_dut (\n" + ",\n".join(connections) + "\n  );\n\n"
        "endmodule\n")


def load_level(path, name, masters):
    modules = split_modules(path)
    if name not in modules:
        raise ScanError(f"{path}: no module {name}")
    return Netlist(name, modules[name], masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST",
                        help="a partition's own netlist, for a level that places it as a cell")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--listing", help="the stitch stage's chain listing to compare with")
    parser.add_argument("--out", required=True, help="folder for the package, the wrapper and the report")
    args = parser.parse_args()

    try:
        masters = model_outputs(args.models)
        partitions = {}
        partition_netlists = {}
        for entry in args.partition:
            name, path = entry.split("=", 1)
            partition_netlists[name] = load_level(path, name, masters)
            masters[name] = {port for port, direction in partition_netlists[name].ports.items()
                             if direction == "output"}
            inner = trace_level(partition_netlists[name], {})
            if len(inner) != 1:
                raise ScanError(f"{name}: {len(inner)} chains, a partition must have one")
            partitions[name] = inner[0]
        netlist = load_level(args.netlist, args.level, masters)
        chains = trace_level(netlist, partitions)
        if args.listing:
            compare_listing(args.listing, args.level, chains)
    except ScanError as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_package(out / "scan_chain_pkg.sv", chains)
    write_wrapper(out / "scan_dut.sv", netlist)
    report = []
    for chain in chains:
        through = " ".join(f"{cell} ({master})" for cell, master in chain.partitions)
        falling = chain.edges.count("L")
        report.append(f"chain {chain.scan_in} -> {chain.scan_out}: {len(chain.edges)} flops"
                      f"{', ' + str(falling) + ' falling-edge' if falling else ''}, "
                      f"{chain.cycles()} cycles, {'inverting' if chain.inversions % 2 else 'non-inverting'}"
                      f"{', through ' + through if through else ''}")
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"SCAN TRACE PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
