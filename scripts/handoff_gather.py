#!/usr/bin/env python3
"""Hand-off folder: copies each level's files under their hand-off names and writes the manifest."""

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

MANIFEST = "manifest.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="hand-off folder, emptied first")
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE", help="NAME is the path inside the folder")
    args = parser.parse_args()

    pairs = []
    for entry in args.files:
        name, _, source = entry.partition("=")
        if not name or not source or Path(name).is_absolute() or ".." in Path(name).parts:
            raise SystemExit(f"handoff_gather: not NAME=SOURCE with a relative NAME: {entry}")
        pairs.append((name, Path(source)))
    names = [name for name, _ in pairs]
    if len(set(names)) != len(names) or MANIFEST in names:
        raise SystemExit("handoff_gather: two files, or a file and the manifest, share a name")

    # Nothing is copied unless every file is there
    missing = [str(source) for _, source in pairs if not source.is_file()]
    if missing:
        for source in missing:
            print(f"handoff_gather: missing {source}", file=sys.stderr)
        raise SystemExit(f"handoff_gather: {len(missing)} of {len(pairs)} files missing, nothing copied")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    rows = []
    for name, source in sorted(pairs):
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append(f"{name}\t{target.stat().st_size}\t{sha256(target)}")
    (out / MANIFEST).write_text("file\tsize\tsha256\n" + "\n".join(rows) + "\n")
    total = sum(int(row.split("\t")[1]) for row in rows)
    print(f"handoff_gather: {len(rows)} files, {total / 1e6:.1f} MB, in {out}; manifest {out / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
