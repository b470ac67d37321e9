#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
RELAY = re.compile(r"relay_q")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*((?:\{{[^}}]*\}})|[^()]*?)\s*\)", re.DOTALL)
PORT_RANGE = re.compile(rf"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})\s*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        items = [item.strip() for item in text[1:-1].split(",")]
        return [plain(item) for item in reversed(items) if item], True
    return ([plain(text)] if text else []), False


def read_netlist(path, modules):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.DOTALL):
        header, _, rest = body.partition(";")
        module = Module(plain(header.split("(")[0]))
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in ("input", "output", "inout"):
                found = PORT_RANGE.match(" ".join(statement.split()))
                if found:
                    direction, high, low, name = found.groups()
                    width = int(high) - int(low) + 1 if high is not None else 1
                    module.ports[plain(name)] = (direction, width)
                continue
            if first == "assign":
                target, _, source = statement[len("assign"):].partition("=")
                module.assigns.append((plain(target), plain(source)))
                continue
            if first in KEYWORDS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                continue
            cell, name, pins = found.groups()
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                connections[plain(pin)] = split_bits(net)
            module.instances.append((plain(cell), plain(name), connections))
        modules[module.name] = module


class Graph:
    """Driver of every net in one module."""

    def __init__(self, module, modules, lengths):
        self.module = module
        self.modules = modules
        self.lengths = lengths
        self.driver = {}
        self.flops = set()
        self.pins = {name: connections for _, name, connections in module.instances}
        for cell, name, connections in module.instances:
            for pin, (bits, bus) in connections.items():
                output = self.is_output(cell, pin)
                for index, net in enumerate(bits):
                    if output:
                        self.driver[net] = (cell, name, f"{pin}[{index}]" if bus else pin)
        for target, source in module.assigns:
            self.driver[target] = ("assign", source, "")

    def is_output(self, cell, pin):
        sub = self.modules.get(cell)
        if sub is not None:
            return sub.ports.get(pin, ("input", 1))[0] == "output"
        return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI") or pin.startswith("A_DOUT")

    def net_of(self, instance, pin):
        base, _, index = pin.partition("[")
        bits = self.pins[instance].get(base, ([], False))[0]
        position = int(index[:-1]) if index else 0
        return bits[position] if position < len(bits) else None

    def walk_back(self, port):
        """Follows a scan output back to the port that feeds it. Returns flops, inversions, start, relays."""
        net = port
        count = 0
        inverted = False
        relays = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("scan_in[") and net in self.port_bits():
                return count, inverted, net, relays
            if net not in self.driver:
                return count, inverted, f"undriven net {net}", relays
            cell, name, pin = self.driver[net]
            if cell == "assign":
                net = name
                continue
            if SCAN_FLOP.fullmatch(cell):
                count += 1
                self.flops.add(name)
                relays += bool(RELAY.search(name))
                net = self.net_of(name, "SCD")
                if pin == "Q_N":
                    inverted = not inverted
            elif INVERTER.fullmatch(cell):
                inverted = not inverted
                net = self.net_of(name, "A")
            elif BUFFER.fullmatch(cell):
                net = self.net_of(name, "A")
            elif cell in self.lengths and pin.startswith("scan_out["):
                chain = int(pin[len("scan_out["):-1])
                length, block_inverted, block_relays = self.lengths[cell][chain]
                count += length
                relays += block_relays
                inverted ^= block_inverted
                net = self.net_of(name, f"scan_in[{chain}]")
            else:
                return count, inverted, f"{cell} {name}/{pin}", relays
            if net is None:
                return count, inverted, "unconnected scan input", relays
        return count, inverted, "loop", relays

    def port_bits(self):
        bits = set()
        for name, (direction, width) in self.module.ports.items():
            if width == 1:
                bits.add(name)
            for index in range(width):
                bits.add(f"{name}[{index}]")
        return bits


def chain_lengths(module_name, modules, lengths, report, spares=()):
    module = modules[module_name]
    graph = Graph(module, modules, lengths)
    chains = module.ports["scan_out"][1]
    result = []
    for chain in range(chains):
        count, inverted, start, relays = graph.walk_back(f"scan_out[{chain}]")
        result.append((count, inverted, relays))
        report.append((module_name, chain, count, inverted, relays, start))

    # spare flops stay off the chains until a metal-only change wires them in
    scan_flops = 0
    spare_flops = 0
    for cell, name, _ in module.instances:
        if SCAN_FLOP.fullmatch(cell):
            if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in spares):
                spare_flops += 1
            else:
                scan_flops += 1
    print(f"chains: {module_name} has {scan_flops} scan flops, {len(graph.flops)} of them on its chains, "
          f"and {spare_flops} spare flops")
    return result, scan_flops - len(graph.flops)


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths traced from each scan_out back to its scan_in")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--first-chain", type=int, default=0, help="lowest chain that the bench shifts")
    parser.add_argument("--header", required=True, help="SystemVerilog include written for the bench")
    parser.add_argument("--boxes", required=True, help="empty modules written for blocks without a netlist")
    parser.add_argument("--spare", action="append", default=[], help="instance pattern of spare flops, left off the chains")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.top not in modules:
        print(f"chains: module {arguments.top} not found")
        return 2

    # blocks first, so that the top counts their chains
    report = []
    lengths = {}
    unchained = 0
    for name, module in modules.items():
        if name != arguments.top and "scan_out" in module.ports:
            lengths[name], missing = chain_lengths(name, modules, lengths, report)
            unchained += missing
    top, missing = chain_lengths(arguments.top, modules, lengths, report, arguments.spare)
    unchained += missing

    boxes = sorted({cell for cell, _, connections in modules[arguments.top].instances
                    if "scan_in" in connections and cell not in modules})
    if boxes:
        print(f"chains: {', '.join(boxes)} not linked, chains below {arguments.first_chain} are not shifted")

    # a block without a netlist stays a box whose pins all read as inputs and drive nothing
    with open(arguments.boxes, "w") as handle:
        for box in boxes:
            widths = {}
            for cell, _, connections in modules[arguments.top].instances:
                if cell == box:
                    for pin, (bits, bus) in connections.items():
                        widths[pin] = max(widths.get(pin, 0), len(bits) if bus else 1)
            ports = ", ".join(f"input wire [{width - 1}:0] {pin}" for pin, width in sorted(widths.items()))
            handle.write(f"module {box} ({ports});\nendmodule\n")

    print(f"{'module':10} {'chain':>5} {'flops':>6} {'relays':>6}  start")
    problems = []
    for name, chain, count, inverted, relays, start in report:
        note = " inverted" if inverted else ""
        print(f"{name:10} {chain:5d} {count:6d} {relays:6d}  {start}{note}")
        if start != f"scan_in[{chain}]" and (name != arguments.top or chain >= arguments.first_chain):
            problems.append(f"{name} chain {chain} starts at {start}")
    if unchained:
        problems.append(f"{unchained} scan flops on no chain")

    with open(arguments.header, "w") as handle:
        handle.write(f"localparam int FIRST_CHAIN = {arguments.first_chain};\n")
        handle.write(f"localparam int CHAINS = {len(top)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(item[0]) for item in top) + "};\n")
        handle.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(item[1])) for item in top) + "};\n")
        handle.write("localparam int RELAYS [CHAINS] = '{" + ", ".join(str(item[2]) for item in top) + "};\n")
    for problem in problems:
        print(f"chains: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
