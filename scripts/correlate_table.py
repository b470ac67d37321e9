#!/usr/bin/env python3
import argparse
import sys


def read_points(path):
    slacks = {}
    points = {}
    source = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "source" and len(words) == 2:
                source = words[1]
            elif words[0] == "slack" and len(words) == 3:
                slacks[words[1]] = float(words[2])
            elif words[0] == "point" and len(words) == 4:
                points.setdefault(words[1], []).append((words[2], float(words[3])))
            else:
                raise SystemExit("correlate_table: %s line %d cannot be read" % (path, number))
    if source is None or not slacks:
        raise SystemExit("correlate_table: %s holds no paths" % path)
    return slacks, points


def increments(points):
    steps = []
    previous = None
    for pin, arrival in points:
        steps.append((pin, 0.0 if previous is None else arrival - previous))
        previous = arrival
    return steps


def main():
    parser = argparse.ArgumentParser(description="compare path timing of two parasitics sources")
    parser.add_argument("--reference", required=True, help="points read on the reference parasitics")
    parser.add_argument("--other", required=True, help="points read on the other parasitics")
    parser.add_argument("--limit", type=float, default=0.030, help="largest slack difference allowed (ns)")
    parser.add_argument("--arcs", type=int, default=3, help="arcs listed per path")
    arguments = parser.parse_args()

    reference_slacks, reference_points = read_points(arguments.reference)
    other_slacks, other_points = read_points(arguments.other)
    missing = sorted(set(reference_slacks) - set(other_slacks))
    if missing:
        raise SystemExit("correlate_table: %d endpoints missing from %s, first %s" % (len(missing), arguments.other, missing[0]))

    worst = 0.0
    print("endpoint\treference_slack\tother_slack\tdifference\tlargest_arc_differences")
    for endpoint in sorted(reference_slacks, key=reference_slacks.get):
        difference = other_slacks[endpoint] - reference_slacks[endpoint]
        worst = max(worst, abs(difference))
        arcs = []
        reference_steps = increments(reference_points[endpoint])
        other_steps = dict(increments(other_points[endpoint]))
        if [pin for pin, _ in reference_steps] == [pin for pin, _ in increments(other_points[endpoint])]:
            deltas = sorted(((other_steps[pin] - delay, pin) for pin, delay in reference_steps), key=lambda item: -abs(item[0]))
            arcs = ["%s %+.3f" % (pin, delta) for delta, pin in deltas[:arguments.arcs]]
        else:
            arcs = ["paths differ"]
        print("%s\t%.3f\t%.3f\t%+.3f\t%s" % (endpoint, reference_slacks[endpoint], other_slacks[endpoint], difference, "; ".join(arcs)))
    print("largest difference %.3f ns over %d endpoints (limit %.3f)" % (worst, len(reference_slacks), arguments.limit))
    return 0 if worst <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
