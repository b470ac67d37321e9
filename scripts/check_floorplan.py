#!/usr/bin/env python3
"""Holds a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict


class InputError(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if not size or not kind:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            vias[match.group(1)] = re.findall(r"LAYER (\S+) ;", match.group(0))
    return masters, vias


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF has no {name} section")
    return match.group(1)


def statements(text):
    return [match.group(1) for match in re.finditer(r"^\s*- (.*?);\s*$", text, re.S | re.M)]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    design["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        head = re.match(r"(\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        name, master = unescape(head.group(1)), head.group(2)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            design["components"][name] = (master, "UNPLACED", None, None, None)

    design["pins"] = {}
    for statement in statements(section(text, "PINS")):
        head = re.match(r"(\S+) \+ NET (\S+)", statement)
        if not head:
            raise InputError(f"unparsed pin '{statement[:60]}'")
        shapes = [(layer, [int(value) / scale for value in box])
                  for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        box = None
        if place and shapes:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            box = [x + shapes[0][1][0], y + shapes[0][1][1], x + shapes[0][1][2], y + shapes[0][1][3]]
        design["pins"][unescape(head.group(1))] = {
            "net": unescape(head.group(2)),
            "special": "+ SPECIAL" in statement,
            "layers": [layer for layer, _ in shapes],
            "box": box,
        }

    design["nets"] = {}
    for statement in statements(section(text, "NETS")):
        name = statement.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][unescape(name)] = [(unescape(a), unescape(b)) for a, b in connections]

    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    design["vias"] = {}
    if vias_section:
        for match in re.finditer(r"- (\S+)(.*?);", vias_section.group(1), re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if layers:
                design["vias"][match.group(1)] = list(layers.groups())

    design["special"] = defaultdict(list)
    for match in re.finditer(r"^\s*- (\S+) (.*?);", section(text, "SPECIALNETS"), re.S | re.M):
        net = match.group(1)
        for part in re.split(r"\+ ROUTED|NEW", match.group(2))[1:]:
            wire = re.match(r"\s*(\S+) (\d+)(.*)$", part.strip(), re.S)
            if not wire:
                raise InputError(f"special net {net}: unparsed wire '{part.strip()[:60]}'")
            layer, width, rest = wire.groups()
            points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", rest)]
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            design["special"][net].append({
                "layer": layer,
                "width": int(width) / scale,
                "points": points,
                "via": via.group(1) if via and len(points) == 1 else None,
            })
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def layer_rank(name):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    if name not in order:
        raise InputError(f"unknown layer {name}")
    return order.index(name)


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def check_outline(report, config, design, masters, synth_area):
    core = [float(value) for value in config["CORE_AREA"].split()]
    die = [float(value) for value in config["DIE_AREA"].split()]
    report.check("outline", design["die"] == die, f"die {design['die']} against DIE_AREA {die}")
    rows = sorted(design["rows"], key=lambda row: row[1])
    row_height = rows[1][1] - rows[0][1]
    row_box = [min(row[0] for row in rows), rows[0][1], max(row[2] for row in rows), rows[-1][1] + row_height]
    report.check("rows", all(abs(a - b) < 1e-3 for a, b in zip(row_box, core))
                 and len(rows) == int(config["TILE_ROWS"]),
                 f"{len(rows)} rows over {row_box} against CORE_AREA {core}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(config["TILE_UTILIZATION"])
    cell_area, scan_growth = (float(value) for value in open(synth_area).read().split())
    sized = 100.0 * (cell_area + scan_growth) / core_area
    report.check("utilization_sizing", abs(sized - target) <= 2.0,
                 f"synthesized cells with scan flops take {sized:.1f}% of the core, target {target:.0f}%")
    placed = sum(masters[master]["width"] * masters[master]["height"]
                 for master, *_ in design["components"].values()
                 if masters[master]["class"] == "CORE" and not re.search(r"fill|decap", master))
    placed_pct = 100.0 * placed / core_area
    report.check("utilization_placed", placed_pct <= target + 8.0,
                 f"placed cells take {placed_pct:.1f}% of the core, at most {target + 8.0:.0f}%")
    return core


def check_keepouts(report, design, masters, core):
    outside = []
    unplaced = []
    for name, (master, status, x, y, _) in design["components"].items():
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        size = masters[master]
        if masters[master]["class"] == "BLOCK":
            continue
        if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + size["width"] > core[2] + 1e-3 \
                or y + size["height"] > core[3] + 1e-3:
            outside.append(name)
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    report.check("keepouts", not outside,
                 f"{len(outside)} cells in the margin between core and die {outside[:3]}")


def check_pins(report, config, design):
    die = design["die"]
    sides = {"west": config.get("PINS_WEST", ""), "east": config.get("PINS_EAST", ""),
             "south": config.get("PINS_SOUTH", ""), "north": config.get("PINS_NORTH", "")}
    wrong = []
    unassigned = []
    top_layer = layer_rank(config["MAX_ROUTING_LAYER"])
    high = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        wanted = [side for side, patterns in sides.items() if patterns and matches(name, patterns.split())]
        if len(wanted) != 1:
            unassigned.append(name)
            continue
        if pin["box"] is None:
            wrong.append(f"{name} unplaced")
            continue
        left, bottom, right, top = pin["box"]
        touching = [side for side, edge in (("west", left - die[0]), ("east", die[2] - right),
                                            ("south", bottom - die[1]), ("north", die[3] - top)) if edge < 1e-3]
        if touching != wanted:
            wrong.append(f"{name} on {touching}, wanted {wanted[0]}")
        if layer_rank(pin["layers"][0]) > top_layer:
            high.append(name)
    report.check("pin_groups", not unassigned, f"{len(unassigned)} ports in no edge group {unassigned[:3]}")
    report.check("pin_sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:3]}")
    report.check("pin_layers", not high, f"{len(high)} pins above {config['MAX_ROUTING_LAYER']} {high[:3]}")


def check_macros(report, config, design, masters):
    allowed = config.get("MACRO_ORIENTATIONS", "").split()
    blocks = {name: entry for name, entry in design["components"].items() if masters[entry[0]]["class"] == "BLOCK"}
    wrong = []
    for name, (master, status, _, _, orient) in blocks.items():
        rule = [entry.split(":") for entry in allowed if fnmatch.fnmatchcase(name, entry.split(":")[0])]
        if not rule or orient not in rule[0][1].split(",") or status != "FIXED":
            wrong.append(f"{name} {orient} {status}")
    report.check("macro_orientation", not wrong, f"{len(blocks)} macros, {len(wrong)} off their orientation {wrong[:3]}")


def check_chains(report, config, design, masters):
    pin_net = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = design["components"][instance][0]
            if masters[master]["pins"].get(pin) == "INPUT":
                loads[net].append((instance, pin))

    def follow(net, wanted_pin):
        """Endpoints of one pin name reachable from a net through buffers and inverters, with parity."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                raise InputError(f"loop of buffers at net {current}")
            seen.add(current)
            for instance, pin in loads[current]:
                master = design["components"][instance][0]
                if pin == wanted_pin:
                    found.append((instance, parity))
                elif re.match(r"sg13g2_(buf|dlygate)", master):
                    output = pin_net.get((instance, "X"))
                    if output:
                        stack.append((output, parity))
                elif re.match(r"sg13g2_inv_", master):
                    output = pin_net.get((instance, "Y"))
                    if output:
                        stack.append((output, parity ^ 1))
        return found, seen

    scan_flops = {name for name, entry in design["components"].items() if entry[0].startswith("sg13g2_sdf")}
    plain_flops = [name for name, entry in design["components"].items() if re.match(r"sg13g2_df", entry[0])]
    report.check("scan_flops", not plain_flops and scan_flops,
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan {plain_flops[:3]}")

    chains = int(config["SCAN_CHAINS"])
    chained = set()
    lengths = []
    problems = []
    for chain in range(chains):
        scan_in = design["pins"].get(f"scan_in[{chain}]")
        scan_out = design["pins"].get(f"scan_out[{chain}]")
        if not scan_in or not scan_out:
            problems.append(f"chain {chain} has no scan ports")
            continue
        net = scan_in["net"]
        parity = 0
        length = 0
        while True:
            found, reached = follow(net, "SCD")
            if not found:
                if scan_out["net"] not in reached:
                    problems.append(f"chain {chain} ends at net {net}, not at scan_out[{chain}]")
                elif parity:
                    problems.append(f"chain {chain} arrives inverted")
                break
            if len(found) > 1:
                problems.append(f"chain {chain} forks at net {net}")
                break
            flop, step = found[0]
            parity ^= step
            if flop in chained:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            length += 1
            net = pin_net.get((flop, "Q"))
            if net is None:
                problems.append(f"chain {chain} stops at {flop}, whose Q drives nothing")
                break
        lengths.append(length)
    missing = scan_flops - chained
    report.check("chains", not problems and not missing,
                 f"{chains} chains of {lengths}, {len(missing)} flops on no chain; {problems[:2]}")
    if lengths and min(lengths) > 0:
        report.check("chain_balance", max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
                     f"lengths {min(lengths)} to {max(lengths)}")

    enable = design["pins"].get(config["SCAN_ENABLE"])
    if not enable:
        report.check("scan_enable", False, f"no port {config['SCAN_ENABLE']}")
        return
    found, reached = follow(enable["net"], "SCE")
    inverted = [flop for flop, parity in found if parity]
    widest = max(len(loads[net]) for net in reached)
    report.check("scan_enable", {flop for flop, _ in found} >= scan_flops and not inverted and widest <= 8,
                 f"{len(found)} SCE pins from {config['SCAN_ENABLE']}, widest net {widest} loads, "
                 f"{len(inverted)} inverted")


def check_layers(report, config, design, limits, lef_vias):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    report.check("routing_layers", config["MAX_ROUTING_LAYER"] == top_layer,
                 f"MAX_ROUTING_LAYER {config['MAX_ROUTING_LAYER']}, limit {top_layer}")
    shapes = [wire["layer"] for wires in design["special"].values() for wire in wires]
    high = sorted({layer for layer in shapes if layer_rank(layer) > layer_rank(supply_layer)})
    report.check("supply_layers", not high, f"grid on {sorted(set(shapes))}, limit {supply_layer}")
    supply_pins = [pin for pin in design["pins"].values() if pin["special"]]
    off = [layer for pin in supply_pins for layer in pin["layers"] if layer != supply_layer]
    report.check("supply_pins", supply_pins and not off,
                 f"{len(supply_pins)} supply pins, {len(off)} shapes off {supply_layer}")


def check_rails(report, config, design, lef_vias):
    pitch = float(config["TILE_RAIL_VIA_PITCH"])
    rows = sorted(design["rows"], key=lambda row: row[1])
    row_height = rows[1][1] - rows[0][1]
    boundaries = {round(rows[0][1] + index * row_height, 3) for index in range(len(rows) + 1)}
    stack_layers = [("Metal1", "Metal2"), ("Metal2", "Metal3"), ("Metal3", "Metal4"), ("Metal4", "Metal5")]
    bad = []
    rails_seen = set()
    for net, wires in design["special"].items():
        cuts = defaultdict(set)
        straps = defaultdict(list)
        rails = []
        for wire in wires:
            if wire["via"]:
                layers = design["vias"].get(wire["via"]) or lef_vias.get(wire["via"])
                if not layers:
                    raise InputError(f"via {wire['via']} is defined nowhere")
                metals = tuple(layer for layer in layers if layer.startswith("Metal"))
                x, y = wire["points"][0]
                cuts[(round(x, 3), round(y, 3))].add(metals)
            elif len(wire["points"]) == 2 and wire["points"][0][1] == wire["points"][1][1]:
                (x1, y), (x2, _) = wire["points"]
                if wire["layer"] == "Metal1":
                    rails.append((round(y, 3), min(x1, x2), max(x1, x2)))
                elif wire["layer"] == "Metal5":
                    straps[round(y, 3)].append((min(x1, x2), max(x1, x2)))
        stacks = defaultdict(list)
        for (x, y), found in cuts.items():
            if all(pair in found for pair in stack_layers):
                stacks[y].append(x)
        for y, x1, x2 in sorted(set(rails)):
            rails_seen.add(y)
            if not any(a <= x1 + 1e-3 and b >= x2 - 1e-3 for a, b in straps[y]):
                bad.append(f"{net} rail at y={y} has no Metal5 strap over it")
                continue
            points = sorted(x for x in stacks[y] if x1 <= x <= x2)
            gaps = [b - a for a, b in zip([x1] + points, points + [x2])]
            ends = [gaps[0], gaps[-1]] if gaps else []
            if not points or max(gaps[1:-1] or [0]) > pitch * 1.01 or max(ends) > pitch:
                bad.append(f"{net} rail at y={y} joined by {len(points)} stacks, widest gap "
                           f"{max(gaps):.2f} um")
    missing = sorted(boundaries - rails_seen)
    report.check("rails_joined", not bad and not missing,
                 f"{len(rails_seen)} Metal1 rails, {len(bad)} not joined to Metal5 at {pitch} um, "
                 f"{len(missing)} row edges without a rail; {bad[:2]} {missing[:2]}")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="Exits 0 when every check passes, 1 when one fails and 2 when an input can't be read.")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, repeated")
    parser.add_argument("--limits", required=True, help="the level's limits TOML")
    parser.add_argument("--synth-area", required=True, help="cell and scan growth area of the synthesis")
    args = parser.parse_args()

    report = Report()
    try:
        config = read_config(args.config)
        masters, lef_vias = read_lef(args.lef)
        design = read_def(args.def_file)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        for master, *_ in design["components"].values():
            if master not in masters:
                raise InputError(f"cell {master} is in no LEF given")
        core = check_outline(report, config, design, masters, args.synth_area)
        check_keepouts(report, design, masters, core)
        check_pins(report, config, design)
        check_macros(report, config, design, masters)
        check_chains(report, config, design, masters)
        check_layers(report, config, design, limits, lef_vias)
        check_rails(report, config, design, lef_vias)
    except (InputError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR cannot check: {type(error).__name__}: {error}")
        return 2
    print(f"{'FAIL' if report.failures else 'PASS'} floorplan: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
