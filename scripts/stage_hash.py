#!/usr/bin/env python3
"""Content stamp of a build stage's inputs and of the thread count it ran at.

    stage_hash.py --threads N check STAMP [--value TEXT]... FILES...   exit 0 if STAMP holds the same count and digest, else 1
    stage_hash.py --threads N write STAMP [--value TEXT]... FILES...   write the count and digest into STAMP

The router's results depend on the thread count, so a stamp written at one
count never holds at another, and a stamp without a count never holds. A
folder among FILES counts with every file below it. A missing input is an
error (exit 2), so a stage is never taken as up to date on inputs that are
not there.
"""

import hashlib
import sys
from pathlib import Path


def digest(threads, values, paths):
    total = hashlib.sha256()
    total.update(b"threads\0" + str(threads).encode() + b"\0")
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for name in paths:
        path = Path(name)
        if path.is_dir():
            members = sorted(p for p in path.rglob("*") if p.is_file())
        elif path.is_file():
            members = [path]
        else:
            raise FileNotFoundError(name)
        for member in members:
            total.update(b"file\0" + str(member).encode() + b"\0")
            total.update(hashlib.sha256(member.read_bytes()).digest())
    return total.hexdigest()


def parse(argv):
    """Action, stamp, thread count, values and input paths, or an error text."""
    threads, values, words = None, [], []
    tokens = iter(argv)
    for token in tokens:
        if token == "--threads":
            threads = next(tokens, "")
        elif token == "--value":
            values.append(next(tokens, ""))
        else:
            words.append(token)
    if len(words) < 2 or words[0] not in ("check", "write"):
        return None, __doc__.strip()
    if threads is None or not threads.isdigit() or int(threads) < 1:
        return None, f"stage_hash: --threads needs a whole number of at least 1, not '{threads or ''}'"
    if len(words) < 3:
        return None, "stage_hash: no input files given"
    return (words[0], Path(words[1]), int(threads), values, words[2:]), None


def main(argv):
    parsed, error = parse(argv)
    if error:
        print(error, file=sys.stderr)
        return 2
    action, stamp, threads, values, paths = parsed
    try:
        now = digest(threads, values, paths)
    except (FileNotFoundError, PermissionError) as error:
        print(f"stage_hash: cannot read input {error}", file=sys.stderr)
        return 2
    record = f"threads {threads}\n{now}\n"

    if action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(record)
        return 0
    before = stamp.read_text() if stamp.is_file() else ""
    if before == record:
        print(f"stage_hash: {stamp} is up to date")
        return 0
    if before:
        first = before.splitlines()[0]
        if not first.startswith("threads "):
            print(f"stage_hash: {stamp} records no thread count")
        elif first != f"threads {threads}":
            print(f"stage_hash: {stamp} was written at {first.split()[1]} threads, not {threads}")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
