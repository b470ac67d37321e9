#!/usr/bin/env python3
"""Clock gate and held-slot figures from a workload run with gate_probe.sv."""

import argparse
import collections
import re
import sys

GATE = re.compile(r"^GATE pse_tb\.dut\.(\S+)\.u_gate_probe clk (\d+) open (\d+)$")
HELD = re.compile(r"^HELD E1(\d) slot (\d+) held (\d+) cleared (\d+) valid_cycles (\d+) cycles (\d+)$")


def group_name(instance):
    name = re.sub(r"^u_feeder\d", "u_feeder*", instance)
    name = re.sub(r"^u_tile\d", "u_tile*", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()

    gates = collections.OrderedDict()
    held = collections.defaultdict(lambda: [0, 0])
    with open(args.log) as handle:
        for line in handle:
            match = GATE.match(line.strip())
            if match:
                gates.setdefault(group_name(match.group(1)), []).append((int(match.group(2)), int(match.group(3))))
                continue
            match = HELD.match(line.strip())
            if match:
                stage, _, kept, cleared = (int(value) for value in match.groups()[:4])
                held[stage][0] += kept
                held[stage][1] += cleared
    if not gates:
        sys.exit(f"{args.log}: no gate counts")

    print(f"{'gate':50s} {'count':>5s} {'open mean':>9s} {'min':>7s} {'max':>7s}")
    for name, counts in gates.items():
        shares = [opened / edges for edges, opened in counts if edges]
        print(f"{name:50s} {len(counts):5d} {100 * sum(shares) / len(shares):8.2f}% "
              f"{100 * min(shares):6.2f}% {100 * max(shares):6.2f}%")

    for stage in sorted(held):
        kept, cleared = held[stage]
        print(f"E1{stage} slot data toggles: {kept} held, {cleared} if cleared, "
              f"{cleared - kept} saved ({100 * (cleared - kept) / cleared:.1f}%)")


if __name__ == "__main__":
    main()
