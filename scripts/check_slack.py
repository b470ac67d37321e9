#!/usr/bin/env python3
import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            keys.add(text.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="fail on negative placed slack that the pending list does not name")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = handle.read()
        keys = pending_keys(arguments.pending)
    except OSError as error:
        print(f"check_slack: cannot read {error.filename}: {error.strerror}")
        return 2

    # both figures must be present and numeric
    figures = {}
    for name in ("placed_wns_ns", "placed_hold_wns_ns"):
        found = re.findall(rf"^{name}\s+(-?\d+(?:\.\d+)?)\s*$", report, re.MULTILINE)
        if len(found) != 1:
            print(f"check_slack: {arguments.report} has {len(found)} lines '{name} <number>', expected one")
            return 2
        figures[name] = float(found[0])

    failed = False
    for name, kind in (("placed_wns_ns", "setup"), ("placed_hold_wns_ns", "hold")):
        key = f"placed_{kind}_{arguments.level}"
        value = figures[name]
        if value >= 0:
            print(f"check_slack: {arguments.level} placed {kind} slack {value:+.3f} ns")
        elif key in keys:
            print(f"check_slack: {arguments.level} placed {kind} slack {value:+.3f} ns, listed as {key}")
        else:
            print(f"check_slack: {arguments.level} placed {kind} slack {value:+.3f} ns is negative and {key} is not listed")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
