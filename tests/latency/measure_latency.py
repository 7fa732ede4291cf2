#!/usr/bin/env python3
"""Build and run the latency probe bench, then print both bounds from every port to every shard."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
PORTS = 8
SHARDS = 4
REQUEST_KINDS = ["arm", "cancel", "migrated_cancel", "third_cancel"]
KIND_TITLES = {
    "arm": "Direct arm, west pin to status write",
    "cancel": "Direct cancel, west pin to status write",
    "migrated_cancel": "Migrated cancel, west pin to status write in the next shard",
    "third_cancel": "Third migrated cancel, both tombstones in use",
    "expiry": "Slot read in the shard to event on the east pins",
    "expiry_last": "Slot read in the shard to the last event of a full slot on the east pins",
}
LINE = re.compile(r"^LATENCY (\w+) (\d+) (\d+) (\d+|none)$")


def sources(package):
    rtl = sorted(path for path in (ROOT / "rtl").glob("*.sv") if not path.name.startswith("ferret_pkg"))
    rtl = [ROOT / package] + rtl
    models = sorted((ROOT / "tb" / "sram").glob("*.sv"))
    bench = [HERE / "latency_probe_pkg.sv", HERE / "latency_probe.sv", HERE / "ferret_latency_tb.sv"]
    return rtl + models + bench


def build(args):
    build_dir = pathlib.Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    command = args.simulator.split() + [
        "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "ferret_latency_tb", "--Mdir", str(build_dir / "obj"), "-o", "Vferret_latency_tb",
    ] + [str(path) for path in sources(args.package)] + [args.cells]
    with open(build_dir / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"build failed, see {build_dir / 'build.log'}")
    return build_dir / "obj" / "Vferret_latency_tb"


def run(binary, build_dir, period_ns):
    log_path = pathlib.Path(build_dir) / "latency.log"
    with open(log_path, "w") as log:
        result = subprocess.run([str(binary), f"+period_ns={period_ns}"], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        sys.exit(f"the probe bench exited with {result.returncode}, see {log_path}")
    return log_path


def parse(log_path):
    table = {}
    finished = False
    problems = []
    for line in pathlib.Path(log_path).read_text().splitlines():
        if line.startswith("LATENCY DONE"):
            finished = True
            continue
        if not line.startswith("LATENCY"):
            continue
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        kind, port, shard, cycles = match.groups()
        table[(kind, int(port), int(shard))] = None if cycles == "none" else int(cycles)
    if not finished:
        problems.append("the probe bench did not finish")
    return table, problems


def print_table(kind, table, bound):
    worst = None
    print(f"\n{KIND_TITLES[kind]} (bound {bound} cycles)\n")
    print("| port | " + " | ".join(f"shard {s}" for s in range(SHARDS)) + " |")
    print("|---" * (SHARDS + 1) + "|")
    failures = []
    for port in range(PORTS):
        cells = []
        for shard in range(SHARDS):
            value = table.get((kind, port, shard))
            if value is None:
                cells.append("missing")
                failures.append(f"{kind} port {port} shard {shard}: not measured")
                continue
            cells.append(str(value))
            worst = value if worst is None else max(worst, value)
            if value > bound:
                failures.append(f"{kind} port {port} shard {shard}: {value} cycles, bound {bound}")
        print(f"| {port} | " + " | ".join(cells) + " |")
    print(f"\nworst {worst}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/latency")
    parser.add_argument("--package", default="rtl/ferret_pkg.sv", help="package file of the configuration")
    parser.add_argument("--simulator", default=os.environ.get("SIM_VERILATOR", "verilator"))
    parser.add_argument("--cells", required=False, default="",
                        help="simulation model of the kit's clock gate cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", default="0.833")
    parser.add_argument("--request-bound", type=int, default=11)
    parser.add_argument("--expiry-bound", type=int, default=14)
    parser.add_argument("--log", help="judge an existing log instead of building and running")
    args = parser.parse_args()

    if args.log:
        log_path = args.log
    else:
        if not args.cells or not pathlib.Path(args.cells).is_file():
            sys.exit("no model of the clock gate cell (--cells)")
        binary = build(args)
        log_path = run(binary, args.build, args.period_ns)

    table, problems = parse(log_path)
    for kind in REQUEST_KINDS:
        problems += print_table(kind, table, args.request_bound)
    for kind in ["expiry", "expiry_last"]:
        problems += print_table(kind, table, args.expiry_bound)
    if problems:
        print("\nLATENCY FAIL")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print("\nLATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
