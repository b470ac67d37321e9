#!/usr/bin/env python3
"""Spare cells after a metal-only change: each cell used or free, and what is left in each region."""

import argparse
import collections
import sys


def read_rows(path):
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"spare_use: {path}: {len(fields)} fields where the header has {len(header)}: {line.strip()}")
            rows.append(dict(zip(header, fields)))
    if header is None or not rows:
        sys.exit(f"spare_use: {path} holds no table")
    return header, rows


def read_record(path):
    used = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "used":
                if len(fields) != 6:
                    sys.exit(f"spare_use: {path}: cannot read {line.strip()}")
                used[fields[1]] = {"distance": fields[3], "nearest": fields[4], "pins": fields[5]}
    if not used:
        sys.exit(f"spare_use: {path} names no spare cell used")
    return used


def kind(cell):
    return cell.rsplit("_", 1)[1].rstrip("0123456789")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="the spare table of the release that the change starts from")
    parser.add_argument("--record", required=True, help="the metal-only change's record")
    parser.add_argument("--release", required=True, help="the release that uses the cells")
    parser.add_argument("--table", required=True)
    parser.add_argument("--regions", required=True)
    args = parser.parse_args()

    header, rows = read_rows(args.spares)
    used = read_record(args.record)
    names = {row["cell"] for row in rows}
    unknown = sorted(set(used) - names)
    if unknown:
        sys.exit(f"spare_use: cells used that the spare table lacks: {' '.join(unknown)}")

    with open(args.table, "w") as out:
        out.write(f"# written by make eco-metal-top (flow/eco/spare_use.py): every spare cell of the top, positions in um,"
                  f" and the release {args.release} change that uses it\n")
        out.write("\t".join(header + ["use", "distance", "joins", "pins"]) + "\n")
        for row in rows:
            entry = used.get(row["cell"])
            extra = [args.release, entry["distance"], entry["nearest"], entry["pins"]] if entry else ["free", "-", "-", "-"]
            out.write("\t".join([row[column] for column in header] + extra) + "\n")

    kinds = sorted({kind(row["cell"]) for row in rows})
    totals = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(set)
    for row in rows:
        region = row["region"]
        groups[region].add(row["group"])
        state = "used" if row["cell"] in used else "free"
        totals[region][state] += 1
        if state == "free":
            totals[region]["free_" + kind(row["cell"])] += 1
    with open(args.regions, "w") as out:
        out.write(f"# written by make eco-metal-top (flow/eco/spare_use.py): spare cells left in each region after release {args.release}\n")
        out.write("\t".join(["region", "groups", "cells", "used", "free"] + [f"free_{name}" for name in kinds]) + "\n")
        for region in sorted(totals):
            count = totals[region]
            out.write("\t".join([region, str(len(groups[region])), str(count["used"] + count["free"]), str(count["used"]),
                                 str(count["free"])] + [str(count["free_" + name]) for name in kinds]) + "\n")
    print(f"spare cells: {len(used)} used, {len(rows) - len(used)} free of {len(rows)}")


if __name__ == "__main__":
    main()
