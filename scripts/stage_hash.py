#!/usr/bin/env python3
"""Content stamp of a build stage's inputs.

    stage_hash.py check STAMP [--value TEXT]... FILES...   exit 0 if STAMP holds the same digest, else 1
    stage_hash.py write STAMP [--value TEXT]... FILES...   write the digest into STAMP

A folder among FILES counts with every file below it. A missing input is an error (exit 2), so a stage
is never taken as up to date on inputs that are not there.
"""

import hashlib
import sys
from pathlib import Path


def digest(values, paths):
    total = hashlib.sha256()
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


def main(argv):
    if len(argv) < 3 or argv[0] not in ("check", "write"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    action, stamp = argv[0], Path(argv[1])
    values, paths = [], []
    words = iter(argv[2:])
    for word in words:
        if word == "--value":
            values.append(next(words, ""))
        else:
            paths.append(word)
    if not paths:
        print("stage_hash: no input files given", file=sys.stderr)
        return 2
    try:
        now = digest(values, paths)
    except (FileNotFoundError, PermissionError) as error:
        print(f"stage_hash: cannot read input {error}", file=sys.stderr)
        return 2

    if action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(now + "\n")
        return 0
    before = stamp.read_text().strip() if stamp.is_file() else ""
    if before == now:
        print(f"stage_hash: {stamp} is up to date")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
