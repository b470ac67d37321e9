#!/usr/bin/env python3
"""Holds a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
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
    tech = {"sites": {}, "grid": None}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            pin_boxes = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                rects = [[float(value) for value in rect]
                         for rect in re.findall(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", pin.group(2))]
                if rects and re.search(r"USE SIGNAL", pin.group(2)):
                    pin_boxes[pin.group(1)] = [min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                                               max(rect[2] for rect in rects), max(rect[3] for rect in rects)]
            if not size or not kind:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
                "pin_boxes": pin_boxes,
            }
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                tech["sites"][match.group(1)] = (float(size.group(1)), float(size.group(2)))
        grid = re.search(r"^MANUFACTURINGGRID ([\d.]+)", text, re.M)
        if grid:
            tech["grid"] = float(grid.group(1))
        # LEF keywords are case-blind, and the kit writes its fixed vias as "Via  NAME"
        for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END\s+\1\b", text, re.S | re.M | re.I):
            vias[match.group(1)] = re.findall(r"LAYER\s+(\S+)\s*;", match.group(0), re.I)
    return masters, vias, tech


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
    design["sites"] = set()
    for row in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["sites"].add(row.group(1))
        x, y, count, step = (int(value) for value in row.groups()[1:])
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


def check_pins(report, config, design, sides=None):
    die = design["die"]
    if sides is None:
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


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    continue
                direction = masters[design["components"][instance][0]]["pins"].get(pin)
                if direction == "INPUT":
                    self.loads[net].append((instance, pin))
                elif direction == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.design["components"][instance][0]

    def follow(self, net, wanted_pin):
        """Endpoints of one pin name reachable from a net through buffers and inverters, with parity."""
        found = []
        stack = [(net, 0)]
        seen = {}
        while stack:
            current, parity = stack.pop()
            if current in seen:
                raise InputError(f"loop of buffers at net {current}")
            seen[current] = parity
            for instance, pin in self.loads[current]:
                master = self.master(instance)
                if pin == wanted_pin:
                    found.append((instance, parity))
                elif re.match(r"sg13g2_(buf|dlygate)", master):
                    output = self.pin_net.get((instance, "X"))
                    if output:
                        stack.append((output, parity))
                elif re.match(r"sg13g2_inv_", master):
                    output = self.pin_net.get((instance, "Y"))
                    if output:
                        stack.append((output, parity ^ 1))
        return found, seen

    def clock_port(self, flop):
        """The port behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for instance, pin in self.design["nets"][net] if instance == "PIN"]
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            net = self.pin_net.get((instance, "CLK"), self.pin_net.get((instance, "A")))
        return None

    def trace_chain(self, chain, chained, blocks=(), passages=None):
        """Flops from scan_in[chain] to scan_out[chain] along SCD and Q, and the first fault met.

        A chain may pass through one of the given blocks, from its scan_in[i] to its scan_out[i];
        the block and i are then kept in passages[chain]."""
        scan_in = self.design["pins"].get(f"scan_in[{chain}]")
        scan_out = self.design["pins"].get(f"scan_out[{chain}]")
        if not scan_in or not scan_out:
            return None, f"chain {chain} has no scan ports"
        net = scan_in["net"]
        parity = 0
        flops = []
        while True:
            found, reached = self.follow(net, "SCD")
            entries = [(instance, pin) for current in reached for instance, pin in self.loads[current]
                       if instance in blocks and re.fullmatch(r"scan_in\[\d+\]", pin)]
            if not found and len(entries) == 1 and passages is not None and chain not in passages:
                instance, pin = entries[0]
                index = int(pin[len("scan_in["):-1])
                passages[chain] = (instance, index)
                net = self.pin_net.get((instance, f"scan_out[{index}]"))
                if net is None:
                    return flops, f"chain {chain} stops at {instance}/scan_out[{index}]"
                continue
            if not found:
                if scan_out["net"] not in reached:
                    return flops, f"chain {chain} ends at net {net}, not at scan_out[{chain}]"
                if parity:
                    return flops, f"chain {chain} arrives inverted"
                return flops, None
            if len(found) > 1:
                return flops, f"chain {chain} forks at net {net}"
            flop, step = found[0]
            parity ^= step
            if flop in chained:
                return flops, f"chain {chain} meets {flop} twice"
            chained.add(flop)
            flops.append(flop)
            net = self.pin_net.get((flop, "Q"))
            if net is None:
                return flops, f"chain {chain} stops at {flop}, whose Q drives nothing"


