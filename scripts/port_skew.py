#!/usr/bin/env python3
"""Clock arrival at the port registers of every level against the top's mean, from the flat timing reports.

    port_skew.py REPORT.json ... [--limit-ps PS]
"""

import argparse
import json
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LEVELS = ("ferret_tmr", "u_shard0", "u_shard1", "u_shard2", "u_shard3", "u_sequencer")
MAIN_CLOCK = "clk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--limit-ps", type=float, default=30.0)
    args = parser.parse_args()

    failures = []
    runs = {}
    for path in args.reports:
        try:
            report = json.loads(Path(path).read_text())
            runs[(report["mode"], report["corner"])] = (path, report)
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"cannot read {path}: {error}")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in runs:
                failures.append(f"no flat timing report for {mode} at {corner}")

    print(f"{'mode':6s} {'corner':6s} {'clock':5s} {'level':12s} {'registers':>9s} {'mean (ps)':>10s} "
          f"{'early':>7s} {'late':>7s}")
    for (mode, corner), (path, report) in sorted(runs.items()):
        if report.get("unannotated"):
            failures.append(f"{mode}/{corner}: {len(report['unannotated'])} nets have no parasitics")
        clocks = report.get("clocks", {})
        if MAIN_CLOCK not in clocks:
            failures.append(f"{mode}/{corner}: no {MAIN_CLOCK} in {path}")
        for clock, entry in sorted(clocks.items()):
            try:
                levels = entry["levels"]
                top_mean = float(entry["top_mean_ps"])
                if clock == MAIN_CLOCK:
                    for level in LEVELS:
                        if levels.get(level, {}).get("port_registers", 0) <= 0:
                            failures.append(f"{mode}/{corner}: no port registers of {level} on {clock}")
                for level, figures in levels.items():
                    early = float(figures["offset_early_ps"])
                    late = float(figures["offset_late_ps"])
                    print(f"{mode:6s} {corner:6s} {clock:5s} {level:12s} {int(figures['port_registers']):9d} "
                          f"{top_mean:10.1f} {early:7.1f} {late:7.1f}")
                    worst = max(abs(early), abs(late))
                    if worst > args.limit_ps:
                        failures.append(f"{mode}/{corner}: {level} port registers on {clock} lie {worst:.1f} ps "
                                        f"from the top's mean, over {args.limit_ps:g} ps ({figures.get('farthest')})")
            except (KeyError, TypeError, ValueError) as error:
                failures.append(f"{mode}/{corner}: {clock} entry unreadable: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"port_skew: {'FAIL' if failures else 'PASS'} (limit {args.limit_ps:g} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
