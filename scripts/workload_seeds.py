#!/usr/bin/env python3
"""Result and workload figures of each log of the top testbench's workload run.

    workload_seeds.py LOG...    prints a row for each log, exit 1 if any run failed or lacks a figure

A run passes as it does in make bench: its last line, not counting the
simulator's own lines that start with "- ", is BENCH PASS, and no line says
BENCH FAIL, %Error or Assertion failed.
"""

import re
import sys
from pathlib import Path

FIGURES = ("requests_per_kcycle", "expiries_per_kcycle")
FAILURES = ("BENCH FAIL", "%Error", "Assertion failed")


def judge(path):
    """Result, figures and the lines that explain a failure, from one log."""
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        return "FAIL", {}, [f"cannot read {path}: {error.strerror}"]

    own = [line for line in lines if not line.startswith("- ")]
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match and match.group(1) in FIGURES:
            figures[match.group(1)] = int(match.group(2))

    reasons = [line for line in lines if any(word in line for word in FAILURES) or "BENCH ERROR" in line]
    passed = bool(own) and own[-1].strip() == "BENCH PASS" and not any(
        word in line for line in lines for word in FAILURES)
    if not passed and not reasons:
        reasons = [f"last line: {own[-1] if own else '(empty log)'}"]
    for name in FIGURES:
        if name not in figures:
            passed = False
            reasons.append(f"no {name} figure")
    return ("PASS" if passed else "FAIL"), figures, reasons


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[2].strip())
        return 2

    status = 0
    print(f"{'log':<32} {'result':<6} {FIGURES[0]:>20} {FIGURES[1]:>20}")
    for path in sys.argv[1:]:
        result, figures, reasons = judge(path)
        values = [str(figures.get(name, "-")) for name in FIGURES]
        print(f"{Path(path).name:<32} {result:<6} {values[0]:>20} {values[1]:>20}")
        for reason in reasons[:5]:
            print(f"    {reason}")
        if result != "PASS":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
