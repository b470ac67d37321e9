#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def blocks(keyword, text):
    """Name and body of every KEYWORD name ... END name block in a LEF text."""
    return re.findall(rf"^\s*{keyword} (\S+)[^\n]*\n(.*?)^\s*END \1\s*$", text, re.M | re.S)


def layered(word, body):
    """A pin's figures for one antenna statement as {layer or None: value}."""
    values = {}
    for value, layer in re.findall(rf"\b{word}\s+([\d.eE+-]+)(?:\s+LAYER\s+(\S+))?\s*;", body):
        values[layer] = float(value)
    return values


def reached(values, order):
    """What a wire on the highest layer meets: the statement for the highest layer given."""
    if not values:
        return 0.0
    return values[max(values, key=lambda layer: order.get(layer, -1))]


def read_lefs(paths):
    widths = {}
    kinds = {}
    order = {}
    vias = {}
    pins = {}
    for path in paths:
        with open(path) as lef:
            text = re.sub(r"#[^\n]*", "", lef.read())
        for name, body in blocks("LAYER", text):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if kind:
                kinds[name] = kind.group(1)
                order.setdefault(name, len(order))
            if width:
                widths[name] = float(width.group(1))
        for name, body in blocks("VIA", text):
            vias[name] = via_shapes(body)
        for macro, body in blocks("MACRO", text):
            for pin, pin_body in blocks("PIN", body):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                pins[(macro, pin)] = {
                    "direction": direction.group(1) if direction else None,
                    "gate": layered("ANTENNAGATEAREA", pin_body),
                    "diff": layered("ANTENNADIFFAREA", pin_body),
                }
    return widths, kinds, order, vias, pins


def via_shapes(body):
    shapes = collections.Counter()
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x1, y1, x2, y2 = (float(word) for word in words[-4:])
            shapes[layer] += abs(x2 - x1) * abs(y2 - y1)
    return shapes


def read_def(path, vias):
    with open(path) as layout:
        text = layout.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            shapes = collections.Counter()
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                shapes[layer] += abs(int(x2) - int(x1)) * abs(int(y2) - int(y1)) / scale ** 2
            if shapes:
                vias[name] = shapes
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)
    masters = {name.replace("\\", ""): master for name, master in components}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    nets = {}
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        head, _, routing = entry.partition("+ ROUTED")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[head.split()[0]] = (connections, routing)
    return scale, masters, nets


def wire_area(routing, scale, widths, vias):
    """Metal and cut area of a routed net by layer, each segment with its half-width end extensions."""
    area = collections.Counter()
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not words or words[0] not in widths:
            continue
        layer = words[0]
        points = []
        at = 1
        while at < len(words):
            if words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
                last = points[-1] if points else (0, 0)
                x = last[0] if words[at + 1] == "*" else int(words[at + 1])
                y = last[1] if words[at + 2] == "*" else int(words[at + 2])
                points.append((x, y))
                at += 4
            elif words[at] == "RECT":
                x1, y1, x2, y2 = (int(word) for word in words[at + 2:at + 6])
                area[layer] += abs(x2 - x1) * abs(y2 - y1) / scale ** 2
                at += 7
            elif words[at] in vias:
                area.update(vias[words[at]])
                at += 1
            else:
                at += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            length = (abs(x2 - x1) + abs(y2 - y1)) / scale
            area[layer] += widths[layer] * (length + widths[layer])
    return area


