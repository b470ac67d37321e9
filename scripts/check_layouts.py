#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import sys

parser = argparse.ArgumentParser(description="rebuilt layouts against the hashes of their releases")
parser.add_argument("--table", required=True)
parser.add_argument("--root", default=".")
parser.add_argument("--build", help="build folder that stands for the table's build/")
parser.add_argument("releases", nargs="+")
args = parser.parse_args()

with open(args.table, newline="") as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows or set(rows[0]) != {"release", "layout", "file", "sha256"}:
    sys.exit(f"{args.table}: not a table of release, layout, file and sha256")

failed = 0
for release in args.releases:
    entries = [row for row in rows if row["release"] == release]
    if not entries:
        print(f"release {release}: no layout in {args.table}")
        failed += 1
    for row in entries:
        path = os.path.join(args.root, row["file"])
        if args.build and row["file"].startswith("build/"):
            path = os.path.join(args.build, row["file"][len("build/"):])
        if not os.path.isfile(path):
            print(f"release {release} {row['layout']}: {row['file']} was not built")
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as layout:
            for block in iter(lambda: layout.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() == row["sha256"]:
            print(f"release {release} {row['layout']}: {row['file']} {row['sha256'][:8]}... as released")
        else:
            print(f"release {release} {row['layout']}: {row['file']} is {digest.hexdigest()[:8]}..., "
                  f"released {row['sha256'][:8]}...")
            failed += 1
if failed:
    sys.exit(f"{failed} layouts differ from their releases or are missing")