def scan_flop_check(report, design):
    scan_flops = {name for name, entry in design["components"].items() if entry[0].startswith("sg13g2_sdf")}
    plain_flops = [name for name, entry in design["components"].items() if re.match(r"sg13g2_df", entry[0])]
    report.check("scan_flops", not plain_flops and scan_flops,
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan {plain_flops[:3]}")
    return scan_flops


def check_chains(report, config, design, masters):
    netlist = Netlist(design, masters)
    scan_flops = scan_flop_check(report, design)

    chains = int(config["SCAN_CHAINS"])
    chained = set()
    lengths = []
    problems = []
    for chain in range(chains):
        flops, problem = netlist.trace_chain(chain, chained)
        if problem:
            problems.append(problem)
        if flops is not None:
            lengths.append(len(flops))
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
    found, reached = netlist.follow(enable["net"], "SCE")
    inverted = [flop for flop, parity in found if parity]
    widest = max(len(netlist.loads[net]) for net in reached)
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


TOP_PIN_SIDES = {
    "east": "drv_* laser_trig",
    "west": "ld_* apb_* pclk presetn",
    "south": "clk rst_n scan_* test_mode",
    "north": "",
}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270"}

# The feed registers in the read channel drive the tile's west pins across this gap.
SRAM_TILE_GAP = 100.0


def orientation(name):
    return ORIENTATIONS.get(name, name)


def footprint(design, masters, name):
    master, _, x, y, orient = design["components"][name]
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) \
        * max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(box[0] <= x1 and box[2] >= x2 and box[1] <= y1 and box[3] >= y2 for box in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def top_macros(design, masters):
    tiles = {}
    srams = {}
    for name, (master, *_) in design["components"].items():
        if masters[master]["class"] != "BLOCK":
            continue
        tile = re.fullmatch(r"u_tile(\d+)", name)
        sram = re.match(r"u_sram_b(\d)_k(\d)(?:[./]|$)", name)
        if tile:
            tiles[int(tile.group(1))] = name
        elif sram:
            srams[(int(sram.group(1)), int(sram.group(2)))] = name
    if not tiles or not srams:
        raise InputError(f"DEF holds {len(tiles)} tiles and {len(srams)} SRAMs")
    return tiles, srams


def row_box(design, tech):
    if len(design["sites"]) != 1 or next(iter(design["sites"])) not in tech["sites"]:
        raise InputError(f"rows on sites {sorted(design['sites'])}, expected one site defined in the LEF")
    site_width, row_height = tech["sites"][next(iter(design["sites"]))]
    rows = design["rows"]
    box = [min(row[0] for row in rows), min(row[1] for row in rows),
           max(row[2] for row in rows), max(row[1] for row in rows) + row_height]
    return box, site_width, row_height


def check_top_outline(report, config, design, masters, tech, synth_area):
    core, site_width, row_height = row_box(design, tech)
    tiles, srams = top_macros(design, masters)
    tile = masters[design["components"][tiles[min(tiles)]][0]]
    sram = masters[design["components"][srams[min(srams)]][0]]
    utilization = float(config["TOP_UTILIZATION"])
    aspect = float(config["TOP_ASPECT"])
    halo = float(config["SRAM_HALO"])
    margin = float(config["CORE_MARGIN"])

    # outline derived as the floorplan derives it
    cell_area = sum(float(value) for value in open(synth_area).read().split())
    halo_area = len(srams) * (sram["width"] + 2 * halo) * (sram["height"] + 2 * halo)
    tile_area = len(tiles) * tile["width"] * tile["height"]
    core_area = tile_area + (cell_area + halo_area) / utilization
    derived_width = math.ceil(math.sqrt(aspect * core_area) / site_width - 1e-9) * site_width
    derived_height = math.ceil(core_area / derived_width / row_height - 1e-9) * row_height
    margin_x = math.ceil(margin / site_width - 1e-9) * site_width
    margin_y = math.ceil(margin / row_height - 1e-9) * row_height

    # The synthesis report's area and that of the netlist read by the floorplan differ by a few
    # hundred um2, which can move the derived core by one site or one row.
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    expected_die = [0.0, 0.0, core[2] + margin_x, core[3] + margin_y]
    # a later release keeps the released core, and the utilization check below bounds its density
    kept = config.get("TOP_CORE_SIZE", "").split()
    if kept:
        width, height = (float(value) for value in kept)
        source = f"the released {width:.2f} x {height:.2f} um kept (the rule derives {derived_width:.2f} x " \
            f"{derived_height:.2f} um from {cell_area:.0f} um2 of cells)"
    else:
        width, height = derived_width, derived_height
        source = f"derived {width:.2f} x {height:.2f} um from {cell_area:.0f} um2 of cells"
    slack_x, slack_y = (0.0, 0.0) if kept else (site_width, row_height)
    passed = abs(core[0] - margin_x) < 1e-3 and abs(core[1] - margin_y) < 1e-3 \
        and all(abs(a - b) < 1e-3 for a, b in zip(die, expected_die)) \
        and abs(core_width - width) <= slack_x + 1e-3 and abs(core_height - height) <= slack_y + 1e-3
    report.check("outline", passed,
                 f"core {core_width:.2f} x {core_height:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), {source}; "
                 f"die {die[2]:.2f} x {die[3]:.2f} um, margins {margin_x:.2f} and {margin_y:.2f} um")

    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    core_ratio = core_width / core_height
    report.check("aspect", all(abs(ratio / aspect - 1) <= 0.01 for ratio in (die_ratio, core_ratio)),
                 f"die {die_ratio:.4f}:1 and core {core_ratio:.4f}:1 east to west, target {aspect}:1 within 1%")
    return core


def check_top_utilization(report, config, design, masters, core):
    tiles, srams = top_macros(design, masters)
    halo = float(config["SRAM_HALO"])
    target = 100.0 * float(config["TOP_UTILIZATION"])
    cells = sum(masters[master]["width"] * masters[master]["height"]
                for master, *_ in design["components"].values()
                if masters[master]["class"] == "CORE" and not re.search(r"fill|decap", master))
    halo_boxes = []
    for name in srams.values():
        box = grown(footprint(design, masters, name), halo)
        halo_boxes.append([max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])])
    blocked = union_area(halo_boxes)
    counted = sum((box[2] - box[0]) * (box[3] - box[1]) for box in halo_boxes)
    free = (core[2] - core[0]) * (core[3] - core[1]) \
        - sum(overlap(footprint(design, masters, name), core) for name in tiles.values())
    figure = 100.0 * (cells + blocked) / free
    report.check("utilization", figure <= target + 8.0,
                 f"own cells {cells:.0f} um2 and SRAMs with halos {blocked:.0f} um2 take {figure:.1f}% of the "
                 f"{free:.0f} um2 outside the tiles ({100.0 * (cells + counted) / free:.1f}% with overlapping "
                 f"halos counted twice), target {target:.0f}%, at most {target + 8.0:.0f}%")