def main():
    parser = argparse.ArgumentParser(
        description="check a block abstract's antenna areas against its layout, and add those it lacks")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the block's DEF, routed or placed")
    parser.add_argument("--lef", action="append", required=True, help="technology, cells and macros inside the block")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="each pin's figures, tab-separated")
    args = parser.parse_args()

    widths, kinds, order, vias, pins = read_lefs(args.lef)
    scale, masters, nets = read_def(args.layout, vias)
    abstract_pins = {pin: areas for (macro, pin), areas in read_lefs([args.abstract])[4].items() if macro == args.cell}
    if not abstract_pins:
        sys.exit(f"{args.abstract}: no pins of {args.cell}")

    # gate and diffusion area that each block pin's net reaches inside, from the LEF of every pin it meets
    inside = {}
    for name, (connections, routing) in nets.items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if not ports:
            continue
        gate = 0.0
        diff = 0.0
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if (masters.get(inst), pin) not in pins:
                sys.exit(f"{args.layout}: net {name} meets {inst}/{pin}, whose master {masters.get(inst)} no LEF gives")
            areas = pins[(masters[inst], pin)]
            gate += reached(areas["gate"], order)
            diff += reached(areas["diff"], order)
        for port in ports:
            inside[port] = (gate, diff, wire_area(routing, scale, widths, vias))

    signal_pins = [pin for pin, areas in abstract_pins.items() if areas["direction"] in ("INPUT", "OUTPUT")]
    unrouted = [pin for pin in signal_pins if pin not in inside]
    if unrouted:
        sys.exit(f"{args.layout}: pins of {args.cell} on no net: {' '.join(sorted(unrouted)[:10])}")

    # Figures the abstract writer gave must match the cells' own. Pins without them get the whole net's
    # metal on each layer, which overstates the partial area when only part of the net reaches the pin.
    wrong = []
    added = {}
    for pin in signal_pins:
        gate, diff, metal = inside[pin]
        given = abstract_pins[pin]
        for word, own, theirs in (("gate", gate, given["gate"]), ("diffusion", diff, given["diff"])):
            if theirs and abs(reached(theirs, order) - own) > 1e-4 + 1e-4 * own:
                wrong.append(f"{pin} {word} {reached(theirs, order):.6f}, cells give {own:.6f}")
        if (gate and not given["gate"]) or (diff and not given["diff"]):
            statements = []
            if not given["gate"] and not given["diff"]:
                layers = sorted(metal, key=lambda layer: order.get(layer, -1))
                statements += [f"ANTENNAPARTIALMETALAREA {metal[layer]:.6f} LAYER {layer} ;"
                               for layer in layers if kinds.get(layer) == "ROUTING"]
                statements += [f"ANTENNAPARTIALCUTAREA {metal[layer]:.6f} LAYER {layer} ;"
                               for layer in layers if kinds.get(layer) == "CUT"]
            if diff and not given["diff"]:
                statements.append(f"ANTENNADIFFAREA {diff:.6f} ;")
            if gate and not given["gate"]:
                statements += ["ANTENNAMODEL OXIDE1 ;", f"ANTENNAGATEAREA {gate:.6f} ;"]
            added[pin] = statements
    filled = sum(len(statements) for statements in added.values())
    if wrong:
        sys.exit(f"{args.abstract}: antenna areas that differ from the cells' LEF:\n  " + "\n  ".join(wrong[:20]))

    out = []
    pin = None
    with open(args.abstract) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            out.append(line)
            if pin in added and words[:2] == ["USE", "SIGNAL"]:
                indent = line[:len(line) - len(line.lstrip())]
                out.extend(f"{indent}{statement}\n" for statement in added.pop(pin))
    if added:
        sys.exit(f"{args.abstract}: no USE SIGNAL line to follow for {' '.join(sorted(added)[:10])}")
    with open(args.out, "w") as lef:
        lef.writelines(out)

    if args.table:
        with open(args.table, "w") as table:
            table.write("pin\tdirection\tgate_um2\tdiffusion_um2\tmetal_um2\n")
            for pin in sorted(signal_pins):
                gate, diff, metal = inside[pin]
                total = sum(value for layer, value in metal.items() if kinds.get(layer) == "ROUTING")
                table.write(f"{pin}\t{abstract_pins[pin]['direction']}\t{gate:.4f}\t{diff:.4f}\t{total:.3f}\n")

    inputs = sum(1 for pin in signal_pins if abstract_pins[pin]["direction"] == "INPUT" and inside[pin][0] > 0)
    outputs = sum(1 for pin in signal_pins if abstract_pins[pin]["direction"] == "OUTPUT" and inside[pin][1] > 0)
    print(f"{args.out}: {len(signal_pins)} pins checked, {inputs} inputs reach gates, {outputs} outputs have a driver; "
          f"{filled} antenna statements added")


if __name__ == "__main__":
    main()
