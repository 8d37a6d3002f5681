#!/usr/bin/env python3
"""Manifest of the hand-off folder: each view with its size, digest, commit, run, corner and mode."""

import argparse
import csv
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--entries", required=True, help="file, level, corner, mode and note of each view, by tabs")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path(args.dir)
    rows = []
    listed = set()
    for number, line in enumerate(Path(args.entries).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            print(f"manifest: {args.entries}:{number}: wants 5 fields, has {len(fields)}")
            return 2
        name, level, corner, mode, note = fields
        path = root / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: {path} is missing or empty")
            return 1
        listed.add(name)
        rows.append([name, path.stat().st_size, digest(path), args.commit, args.run, level, corner, mode, note])

    skip = {Path(args.out).name, Path(args.entries).name}
    strays = sorted(str(p.relative_to(root)) for p in root.rglob("*")
                    if p.is_file() and p.parent.name != "logs" and p.name not in skip
                    and str(p.relative_to(root)) not in listed)
    if strays:
        print(f"manifest: files not listed: {', '.join(strays)}")
        return 1

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "commit", "run", "level", "corner", "mode", "note"])
        writer.writerows(rows)
    total = sum(row[1] for row in rows)
    print(f"manifest: {len(rows)} files, {total / 1e6:.1f} MB, commit {args.commit}, run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