def check_top_macros(report, config, design, masters, tech, core):
    tiles, srams = top_macros(design, masters)
    halo = float(config["SRAM_HALO"])
    channel = float(config["TILE_CHANNEL"])
    grid = tech["grid"]
    if not grid:
        raise InputError("no MANUFACTURINGGRID in the LEF")
    expected_tiles = range(4)
    expected_srams = [(buffer, k) for k in expected_tiles for buffer in (0, 1)]

    missing = [f"u_tile{k}" for k in expected_tiles if k not in tiles] \
        + [f"u_sram_b{buffer}_k{k}" for buffer, k in expected_srams if (buffer, k) not in srams]
    extra = [name for name, (master, *_) in design["components"].items()
             if masters[master]["class"] == "BLOCK" and name not in tiles.values() and name not in srams.values()]
    wrong = []
    for name in list(tiles.values()) + list(srams.values()):
        _, status, x, y, _ = design["components"][name]
        box = footprint(design, masters, name)
        if status != "FIXED":
            wrong.append(f"{name} {status}")
        elif box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            wrong.append(f"{name} outside the core")
        elif any(abs(value / grid - round(value / grid)) > 1e-6 for value in (x, y)):
            wrong.append(f"{name} at ({x}, {y}) off the {grid} um grid")
    report.check("macros_placed", not missing and not extra and not wrong,
                 f"{len(tiles)} tiles and {len(srams)} SRAMs, {len(missing)} missing {missing[:3]}, "
                 f"{len(extra)} other macros {extra[:3]}, {len(wrong)} not fixed in the core on the grid {wrong[:3]}")

    wanted = {name: "R0" for name in tiles.values()}
    wanted.update({name: "R0" if buffer == 0 else "MX" for (buffer, _), name in srams.items()})
    off = [f"{name} {orientation(design['components'][name][4])}, wanted {orient}"
           for name, orient in wanted.items() if orientation(design["components"][name][4]) != orient]
    report.check("macro_orientation", not off,
                 f"tiles at R0, buffer 0 SRAMs at R0, buffer 1 SRAMs at MX, {len(off)} off {off[:3]}")

    # Signal pins of a pair face each other across the read channel.
    def pin_side(name):
        master, _, _, _, orient = design["components"][name]
        boxes = masters[master]["pin_boxes"].values()
        if not boxes:
            raise InputError(f"{master} has no signal pins in the LEF")
        centre = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        if orient in ("FS", "S"):
            centre = masters[master]["height"] - centre
        return "south" if centre < masters[master]["height"] / 2 else "north"

    faults = []
    for k in expected_tiles:
        if k not in tiles or (0, k) not in srams or (1, k) not in srams:
            continue
        tile = footprint(design, masters, tiles[k])
        upper = footprint(design, masters, srams[(0, k)])
        lower = footprint(design, masters, srams[(1, k)])
        stripe = [tile[1] - channel / 2, tile[3] + channel / 2]
        gap = tile[0] - max(upper[2], lower[2])
        if upper[1] < lower[3]:
            faults.append(f"pair {k}: buffer 0 SRAM not above buffer 1")
        if pin_side(srams[(0, k)]) != "south" or pin_side(srams[(1, k)]) != "north":
            faults.append(f"pair {k}: pins face {pin_side(srams[(0, k)])} and {pin_side(srams[(1, k)])}")
        if abs(upper[0] - lower[0]) > 1e-3:
            faults.append(f"pair {k}: SRAMs not aligned ({upper[0]}, {lower[0]})")
        if lower[1] < stripe[0] - 1e-3 or upper[3] > stripe[1] + 1e-3:
            faults.append(f"pair {k}: {lower[1]:.2f} to {upper[3]:.2f} outside stripe {stripe[0]:.2f} to {stripe[1]:.2f}")
        if not halo - 1e-3 <= gap <= SRAM_TILE_GAP:
            faults.append(f"pair {k}: {gap:.2f} um west of u_tile{k}, wanted {halo:.0f} to {SRAM_TILE_GAP:.0f}")
    report.check("sram_pairs", not faults,
                 f"each pair beside the west edge of its tile's stripe, buffer 0 above with pins facing "
                 f"buffer 1; {len(faults)} faults {faults[:3]}")


