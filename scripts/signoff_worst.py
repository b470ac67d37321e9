#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def main():
    parser = argparse.ArgumentParser(description="the worst endpoints of a sign-off timing run, with their slack")
    parser.add_argument("--facts", required=True, help="sta.tsv of one mode and corner of the sign-off run")
    parser.add_argument("--side", required=True, choices=sorted(CHECKS))
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--signed", required=True, help="the layout that the run must have read, byte for byte")
    arguments = parser.parse_args()

    # the figures are this layout's only if the run read it
    try:
        with open(arguments.report) as handle:
            inputs = json.load(handle).get("inputs", {})
        with open(arguments.signed, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, ValueError) as error:
        raise SystemExit("signoff_worst: %s" % error)
    keys = [key for key in inputs if os.path.abspath(key) == os.path.abspath(arguments.signed)]
    if len(keys) != 1:
        raise SystemExit("signoff_worst: %s names no input %s" % (arguments.report, arguments.signed))
    if inputs[keys[0]] != digest:
        raise SystemExit("signoff_worst: %s is not the %s that sign-off read" % (arguments.signed, keys[0]))

    worst = {}
    try:
        handle = open(arguments.facts)
    except OSError as error:
        raise SystemExit("signoff_worst: %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) != 7:
                raise SystemExit("signoff_worst: %s line %d cannot be read" % (arguments.facts, number))
            side, check, slack, endpoint = words[1], words[2], float(words[4]), words[5]
            if side == arguments.side and check in CHECKS[side]:
                worst[endpoint] = min(slack, worst.get(endpoint, slack))
    if len(worst) < arguments.count:
        raise SystemExit("signoff_worst: %s holds %d %s endpoints, fewer than %d" %
                         (arguments.facts, len(worst), arguments.side, arguments.count))
    for endpoint in sorted(worst, key=lambda name: (worst[name], name))[:arguments.count]:
        print("%s\t%.6f" % (endpoint, worst[endpoint]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
