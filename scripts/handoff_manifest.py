#!/usr/bin/env python3
# Manifest of the hand-off folder

import argparse
import csv
import hashlib
import os
import sys


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--entry", action="append", default=[], metavar="FILE|CORNER_OR_MODE|STEP",
                        help="a file of the folder, its corner or mode, and the step that wrote it")
    parser.add_argument("--output", default="manifest.csv", help="manifest name inside the folder")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    args = parse_arguments()
    entries = []
    for entry in args.entry:
        parts = entry.split("|")
        if len(parts) != 3 or not all(part.strip() for part in parts):
            sys.exit(f"handoff_manifest: FAIL entry '{entry}' is not FILE|CORNER_OR_MODE|STEP")
        entries.append([part.strip() for part in parts])

    # Every file of the folder is listed, and every listed file is there
    present = set()
    for root, _, files in os.walk(args.dir):
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), args.dir))
    present.discard(args.output)
    listed = [name for name, _, _ in entries]
    missing = sorted(set(listed) - present)
    unlisted = sorted(present - set(listed))
    if missing or unlisted:
        for name in missing:
            print(f"handoff_manifest: FAIL {name} is listed but not in {args.dir}")
        for name in unlisted:
            print(f"handoff_manifest: FAIL {name} is in {args.dir} but not listed")
        sys.exit(1)

    path = os.path.join(args.dir, args.output)
    with open(path + ".partial", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "sha256", "corner_or_mode", "step"])
        for name, corner, step in entries:
            writer.writerow([name, sha256(os.path.join(args.dir, name)), corner, step])
            print(f"handoff_manifest: {name} ({corner})")
    os.replace(path + ".partial", path)
    print(f"handoff_manifest: PASS {len(entries)} files listed in {path}")


if __name__ == "__main__":
    main()