def check_row_outline(report, config, design, masters, tech, synth_area):
    """The 128 x 64 part: the row of two SRAM columns fixes the width, 62% the height."""
    core, site_width, row_height = row_box(design, tech)
    tiles, srams = top_macros(design, masters)
    tile = masters[design["components"][tiles[min(tiles)]][0]]
    sram = masters[design["components"][srams[min(srams)]][0]]
    utilization = float(config["TOP_UTILIZATION"])
    aspect = float(config["TOP_ASPECT"])
    tolerance = float(config["TOP_ASPECT_TOLERANCE"])
    halo = float(config["SRAM_HALO"])
    margin = float(config["CORE_MARGIN"])

    # the row: west band, two SRAMs with halos, the gap of two halos, the tile and the merge column
    cell_area = sum(float(value) for value in open(synth_area).read().split())
    halo_area = len(srams) * (sram["width"] + 2 * halo) * (sram["height"] + 2 * halo)
    tile_area = len(tiles) * tile["width"] * tile["height"]
    core_area = tile_area + (cell_area + halo_area) / utilization
    row = float(config["WEST_BAND"]) + 2 * (sram["width"] + 2 * halo) + 2 * halo + tile["width"] \
        + float(config["MERGE_COLUMN"])
    width = math.ceil(row / site_width - 1e-9) * site_width
    height = math.ceil(core_area / width / row_height - 1e-9) * row_height
    margin_x = math.ceil(margin / site_width - 1e-9) * site_width
    margin_y = math.ceil(margin / row_height - 1e-9) * row_height

    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    expected_die = [0.0, 0.0, core[2] + margin_x, core[3] + margin_y]
    passed = abs(core[0] - margin_x) < 1e-3 and abs(core[1] - margin_y) < 1e-3 \
        and all(abs(a - b) < 1e-3 for a, b in zip(die, expected_die)) \
        and abs(core_width - width) <= 1e-3 and abs(core_height - height) <= row_height + 1e-3
    report.check("outline", passed,
                 f"core {core_width:.2f} x {core_height:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), the row "
                 f"{width:.2f} um wide and {height:.2f} um high for {cell_area:.0f} um2 of cells at "
                 f"{100 * utilization:.0f}%; die {die[2]:.2f} x {die[3]:.2f} um, margins {margin_x:.2f} and {margin_y:.2f} um")

    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    core_ratio = core_width / core_height
    report.check("aspect", all(abs(ratio - aspect) <= tolerance for ratio in (die_ratio, core_ratio)),
                 f"die {die_ratio:.4f}:1 and core {core_ratio:.4f}:1 east to west, target {aspect}:1 "
                 f"within {tolerance}")
    return core


