#!/usr/bin/env python3
"""Clock gate and slot register figures from a workload run with count_probe.sv."""

import argparse
import collections
import re
import sys

BOUND = re.compile(r"^COUNT gates (\d+)$")
EDGES = re.compile(r"^COUNT edges (clk|pclk) (\d+)$")
GATE = re.compile(r"^COUNT gate pse_tb\.dut\.(\S+)\.u_power_count (\d+) (\d+)$")
SLOTS = re.compile(r"^COUNT slots (\w+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$")
OTHER = re.compile(r"^COUNT (sweeps \d+|sram \w+ \d+ \d+)$")
SLOTS_PER_CYCLE = 32


class LogError(Exception):
    pass


def group_name(instance):
    name = re.sub(r"^u_feeder\d", "u_feeder*", instance)
    name = re.sub(r"^u_tile\d", "u_tile*", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_log(path, stages):
    edges, gates, slots = {}, collections.OrderedDict(), collections.OrderedDict()
    passed, bound = False, None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("COUNT "):
                continue
            match = BOUND.match(line)
            if match:
                bound = int(match.group(1))
                continue
            match = EDGES.match(line)
            if match:
                edges[match.group(1)] = int(match.group(2))
                continue
            match = GATE.match(line)
            if match:
                if match.group(1) in gates:
                    raise LogError(f"line {number}: gate {match.group(1)} counted twice")
                gates[match.group(1)] = (int(match.group(2)), int(match.group(3)), number)
                continue
            match = SLOTS.match(line)
            if match:
                slots[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
                continue
            if not OTHER.match(line):
                raise LogError(f"line {number}: unreadable count: {line[:80]}")

    if not passed:
        raise LogError("the run has no BENCH PASS line")
    if set(edges) != {"clk", "pclk"} or not edges["clk"]:
        raise LogError("the edges of clk and pclk are not both counted")
    if not gates or bound != len(gates):
        raise LogError(f"{len(gates)} gate counts, {'no' if bound is None else bound} counters bound")
    for name, (gate_edges, opened, number) in gates.items():
        if gate_edges not in edges.values():
            raise LogError(f"line {number}: gate {name} counts {gate_edges} edges, its clock none of {sorted(edges.values())}")
        if opened > gate_edges:
            raise LogError(f"line {number}: gate {name} opens {opened} times in {gate_edges} edges")
    missing = [stage for stage in stages if stage not in slots]
    if missing:
        raise LogError(f"no slot counts of {', '.join(missing)}")
    for stage, (valid, empty, held, cleared, cycles, empty_cycles) in slots.items():
        if cycles != SLOTS_PER_CYCLE * edges["clk"] or empty_cycles > cycles:
            raise LogError(f"the {stage} slots count {cycles} slot-cycles ({empty_cycles} empty) in {edges['clk']} edges")
    return edges, gates, slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--stages", default="lane,tile,drive",
                        help="slot stages that the run must count, comma-separated")
    args = parser.parse_args()
    try:
        edges, gates, slots = read_log(args.log, [stage for stage in args.stages.split(",") if stage])
    except LogError as error:
        sys.exit(f"{args.log}: {error}")

    groups = collections.OrderedDict()
    for name, (gate_edges, opened, _) in gates.items():
        groups.setdefault(group_name(name), []).append((gate_edges, opened))
    print(f"{'gate':50s} {'count':>5s} {'open mean':>9s} {'min':>7s} {'max':>7s}")
    for name, counts in groups.items():
        shares = [opened / gate_edges for gate_edges, opened in counts]
        print(f"{name:50s} {len(counts):5d} {100 * sum(shares) / len(shares):8.2f}% "
              f"{100 * min(shares):6.2f}% {100 * max(shares):6.2f}%")

    for stage, (valid, empty, held, cleared, cycles, empty_cycles) in slots.items():
        built = valid + empty
        saved = f"{100 * (cleared - built) / cleared:.1f}%" if cleared else "none"
        print(f"{stage} slot data toggles: {built} as built, {held} if held, {cleared} if cleared, "
              f"{cleared - built} saved against clearing ({saved}); {100 * empty_cycles / cycles:.1f}% of slot-cycles empty")


if __name__ == "__main__":
    main()
