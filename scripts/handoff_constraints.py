#!/usr/bin/env python3
"""Hand-off constraints of one level and mode, with the port delays in plain numbers."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

SIGNOFF_LIBRARY = "/opt/signoff/sdc.tcl"
# Arrivals are written to 0.1 ps, the earliest rounded down and the latest up, so that the written SDC is
# never more optimistic than closure. Slack is compared to 0.01 ps.
STEP_PS = 0.1
EPSILON_PS = 0.01


class Unresolved(Exception):
    pass


def logical_lines(path):
    """Lines of a Tcl file with backslash continuations joined, each with its first line number."""
    lines = Path(path).read_text().splitlines()
    joined, start, parts = [], None, []
    for number, line in enumerate(lines, 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        joined.append((start, " ".join(part.strip() if k else part for k, part in enumerate(parts))))
        start, parts = None, []
    if parts:
        raise Unresolved(f"{path}:{start}: continuation runs past the end of the file")
    return joined


# Port timing reports

def read_report(path):
    arrivals, slacks = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "arrival" and len(words) == 6:
            clock, pin = words[1], words[2]
            try:
                early, late, mean = (float(w) for w in words[3:6])
            except ValueError:
                raise Unresolved(f"{path}:{number}: unreadable arrival line: {line}")
            arrivals[clock] = {"pin": pin, "early": rounded(early, "down"), "late": rounded(late, "up"),
                               "mean": mean}
        elif words[0] == "slack" and len(words) == 5 and words[2] in ("input", "output") \
                and words[3] in ("max", "min"):
            value = words[4]
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise Unresolved(f"{path}:{number}: unreadable slack line: {line}")
            slacks[(words[1], words[2], words[3])] = value
        elif line.strip():
            raise Unresolved(f"{path}:{number}: unreadable line: {line}")
    if not slacks:
        raise Unresolved(f"{path}: no port slack")
    return arrivals, slacks


# SDC rewriting

ASSIGN = re.compile(r"^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\w+)\s*\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
# The clock figures depend on the configuration that the build exports, so
# the hand-off takes their values, not the file
CLOCK_FIGURES = "constraints/clock_figures.tcl"


def clock_figures(path):
    """The variables that the clock figures file sets, as set commands."""
    script = (f"proc figures {{}} {{\n  set before [info globals]\n  uplevel #0 [list source {{{path}}}]\n"
              "  foreach name [lsort [info globals]] {\n"
              "    if {[lsearch -exact $before $name] < 0} {\n"
              "      puts [list set $name [set ::$name]]\n    }\n  }\n}\nfigures\n")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0 or not run.stdout.strip():
        raise Unresolved(f"{path}: the clock figures did not resolve: {run.stderr.strip()}")
    configuration = os.environ.get("CONFIG", "")
    title = f"configuration {configuration}" if configuration else "the 12-way configuration"
    return [f"# Clock figures of {title}"] + run.stdout.strip().splitlines()


def number(value):
    return f"{value:.1f}"


def rounded(value, direction):
    steps = value / STEP_PS
    steps = math.floor(steps + 1e-9) if direction == "down" else math.ceil(steps - 1e-9)
    return steps * STEP_PS


def shifted(value, sign, arrival):
    operator = "+" if sign > 0 else "-"
    return f"[expr {{{value} {operator} {number(arrival)}}}]"


def rewrite_delay(where, command, clock, arguments, arrival):
    """-max and -min of one delay command, moved by the reference register's late or early arrival."""
    words = arguments.split()
    bounds = [k for k, word in enumerate(words) if word in ("-max", "-min")]
    if len(bounds) != 1 or bounds[0] + 1 >= len(words):
        raise Unresolved(f"{where}: {command} needs exactly one of -max and -min with a value")
    at = bounds[0]
    bound, value = words[at], words[at + 1]
    if not re.fullmatch(r"-?\d+(\.\d+)?|\$\w+", value):
        raise Unresolved(f"{where}: {command} {bound} takes a number or a variable, not {value}")
    # Inputs start at the latest arrival for setup and the earliest for hold; outputs are captured at the
    # earliest for setup and the latest for hold.
    if command == "set_input_delay":
        moved = shifted(value, +1, arrival["late"] if bound == "-max" else arrival["early"])
    else:
        moved = shifted(value, -1, arrival["early"] if bound == "-max" else arrival["late"])
    words[at + 1] = moved
    return f"{command} -clock {clock} " + " ".join(words)