def check_row_macros(report, config, design, masters, tech, core):
    """The 128 x 64 part: each row's SRAM pair side by side above its read channel, west of the tile."""
    tiles, srams = top_macros(design, masters)
    halo = float(config["SRAM_HALO"])
    channel = float(config["TILE_CHANNEL"])
    grid = tech["grid"]
    if not grid:
        raise InputError("no MANUFACTURINGGRID in the LEF")
    _, site_width, row_height = row_box(design, tech)
    expected_tiles = range(4)
    expected_srams = [(buffer, k) for k in expected_tiles for buffer in (0, 1)]

    missing = [f"u_tile{k}" for k in expected_tiles if k not in tiles] \
        + [f"u_sram_b{buffer}_k{k}" for buffer, k in expected_srams if (buffer, k) not in srams]
    extra = [name for name, (master, *_) in design["components"].items()
             if masters[master]["class"] == "BLOCK" and name not in tiles.values() and name not in srams.values()]
    wrong = []
    for name in list(tiles.values()) + list(srams.values()):
        _, status, x, y, _ = design["components"][name]
        box = footprint(design, masters, name)
        if status != "FIXED":
            wrong.append(f"{name} {status}")
        elif box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            wrong.append(f"{name} outside the core")
        elif any(abs(value / grid - round(value / grid)) > 1e-6 for value in (x, y)):
            wrong.append(f"{name} at ({x}, {y}) off the {grid} um grid")
    report.check("macros_placed", not missing and not extra and not wrong,
                 f"{len(tiles)} tiles and {len(srams)} SRAMs, {len(missing)} missing {missing[:3]}, "
                 f"{len(extra)} other macros {extra[:3]}, {len(wrong)} not fixed in the core on the grid {wrong[:3]}")

    wanted = {name: "R0" for name in list(tiles.values()) + list(srams.values())}
    off = [f"{name} {orientation(design['components'][name][4])}, wanted {orient}"
           for name, orient in wanted.items() if orientation(design["components"][name][4]) != orient]
    report.check("macro_orientation", not off, f"tiles and SRAMs at R0, {len(off)} off {off[:3]}")

    def pins_south(name):
        master = design["components"][name][0]
        boxes = masters[master]["pin_boxes"].values()
        if not boxes:
            raise InputError(f"{master} has no signal pins in the LEF")
        return sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes) < masters[master]["height"] / 2

    faults = []
    for k in expected_tiles:
        if k not in tiles or (0, k) not in srams or (1, k) not in srams:
            continue
        tile = footprint(design, masters, tiles[k])
        west = footprint(design, masters, srams[(0, k)])
        east = footprint(design, masters, srams[(1, k)])
        stripe = [tile[1] - channel / 2, tile[3] + channel / 2]
        read_channel = west[1] - halo - (stripe[0] + (halo if k < 3 else 0.0))
        gap = tile[0] - east[2]
        if not (pins_south(srams[(0, k)]) and pins_south(srams[(1, k)])):
            faults.append(f"row {k}: SRAM pins not on the south edge")
        if abs(west[1] - east[1]) > 1e-3:
            faults.append(f"row {k}: SRAMs not level ({west[1]}, {east[1]})")
        if not 2 * halo - 1e-3 <= east[0] - west[2] <= 2 * halo + site_width + 1e-3:
            faults.append(f"row {k}: buffer 1 SRAM {east[0] - west[2]:.2f} um east of buffer 0, wanted {2 * halo:.0f} "
                          f"to {2 * halo + site_width:.2f}")
        if west[1] - halo < stripe[0] - 1e-3 or west[3] + halo > stripe[1] + 1e-3:
            faults.append(f"row {k}: SRAMs with halos {west[1] - halo:.2f} to {west[3] + halo:.2f} outside stripe "
                          f"{stripe[0]:.2f} to {stripe[1]:.2f}")
        if read_channel < 2 * row_height - 1e-3:
            faults.append(f"row {k}: read channel {read_channel:.2f} um, less than two rows")
        if not 2 * halo - 1e-3 <= gap <= SRAM_TILE_GAP:
            faults.append(f"row {k}: {gap:.2f} um west of u_tile{k}, wanted {2 * halo:.0f} to {SRAM_TILE_GAP:.0f}")
    report.check("sram_rows", not faults,
                 f"each row's SRAMs side by side in its tile's stripe, buffer 0 west, pins south over the "
                 f"read channel; {len(faults)} faults {faults[:3]}")


