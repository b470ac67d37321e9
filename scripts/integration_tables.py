#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BUILD = os.path.join(ROOT, "build")
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
EDGE_ORDER = ["west", "south", "east", "north"]
SUPPLIES = ("VDD", "VSS")

# LEF statements that the abstract may hold; anything else stops the script
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "SIZE",
                "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS", "END"}
ANTENNA = re.compile(r"^ANTENNA\w+$")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class TableError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number):
    if not re.fullmatch(NUMBER, text):
        raise TableError(f"{path}:{line_number}: '{text}' is not a number")
    return float(text)


# abstract LEF: die size and one rectangle list a pin

def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword not in LEF_KEYWORDS and not ANTENNA.match(keyword):
            raise TableError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
        if keyword == "SIZE":
            if len(words) < 5 or words[2] != "BY":
                raise TableError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            size = (number(words[1], path, line_number), number(words[3], path, line_number))
        elif keyword == "PIN":
            if len(words) != 2:
                raise TableError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            pins[words[1]] = pin
            layer = None
        elif keyword == "OBS":
            pin = None
            layer = None
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and pin is not None:
            if len(words) < 6 or layer is None:
                raise TableError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            box = tuple(number(word, path, line_number) for word in words[1:5])
            pin["shapes"].append((layer, box))
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
    if size is None:
        raise TableError(f"{path}: no SIZE statement")
    if not pins:
        raise TableError(f"{path}: no PIN found")
    for name, entry in pins.items():
        if not entry["shapes"]:
            raise TableError(f"{path}: pin {name} has no RECT")
    return size, pins


def pin_edge(name, box, size):
    x1, y1, x2, y2 = box
    width, height = size
    if x1 <= 0.0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    if y1 <= 0.0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    raise TableError(f"pin {name} at {box} lies on no edge of the {width} x {height} um outline")


def port_groups(pins, size):
    ports = {}
    for name, entry in pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        found = BIT.match(name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        layer, box = entry["shapes"][0]
        edge, position = pin_edge(name, box, size)
        ports.setdefault(base, []).append((bit, edge, layer, position, entry["direction"]))
    rows = []
    for base, bits in ports.items():
        edges = sorted({bit[1] for bit in bits})
        layers = sorted({bit[2] for bit in bits})
        if len(edges) != 1:
            raise TableError(f"port {base} has pins on more than one edge: {', '.join(edges)}")
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        positions = [bit[3] for bit in bits]
        if len(bits) == 1:
            order = ""
        elif all(b > a for a, b in zip(positions, positions[1:])):
            order = "rising with bit"
        elif all(b < a for a, b in zip(positions, positions[1:])):
            order = "falling with bit"
        else:
            order = "interleaved"
        if bits[0][0] is None:
            label = base
        else:
            label = f"{base}[{bits[-1][0]}:{bits[0][0]}]"
        rows.append({"edge": edges[0], "port": label, "bits": len(bits), "layer": ", ".join(layers),
                     "direction": bits[0][4].lower() if bits[0][4] else "", "low": min(positions),
                     "high": max(positions), "order": order})
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["low"]))
    return rows


def supply_rows(pins):
    rows = []
    for name in SUPPLIES:
        if name not in pins:
            raise TableError(f"the LEF has no supply pin {name}")
        shapes = pins[name]["shapes"]
        layers = sorted({layer for layer, _ in shapes})
        horizontal = [box for _, box in shapes if box[2] - box[0] > box[3] - box[1]]
        vertical = [box for _, box in shapes if box[2] - box[0] <= box[3] - box[1]]
        for direction, boxes in (("east-west", horizontal), ("north-south", vertical)):
            if not boxes:
                continue
            if direction == "east-west":
                widths = {round(box[3] - box[1], 3) for box in boxes}
                centers = sorted((box[1] + box[3]) / 2 for box in boxes)
                span = (min(box[0] for box in boxes), max(box[2] for box in boxes))
            else:
                widths = {round(box[2] - box[0], 3) for box in boxes}
                centers = sorted((box[0] + box[2]) / 2 for box in boxes)
                span = (min(box[1] for box in boxes), max(box[3] for box in boxes))
            pitches = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
            rows.append({"net": name, "layer": ", ".join(layers), "direction": direction, "straps": len(boxes),
                         "width": "/".join(f"{width:.2f}" for width in sorted(widths)),
                         "pitch": "/".join(f"{pitch:.2f}" for pitch in sorted(pitches)) if pitches else "",
                         "first": centers[0], "last": centers[-1], "span": span})
    return rows


