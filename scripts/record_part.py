#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="the sections of a release record that change one folder")
parser.add_argument("--folder", required=True)
parser.add_argument("record")
args = parser.parse_args()

with open(args.record) as handle:
    lines = handle.read().splitlines(keepends=True)
if not lines or not lines[0].startswith("release "):
    sys.exit(f"{args.record}: no record title on the first line")

# one section per file, each opened by the diff command line
sections = []
for number, line in enumerate(lines[1:], start=2):
    if line.startswith("diff "):
        match = re.search(r" a/(\S+) b/(\S+)$", line.rstrip("\n"))
        if not match or match.group(1) != match.group(2):
            sys.exit(f"{args.record}:{number}: unreadable diff line")
        sections.append([match.group(1), [line]])
    elif sections:
        sections[-1][1].append(line)
    else:
        sys.exit(f"{args.record}:{number}: text before the first diff line")
if not sections:
    sys.exit(f"{args.record}: no file sections")

for path, body in sections:
    if path.startswith(args.folder.rstrip("/") + "/"):
        sys.stdout.write("".join(body))