def check_halos(report, config, design, masters):
    _, srams = top_macros(design, masters)
    halo = float(config["SRAM_HALO"])
    keepouts = [(name, grown(footprint(design, masters, name), halo)) for name in srams.values()]
    inside = []
    for name, (master, status, *_) in design["components"].items():
        if masters[master]["class"] == "BLOCK" or status == "UNPLACED":
            continue
        box = footprint(design, masters, name)
        for sram, keepout in keepouts:
            if overlap(box, keepout) > 1e-6:
                inside.append(f"{name} by {sram}")
    report.check("halo_keepouts", not inside,
                 f"{len(inside)} standard cells inside the {halo:.0f} um SRAM halos {inside[:3]}")


def check_channels(report, config, design, masters):
    tiles, _ = top_macros(design, masters)
    limit = float(config["TILE_CHANNEL"])
    boxes = [footprint(design, masters, tiles[k]) for k in sorted(tiles)]
    gaps = [upper[1] - lower[3] for upper, lower in zip(boxes, boxes[1:])]
    aligned = all(abs(box[0] - boxes[0][0]) < 1e-3 for box in boxes)
    report.check("channels", aligned and all(0 < gap <= limit + 1e-3 for gap in gaps),
                 f"tiles {sorted(tiles)} from north to south, {'' if aligned else 'not '}aligned, "
                 f"channels {[round(gap, 2) for gap in gaps]} um, at most {limit:.0f} um")