# sign-off clock tables: 'sink <clock> <pin> <arrival>' and 'reference <clock> <pin> <arrival>'

def read_clock_table(path):
    sinks = {}
    references = {}
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] not in ("sink", "reference"):
            continue
        if len(fields) != 4 or not fields[1] or not fields[2]:
            raise TableError(f"{path}:{line_number}: cannot parse a {fields[0]} line")
        arrival = number(fields[3], path, line_number)
        if fields[0] == "sink":
            sinks.setdefault(fields[1], {})[fields[2]] = arrival
        else:
            references[fields[1]] = (fields[2], arrival)
    if not sinks:
        raise TableError(f"{path}: no clock sink lines")
    return sinks, references


def clock_rows(timing_dir):
    rows = []
    corner_sinks = {}
    for corner in CORNERS:
        sinks, references = read_clock_table(os.path.join(timing_dir, corner, "sta.tsv"))
        corner_sinks[corner] = sinks
        for clock in sorted(sinks):
            arrivals = list(sinks[clock].values())
            if clock not in references:
                raise TableError(f"{timing_dir}/{corner}: no reference register for clock {clock}")
            rows.append({"clock": clock, "corner": corner, "registers": len(arrivals), "earliest": min(arrivals),
                         "mean": statistics.fmean(arrivals), "latest": max(arrivals),
                         "reference": references[clock][1]})
    rows.sort(key=lambda row: (row["clock"], CORNERS.index(row["corner"])))
    return rows, corner_sinks


# scan chain reports: '<chain> <register>' a line, in shift order

def read_chains(path):
    chains = {}
    for line_number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise TableError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains:
        raise TableError(f"{path}: no scan chain")
    return chains


def chain_rows(top_chains, tile_chains, sinks, scan_bits, tiles=4):
    tile_count = len(tile_chains)
    if sorted(tile_chains) != list(range(tile_count)):
        raise TableError(f"the tile's chains are numbered {sorted(tile_chains)}, not 0 to {tile_count - 1}")
    through = tiles * tile_count
    if not set(top_chains) <= set(range(scan_bits)):
        raise TableError(f"the top's chains {sorted(top_chains)} exceed the LEF's {scan_bits} scan_in pins")
    if not set(range(through, scan_bits)) <= set(top_chains):
        raise TableError(f"chains {sorted(set(range(through, scan_bits)) - set(top_chains))} have no register")
    rows = []
    for chain in range(scan_bits):
        registers = top_chains.get(chain, [])
        clocks = set()
        for register in registers:
            pin = register + "/CLK"
            owner = [clock for clock, arrivals in sinks.items() if pin in arrivals]
            if not owner:
                raise TableError(f"chain {chain}: register {register} has no clock arrival in the sign-off tables")
            clocks.update(owner)
        if chain < through:
            tile, index = divmod(chain, tile_count)
            clocks.add("clk")
            count = len(tile_chains[index]) + len(registers)
            place = f"u_tile{tile} chain {index}, then {len(registers)} of the top"
        else:
            count = len(registers)
            place = "top"
        if len(clocks) != 1:
            raise TableError(f"chain {chain} holds registers of {sorted(clocks)}")
        rows.append({"chain": chain, "clock": clocks.pop(), "registers": count, "place": place})
    return rows


# output

def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return lines


def fragment(name, lines):
    return [f".. {name}-start", ""] + lines + ["", f".. {name}-end", ""]


