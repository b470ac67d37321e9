#!/usr/bin/env python3
import argparse
import sys


def table_lines(path):
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit("correlate_table: %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            yield number, line.rstrip("\n").split("\t")


def read_points(path):
    slacks = {}
    points = {}
    source = None
    bare = None
    for number, words in table_lines(path):
        if words[0] == "source" and len(words) == 2:
            source = words[1]
        elif words[0] == "unannotated" and len(words) == 2:
            bare = int(words[1])
        elif words[0] == "slack" and len(words) == 3:
            slacks[words[1]] = float(words[2])
        elif words[0] == "point" and len(words) == 4:
            points.setdefault(words[1], []).append((words[2], float(words[3])))
        else:
            raise SystemExit("correlate_table: %s line %d cannot be read" % (path, number))
    if source is None or bare is None or not slacks:
        raise SystemExit("correlate_table: %s holds no paths" % path)
    pointless = sorted(set(slacks) - set(points))
    if pointless:
        raise SystemExit("correlate_table: %s has no path points for %d endpoints, first %s" %
                         (path, len(pointless), pointless[0]))
    return bare, slacks, points


def read_signoff(path):
    slacks = {}
    for number, words in table_lines(path):
        if len(words) != 2:
            raise SystemExit("correlate_table: %s line %d cannot be read" % (path, number))
        slacks[words[0]] = float(words[1])
    if not slacks:
        raise SystemExit("correlate_table: %s holds no endpoints" % path)
    return slacks


def increments(points):
    steps = []
    previous = None
    for pin, arrival in points:
        steps.append((pin, 0.0 if previous is None else arrival - previous))
        previous = arrival
    return steps


def main():
    parser = argparse.ArgumentParser(description="compare the flow's path timing with sign-off's")
    parser.add_argument("--signoff", required=True, help="sign-off's endpoints and slacks")
    parser.add_argument("--reference", required=True, help="points read on sign-off's parasitics")
    parser.add_argument("--other", required=True, help="points read on the flow's parasitics")
    parser.add_argument("--limit", type=float, default=0.030, help="largest slack difference allowed (ns)")
    parser.add_argument("--arcs", type=int, default=3, help="arcs listed per path")
    arguments = parser.parse_args()

    signoff = read_signoff(arguments.signoff)
    reference_bare, reference_slacks, reference_points = read_points(arguments.reference)
    other_bare, other_slacks, other_points = read_points(arguments.other)
    if other_bare != reference_bare:
        raise SystemExit("correlate_table: %d drivers have no parasitics in %s, %d in %s" %
                         (other_bare, arguments.other, reference_bare, arguments.reference))
    for path, slacks in ((arguments.reference, reference_slacks), (arguments.other, other_slacks)):
        missing = sorted(set(signoff) - set(slacks))
        if missing:
            raise SystemExit("correlate_table: %d endpoints missing from %s, first %s" % (len(missing), path, missing[0]))

    worst = 0.0
    print("endpoint\tsignoff\tsignoff_spef\tflow\tdifference\tlargest_arc_differences")
    for endpoint in sorted(signoff, key=signoff.get):
        difference = other_slacks[endpoint] - signoff[endpoint]
        worst = max(worst, abs(difference))
        reference_steps = increments(reference_points[endpoint])
        other_steps = increments(other_points[endpoint])
        if [pin for pin, _ in reference_steps] == [pin for pin, _ in other_steps]:
            deltas = sorted(((mine - theirs, pin) for (pin, theirs), (_, mine) in zip(reference_steps, other_steps)),
                            key=lambda item: -abs(item[0]))
            arcs = ["%s %+.3f" % (pin, delta) for delta, pin in deltas[:arguments.arcs]]
        else:
            arcs = ["paths differ"]
        print("%s\t%.3f\t%.3f\t%.3f\t%+.3f\t%s" % (endpoint, signoff[endpoint], reference_slacks[endpoint],
                                                  other_slacks[endpoint], difference, "; ".join(arcs)))
    print("largest difference %.3f ns over %d endpoints (limit %.3f)" % (worst, len(signoff), arguments.limit))
    return 0 if worst <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
