#!/usr/bin/env python3
"""Setup and hold slack of the flat timing runs across the levels, which must be at least 0.

    flat_slack.py REPORT.json ...
"""

import argparse
import json
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failures = []
    runs = {}
    for path in args.reports:
        try:
            report = json.loads(Path(path).read_text())
            runs[(report["mode"], report["corner"])] = report
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"cannot read {path}: {error}")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in runs:
                failures.append(f"no flat timing report for {mode} at {corner}")

    print(f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>10s} {'hold WNS':>10s} {'hold TNS':>10s}")
    for (mode, corner), report in sorted(runs.items()):
        values = {}
        for name in FIGURES:
            try:
                values[name] = float(report[name])
            except (KeyError, TypeError, ValueError):
                failures.append(f"{mode}/{corner}: {name} missing or not a number")
                continue
            if not math.isfinite(values[name]):
                failures.append(f"{mode}/{corner}: {name} is {values[name]}")
        print(f"{mode:6s} {corner:6s} " + " ".join(
            f"{values[name]:10.1f}" if name in values else f"{'-':>10s}" for name in FIGURES))
        for check in ("setup", "hold"):
            wns = values.get(f"{check}_wns_ps")
            if wns is not None and wns < 0:
                failures.append(f"{mode}/{corner}: {check} WNS {wns:.1f} ps, TNS "
                                f"{values.get(f'{check}_tns_ps', float('nan')):.1f} ps, below 0")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flat_slack: {'FAIL' if failures else 'PASS'} (setup and hold WNS at least 0)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
