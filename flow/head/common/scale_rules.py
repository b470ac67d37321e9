#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="scale the capacitance columns of an extraction rules file")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    scaled = 0
    section = ""
    lines = []
    with open(arguments.source) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("Metal "):
                section = line
            elif len(words) == 4 and "RESOVER" not in section and re.match(r"^[-+0-9.eE ]+$", line.strip()):
                distance, coupling, fringe, resistance = words
                line = "%s %.6g %.6g %s\n" % (distance, float(coupling) * arguments.factor,
                                               float(fringe) * arguments.factor, resistance)
                scaled += 1
            lines.append(line)
    if scaled == 0:
        print("scale_rules: no capacitance rows found in %s" % arguments.source)
        return 1
    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print("scale_rules: %d rows scaled by %g into %s" % (scaled, arguments.factor, arguments.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