def rewrite(path, arrivals, root, seen=None):
    seen = seen or []
    if Path(path).resolve() in seen:
        raise Unresolved(f"{path} sources itself")
    seen = seen + [Path(path).resolve()]
    out, variables, sources = [], {}, [str(path)]
    for number_, line in logical_lines(path):
        where = f"{path}:{number_}"
        source = SOURCE.match(line)
        if source:
            target = source.group(1)
            if target == SIGNOFF_LIBRARY:
                continue
            inner = root / target
            if target.startswith(("/", "$", "[")) or not inner.is_file():
                raise Unresolved(f"{where}: sources {target}, which is not a file of this repository")
            if target == CLOCK_FIGURES:
                out.append(f"# From {target}")
                out.extend(clock_figures(inner))
                sources.append(str(inner))
                continue
            body, inner_sources = rewrite(inner, arrivals, root, seen)
            out.append(f"# From {target}")
            out.extend(body)
            sources.extend(inner_sources)
            continue
        assign = ASSIGN.match(line)
        if assign:
            name, clock = assign.groups()
            if clock not in arrivals:
                raise Unresolved(f"{where}: no measured arrival of clock {clock}")
            arrival = arrivals[clock]
            variables[name] = clock
            out.append(f"# Port delays of {clock} count from {arrival['pin']}, the register nearest the mean "
                       f"arrival of {number(arrival['mean'])} ps.")
            out.append(f"# It is reached at {number(arrival['early'])} ps earliest and "
                       f"{number(arrival['late'])} ps latest.")
            continue
        delay = DELAY.match(line)
        if delay and delay.group(3) in variables:
            indent, command, name, arguments = delay.groups()
            clock = variables[name]
            out.append(indent + rewrite_delay(where, command, clock, arguments, arrivals[clock]))
            continue
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line.split("#", 1)[0]):
            raise Unresolved(f"{where}: cannot resolve this use of the sign-off's arrival procedures: "
                             f"{line.strip()}")
        used = [name for name in variables if re.search(rf"\$(\{{{name}\}}|{name}\b)", line)]
        if used:
            raise Unresolved(f"{where}: ${used[0]} holds an arrival reference, which only the first word "
                             f"of set_input_delay or set_output_delay can take: {line.strip()}")
        out.append(line)
    return out, sources


def write(args):
    root = Path(args.root)
    arrivals, _ = read_report(args.report)
    body, sources = rewrite(Path(args.sdc), arrivals, root)
    level_mode = Path(args.sdc).name.removesuffix(".sdc")
    head = [f"# {level_mode} constraints at the {args.corner} corner, with the port delays in plain numbers",
            "# Generated by scripts/handoff_constraints.py (make handoff) from"]
    head += [f"#   {source}" for source in sources]
    head += [f"# and the clock arrivals of the final layout in {args.report}. Do not edit.", ""]
    # The mode file's own title line gives way to the head, and blank lines do not pile up
    if body and body[0].startswith("#"):
        body = body[1:]
    lines = []
    for line in head + body:
        if line.strip() or (lines and lines[-1].strip()):
            lines.append(line)
    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"handoff_constraints: {args.out} written from {len(sources)} files, "
          f"arrivals of {', '.join(sorted(arrivals))}")


def compare(args):
    arrivals, closure = read_report(args.closure)
    _, handoff = read_report(args.handoff)
    spread = max((a["late"] - a["early"] for a in arrivals.values()), default=0.0)
    problems = []
    for key in sorted(set(closure) | set(handoff)):
        before, after = closure.get(key, "missing"), handoff.get(key, "missing")
        port = " ".join(key)
        if isinstance(before, float) and isinstance(after, float):
            # The numbers stand for the reference register's arrivals. Only the common clock path
            # credit of the closure's output checks is lost, which is at most the spread.
            difference = after - before
            if difference > EPSILON_PS or difference < -spread - 2 * STEP_PS:
                problems.append(f"{port}: slack {after:.1f} ps against {before:.1f} ps at closure")
        elif before != after:
            problems.append(f"{port}: {after} against {before} at closure")
    differences = [handoff[k] - closure[k] for k in closure
                   if isinstance(closure[k], float) and isinstance(handoff.get(k), float)]
    if problems:
        for problem in problems[:20]:
            print(f"handoff_constraints: {problem}", file=sys.stderr)
        raise Unresolved(f"{len(problems)} port checks differ from closure beyond "
                         f"-{spread + 2 * STEP_PS:.1f} to +{EPSILON_PS} ps")
    if not differences:
        raise Unresolved(f"{args.closure}: no timed port")
    print(f"handoff_constraints: {len(differences)} port checks, slack {min(differences):+.1f} to "
          f"{max(differences):+.2f} ps from closure (allowed -{spread + 2 * STEP_PS:.1f} to +{EPSILON_PS})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="the SDC with its sources inlined and each at_mean_arrival "
                                 "replaced by the reference register's arrivals")
    writer.add_argument("sdc")
    writer.add_argument("report", help="port timing report of the closure SDC at this corner")
    writer.add_argument("out")
    writer.add_argument("--corner", required=True)
    writer.add_argument("--root", default=".", help="folder that the SDC's source paths start from")
    checker = commands.add_parser("compare", help="port slack under the written SDC against closure")
    checker.add_argument("closure")
    checker.add_argument("handoff")
    args = parser.parse_args()
    try:
        write(args) if args.command == "write" else compare(args)
    except (Unresolved, OSError) as error:
        print(f"handoff_constraints: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