def check_drive_pins(report, design):
    die = design["die"]
    third = (die[3] - die[1]) / 3
    east = {name: pin for name, pin in design["pins"].items()
            if (name.startswith("drv_") or name == "laser_trig") and pin["box"]}
    outside = [name for name, pin in east.items()
               if pin["box"][1] < die[1] + third - 1e-3 or pin["box"][3] > die[1] + 2 * third + 1e-3]
    report.check("pin_drive_third", east and not outside,
                 f"{len(east)} drive-line and trigger pins, {len(outside)} outside the middle third of the east "
                 f"edge ({die[1] + third:.2f} to {die[1] + 2 * third:.2f} um) {outside[:3]}")

    slots = len([name for name in design["pins"] if name.startswith("drv_slot_valid[")])
    spans = []
    for slot in range(slots):
        members = [f"drv_slot_valid[{slot}]"]
        for field in ("drv_slot_time", "drv_slot_src"):
            width = len([name for name in design["pins"] if name.startswith(field + "[")]) // slots
            members += [f"{field}[{bit}]" for bit in range(slot * width, (slot + 1) * width)]
        boxes = [design["pins"][name]["box"] for name in members if name in design["pins"]]
        if len(boxes) != len(members) or None in boxes:
            raise InputError(f"drive-line slot {slot} lacks placed pins")
        spans.append((min(box[1] for box in boxes), max(box[3] for box in boxes)))
    rising = all(low[1] < high[0] for low, high in zip(spans, spans[1:]))
    falling = all(high[1] < low[0] for low, high in zip(spans, spans[1:]))
    report.check("pin_slot_order", slots and (rising or falling),
                 f"{slots} slots, each slot's pins together and "
                 f"{'south to north' if rising else 'north to south' if falling else 'out of order'}")


def sync_first_stages(design, rtl):
    names = set()
    for path in sorted(glob.glob(f"{rtl}/*.sv")):
        with open(path) as handle:
            names.update(re.findall(r"^\s*pse_sync\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", handle.read(), re.M | re.S))
    if not names:
        raise InputError(f"no pse_sync instance in {rtl}")
    pattern = re.compile(rf"(?:^|\.)(?:{'|'.join(sorted(names))})\.stage1(?:\$|\[|$)")
    return {name for name, (master, *_) in design["components"].items()
            if re.match(r"sg13g2_s?df", master) and pattern.search(name)}