def write_tables(out_path, sources, size, ports, supplies, clocks, chains):
    text = [".. Generated by scripts/integration_tables.py from " + ", ".join(sources) + ".",
            "   Edit the script or its inputs, not this file.", ""]

    text += fragment("outline", [f"The abstract is {size[0]:.2f} x {size[1]:.2f} um."])

    pin_rows = [[row["edge"], f"``{row['port']}``", row["direction"], row["bits"], row["layer"],
                 f"{row['low']:.2f}", f"{row['high']:.2f}" if row["bits"] > 1 else "", row["order"]] for row in ports]
    text += fragment("pins", list_table(["Edge", "Port", "Dir", "Pins", "Layer", "From (um)", "To (um)", "Order"],
                                        pin_rows, [8, 26, 7, 7, 9, 11, 11, 21]))

    supply_table = [[f"``{row['net']}``", row["layer"], row["direction"], row["straps"], row["width"], row["pitch"],
                     f"{row['first']:.2f} to {row['last']:.2f}", f"{row['span'][0]:.2f} to {row['span'][1]:.2f}"]
                    for row in supplies]
    text += fragment("supplies", list_table(["Net", "Layer", "Straps run", "Straps", "Width (um)", "Pitch (um)",
                                             "Centres (um)", "Length (um)"], supply_table,
                                            [8, 12, 12, 8, 11, 11, 19, 19]))

    clock_table = [[f"``{row['clock']}``", row["corner"], row["registers"], f"{row['earliest']:.3f}",
                    f"{row['mean']:.3f}", f"{row['latest']:.3f}", f"{row['reference']:.3f}"] for row in clocks]
    text += fragment("clocks", list_table(["Clock", "Corner", "Registers", "Earliest (ns)", "Mean (ns)",
                                           "Latest (ns)", "Port reference (ns)"], clock_table,
                                          [9, 20, 12, 14, 12, 13, 20]))

    chain_table = [[row["chain"], f"``{row['clock']}``", row["registers"], row["place"]] for row in chains]
    longest = {}
    for row in chains:
        longest[row["clock"]] = max(longest.get(row["clock"], 0), row["registers"])
    last = len(chains) - 1
    domains = " and ".join(f"{count} (``{clock}``)" for clock, count in sorted(longest.items()))
    summary = [f"The block has {len(chains)} chains on ``scan_in[{last}:0]`` and ``scan_out[{last}:0]``. The longest"
               f" chain holds {max(row['registers'] for row in chains)} registers, and the longest chain of each"
               f" domain holds {domains} registers."]
    text += fragment("chains", list_table(["Chain", "Clock", "Registers", "Registers of"], chain_table,
                                          [10, 12, 14, 64]) + [""] + summary)

    with open(out_path, "w") as out:
        out.write("\n".join(text))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the layout tables of the integration notes")
    parser.add_argument("--lef", default=os.path.join(BUILD, "handoff", "pse_top", "pse_top.lef"))
    parser.add_argument("--timing", default=os.path.join(BUILD, "signoff", "pse_top", "timing", "func"),
                        help="sign-off timing folder with one folder a corner")
    parser.add_argument("--top-chains",
                        default=os.path.join(BUILD, "pse_top", "reports", "ihp-sg13g2", "pse_top", "base",
                                             "scan_chains.txt"))
    parser.add_argument("--tile-chains",
                        default=os.path.join(BUILD, "pse_tile", "reports", "ihp-sg13g2", "pse_tile", "base",
                                             "scan_chains.txt"))
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "integration_tables.rst"))
    options = parser.parse_args(arguments)

    size, pins = read_lef(options.lef)
    ports = port_groups(pins, size)
    supplies = supply_rows(pins)
    clocks, corner_sinks = clock_rows(options.timing)
    scan_bits = sum(row["bits"] for row in ports if row["port"].startswith("scan_in"))
    chains = chain_rows(read_chains(options.top_chains), read_chains(options.tile_chains),
                        corner_sinks[CORNERS[0]], scan_bits)

    sources = [os.path.relpath(path, ROOT) for path in (options.lef, options.timing, options.top_chains,
                                                         options.tile_chains)]
    write_tables(options.out, sources, size, ports, supplies, clocks, chains)
    print(f"integration_tables: {len(ports)} ports, {len(supplies)} supply rows, {len(clocks)} clock rows, "
          f"{len(chains)} chains -> {os.path.relpath(options.out, ROOT)}")


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"integration_tables: error: {error}", file=sys.stderr)
        sys.exit(1)
