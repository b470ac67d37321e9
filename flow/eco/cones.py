#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, written as data for the ECO stage.

The cone of a register's D pin runs back through combinational cells and stops at registers, clock
gates, macros and ports, whose signals the routed database already has under the same names.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w\\$\[\].,\s]+?);", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    directions = {}
    sequential = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                    sequential.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions, sequential


def is_sequential(master, blocks):
    if master in blocks or not master.startswith("sg13g2_"):
        return True
    return re.match(r"sg13g2_(s?df|dl|s?lgcp)", master) is not None


def read_netlist(path, directions):
    text = open(path).read()
    ports = set()
    for kind, width, names in PORT.findall(text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in directions:
            sys.exit(f"cones: no LEF view of {master} ({plain(name)})")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = plain(net)
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"cones: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in driver:
                    sys.exit(f"cones: {net} has two drivers")
                driver[net] = (name, pin)
    return ports, cells, driver


def cone(registers, cells, driver, ports, directions, blocks):
    inside = []
    seen = set()
    boundary = {}
    pending = []
    for register in registers:
        net = cells[register][1].get("D")
        if net is None:
            sys.exit(f"cones: register {register} has no D pin")
        pending.append(net)
    while pending:
        net = pending.pop()
        if net in boundary:
            continue
        if net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            if is_sequential(master, blocks):
                boundary[net] = ("pin", name, pin)
                continue
            if name in seen:
                continue
            seen.add(name)
            inside.append(name)
            for other_pin, other_net in pins.items():
                if directions[master][other_pin] == "INPUT":
                    pending.append(other_net)
        elif net in ports:
            boundary[net] = ("port", net, "")
        else:
            sys.exit(f"cones: nothing drives {net}")
    return sorted(inside), boundary


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="glob patterns of register instances, space-separated")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef_directions(args.lef)
    ports, cells, driver = read_netlist(args.netlist, directions)
    patterns = args.registers.split()
    registers = sorted(name for name, (master, _) in cells.items()
                       if is_sequential(master, blocks) and any(fnmatch.fnmatchcase(name, p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"cones: no register matches {pattern}")
    inside, boundary = cone(registers, cells, driver, ports, directions, blocks)

    # new names, so that copied cells and nets never meet the database's own
    new_net = {}
    for name in inside:
        for net in cells[name][1].values():
            if net not in boundary and net not in new_net:
                new_net[net] = f"{args.prefix}net_{len(new_net)}"
    with open(args.tcl, "w") as out:
        out.write(f"# written by flow/eco/cones.py from {args.netlist}\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(inside):
            master, pins = cells[name]
            wired = " ".join(f"{pin} {tcl_word(new_net.get(net, 'boundary:' + net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{args.prefix}cell_{index} {master} {tcl_word(name)} {{{wired}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net, (kind, owner, pin) in sorted(boundary.items()):
            out.write(f"  {{{tcl_word('boundary:' + net)} {kind} {tcl_word(owner)} {tcl_word(pin)}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in registers:
            net = cells[name][1]["D"]
            target = new_net.get(net, "boundary:" + net)
            out.write(f"  {{{tcl_word(name)} D {tcl_word(target)}}}\n")
        out.write("}\n")

    masters = {}
    for name in inside:
        masters[cells[name][0]] = masters.get(cells[name][0], 0) + 1
    with open(args.summary, "w") as out:
        out.write(f"netlist\t{args.netlist}\n")
        out.write(f"registers\t{len(registers)}\n")
        out.write(f"cone_cells\t{len(inside)}\n")
        out.write(f"cone_inputs\t{len(boundary)}\n")
        for master in sorted(masters):
            out.write(f"master\t{master}\t{masters[master]}\n")
        for net, (kind, owner, pin) in sorted(boundary.items()):
            out.write(f"input\t{kind}\t{owner}\t{pin}\n")
    print(f"cones: {len(registers)} registers, {len(inside)} cone cells, {len(boundary)} cone inputs")


if __name__ == "__main__":
    main()