def check_top_chains(report, config, design, masters, rtl):
    netlist = Netlist(design, masters)
    scan_flops = scan_flop_check(report, design)
    tiles, _ = top_macros(design, masters)

    # top chains by clock domain, those through a tile with the tile's chain in the middle
    pairs = config["SCAN_CHAIN_CLOCKS"].split()
    domains = {int(chain): clock for chain, clock in zip(pairs[::2], pairs[1::2])}
    first_stages = sync_first_stages(design, rtl)
    chained = set()
    passages = {}
    traces = {}
    for chain in sorted(domains):
        traces[chain] = netlist.trace_chain(chain, chained, set(tiles.values()), passages)

    # tile chain 4k+c through tile k's chain c, reached straight from its scan input port
    tile_master = masters[design["components"][tiles[min(tiles)]][0]]
    per_tile = len([pin for pin in tile_master["pins"] if pin.startswith("scan_in[")])
    faults = []
    for k in sorted(tiles):
        for index in range(per_tile):
            chain = k * per_tile + index
            scan_in = design["pins"].get(f"scan_in[{chain}]")
            if not scan_in:
                faults.append(f"chain {chain} has no scan ports")
                continue
            found, _ = netlist.follow(scan_in["net"], f"scan_in[{index}]")
            if found != [(tiles[k], 0)]:
                faults.append(f"scan_in[{chain}] reaches {found[:2]}, not {tiles[k]}/scan_in[{index}]")
            if passages.get(chain) != (tiles[k], index):
                faults.append(f"chain {chain} passes {passages.get(chain)}, not {tiles[k]} chain {index}")
    report.check("tile_chains", per_tile and not faults,
                 f"{len(tiles) * per_tile} tile chains, {len(faults)} faults {faults[:2]}")

    lengths = {}
    problems = []
    mixed = []
    ends = []
    for chain, clock in sorted(domains.items()):
        flops, problem = traces[chain]
        if problem:
            problems.append(problem)
        if not flops:
            continue
        lengths[chain] = len(flops)
        clocks = defaultdict(int)
        for flop in flops:
            clocks[netlist.clock_port(flop)] += 1
        if set(clocks) != {clock}:
            mixed.append(f"chain {chain} on {dict(clocks)}, wanted {clock}")
        if flops[-1] in first_stages:
            ends.append(f"chain {chain} ends on {flops[-1]}")
    # spare flops have their clock on a tie cell until a metal-only change uses them
    spares = {flop for flop in scan_flops - chained if flop.startswith("spare_")}
    missing = sorted(scan_flops - chained - spares)
    report.check("chains", not problems and not missing,
                 f"top chains {lengths}, {len(missing)} flops on no chain {missing[:2]}, "
                 f"{len(spares)} spare flops held off; {problems[:2]}")
    report.check("chain_clocks", lengths and not mixed,
                 f"chains {', '.join(f'{chain} on {clock}' for chain, clock in sorted(domains.items()))}; "
                 f"{len(mixed)} mixed {mixed[:2]}")
    report.check("chain_ends", lengths and not ends,
                 f"{len(first_stages)} synchronizer first stages, {len(ends)} chains ending on one {ends[:2]}")


def check_top(report, config, design, masters, tech, limits, lef_vias, args):
    if not args.rtl:
        raise InputError("the top's chain check needs --rtl")
    if config.get("DESIGN_NAME") == "pse_top_128x64":
        core = check_row_outline(report, config, design, masters, tech, args.synth_area)
    else:
        core = check_top_outline(report, config, design, masters, tech, args.synth_area)
    check_top_utilization(report, config, design, masters, core)
    check_keepouts(report, design, masters, core)
    if config.get("DESIGN_NAME") == "pse_top_128x64":
        check_row_macros(report, config, design, masters, tech, core)
    else:
        check_top_macros(report, config, design, masters, tech, core)
    check_halos(report, config, design, masters)
    check_channels(report, config, design, masters)
    check_pins(report, config, design, TOP_PIN_SIDES)
    check_drive_pins(report, design)
    check_top_chains(report, config, design, masters, args.rtl)
    check_layers(report, config, design, limits, lef_vias)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="Exits 0 when every check passes, 1 when one fails and 2 when an input can't be read.")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, repeated")
    parser.add_argument("--limits", required=True, help="the level's limits TOML")
    parser.add_argument("--synth-area", required=True, help="cell and scan growth area of the synthesis")
    parser.add_argument("--rtl", help="RTL directory, where the top's synchronizer instances are found")
    args = parser.parse_args()

    report = Report()
    try:
        config = read_config(args.config)
        masters, lef_vias, tech = read_lef(args.lef)
        design = read_def(args.def_file)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        for master, *_ in design["components"].values():
            if master not in masters:
                raise InputError(f"cell {master} is in no LEF given")
        if config.get("DESIGN_NAME") in ("pse_top", "pse_top_128x64"):
            check_top(report, config, design, masters, tech, limits, lef_vias, args)
        else:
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
