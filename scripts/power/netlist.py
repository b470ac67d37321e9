import collections
import re
from pathlib import Path


# the unit of a clock gate is the unit of its registers under this prefix
GATE_PREFIX = "clock gates of "


class AnalysisError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise AnalysisError(f"{what} {path} is missing or empty")
    return path


# liberty: cells with area, pin directions and kind

Cell = collections.namedtuple("Cell", "name area pins sequential clock_gate clock_pins")


def _groups(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{{", text):
        depth, at = 1, match.end()
        while depth:
            brace = text.find("}", at)
            open_brace = text.find("{", at, brace)
            if open_brace != -1:
                depth, at = depth + 1, open_brace + 1
            else:
                depth, at = depth - 1, brace + 1
        yield match.group(1), text[match.end():at - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = need(path, "Liberty").read_text()
        for name, body in _groups(text, "cell"):
            top = re.sub(r"\{[^{}]*\}", "", body)
            while re.search(r"\{[^{}]*\}", top):
                top = re.sub(r"\{[^{}]*\}", "", top)
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", top)
            pins, clock_pins = {}, set()
            for pin, pin_body in list(_groups(body, "pin")) + list(_groups(body, "bus")):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "input"
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    clock_pins.add(pin)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body))
            clock_gate = "clock_gating_integrated_cell" in body
            cells[name] = Cell(name, float(area.group(1)) if area else 0.0, pins, sequential, clock_gate, clock_pins)
    if not cells:
        raise AnalysisError(f"no cell in {', '.join(map(str, paths))}")
    return cells


# lef: sizes of the masters

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = need(path, "LEF").read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


# def: components and connectivity

class Design:
    def __init__(self, name):
        self.name = name
        self.masters = {}
        self.nets = {}
        self.pin_net = {}
        self.ports = {}


def read_def(path):
    text = need(path, "DEF").read_text()
    design = Design(re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not components or not nets:
        raise AnalysisError(f"{path} has no COMPONENTS or NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        design.masters[plain(match.group(1))] = match.group(2)
    if pins:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?DIRECTION\s+(\w+)", pins.group(1), re.M | re.S):
            design.ports[plain(match.group(1))] = match.group(3).lower()
    for block in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = plain(head.group(1))
        connections = []
        routing = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|PROPERTY)", block)
        body = block[head.end():routing.start() if routing else len(block)]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            instance = plain(instance)
            connections.append((instance, plain(pin)))
            if instance != "PIN":
                design.pin_net[(instance, plain(pin))] = name
        design.nets[name] = connections
    if not design.masters:
        raise AnalysisError(f"{path} has no component")
    return design


# units by instance name, then by the logic cone for unnamed cells

def compile_units(rules):
    return [(re.compile(pattern), unit) for pattern, unit in rules]


def unit_by_name(name, rules):
    for pattern, unit in rules:
        match = pattern.search(name)
        if match:
            return match.expand(unit)
    return None


class Attribution:
    """Each instance's unit, or its shares of several units, by name or by the registers around it."""

    def __init__(self, design, cells, named_rules, fixed_rules, clock_instances, macros=()):
        self.design = design
        self.cells = cells
        self.macros = set(macros)
        self.shares = {}
        self.how = {}
        self.clock_instances = set(clock_instances)
        named, fixed = compile_units(named_rules), compile_units(fixed_rules)
        self.endpoint_unit = {}

        for instance, master in design.masters.items():
            unit = unit_by_name(instance, fixed)
            if unit:
                self._set(instance, {unit: 1.0}, "name")
                continue
            if instance in self.clock_instances:
                cell = cells.get(master)
                if cell and cell.clock_gate:
                    served = unit_by_name(instance, named)
                    self._set(instance, {GATE_PREFIX + served if served else "clock gates": 1.0}, "clock")
                else:
                    self._set(instance, {"clock tree buffers": 1.0}, "clock")
                continue
            cell = cells.get(master)
            if cell is None or cell.sequential or master in self.macros:
                unit = unit_by_name(instance, named)
                if unit is None:
                    raise AnalysisError(f"no unit rule names the register or macro {instance} ({master})")
                self._set(instance, {unit: 1.0}, "name")
                self.endpoint_unit[instance] = unit

        self._drivers()
        open_cells = [instance for instance in design.masters if instance not in self.shares]
        forward, backward, macro_ward = self._cones(open_cells)
        for instance in open_cells:
            units = forward[instance] or (backward[instance] - {"ports"}) or macro_ward[instance] or backward[instance]
            if not units:
                raise AnalysisError(f"{instance} ({design.masters[instance]}) reaches no register and no rule names it")
            self._set(instance, {unit: 1.0 / len(units) for unit in units}, "cone" if len(units) == 1 else "shared")

    def _set(self, instance, shares, how):
        self.shares[instance] = shares
        self.how[instance] = how

    def _direction(self, instance, pin):
        master = self.design.masters.get(instance)
        cell = self.cells.get(master)
        if cell is None:
            return None
        return cell.pins.get(pin)

    def _drivers(self):
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.net_driver = {}
        for net, connections in self.design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if self.design.ports.get(pin) == "input":
                        self.net_driver[net] = ("PIN", pin)
                    continue
                if self._direction(instance, pin) == "output":
                    self.net_driver[net] = (instance, pin)
        for net, connections in self.design.nets.items():
            driver = self.net_driver.get(net)
            for instance, pin in connections:
                if (instance, pin) == driver:
                    continue
                if driver and driver[0] != "PIN":
                    self.loads[driver[0]].append((instance, pin))
                if instance != "PIN":
                    self.inputs[instance].append(driver)

    def _sink_unit(self, instance, pin):
        """The unit that a load pin stands for, None to look through it, or '' for no unit."""
        if instance == "PIN":
            return ""
        master = self.design.masters[instance]
        cell = self.cells.get(master)
        if master in self.macros:
            return ""
        if cell is not None and cell.sequential and not cell.clock_gate:
            if pin.startswith("RESET") or pin.startswith("SET"):
                return "reset tree"
            if pin in ("SCE", "SCD"):
                return "scan"
            return self.endpoint_unit.get(instance, "")
        if cell is not None and cell.clock_gate:
            return "clock gates" if pin == "SCE" else self.shares_unit(instance)
        if cell is None:
            return ""
        if instance in self.clock_instances:
            return "clock tree buffers"
        return None

    def shares_unit(self, instance):
        shares = self.shares.get(instance, {})
        return next(iter(shares)) if len(shares) == 1 else ""

    def _cones(self, open_cells):
        """Units of the registers and pins that each open cell feeds, and of those that feed it."""
        open_set = set(open_cells)
        successors = collections.defaultdict(list)
        ends = collections.defaultdict(set)
        macro_ends = collections.defaultdict(set)
        for instance in open_cells:
            for load, pin in self.loads.get(instance, ()):
                unit = self._sink_unit(load, pin)
                if unit is None and load in open_set:
                    successors[instance].append(load)
                elif unit:
                    ends[instance].add(unit)
                elif load != "PIN" and self.design.masters[load] in self.macros:
                    macro_ends[instance].add(self.endpoint_unit[load])
        starts = collections.defaultdict(set)
        predecessors = collections.defaultdict(list)
        for instance in open_cells:
            for driver in self.inputs.get(instance, ()):
                if driver is None:
                    continue
                source = driver[0]
                if source == "PIN":
                    starts[instance].add("ports")
                elif source in open_set:
                    predecessors[instance].append(source)
                elif source in self.endpoint_unit:
                    starts[instance].add(self.endpoint_unit[source])
                elif self.how.get(source) == "name":
                    starts[instance].update(self.shares[source])

        waiting = {instance: len(set(predecessors[instance])) for instance in open_cells}
        ready = [instance for instance, count in waiting.items() if count == 0]
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for load in set(successors[instance]):
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(open_cells):
            looped = [instance for instance, count in waiting.items() if count > 0]
            raise AnalysisError(f"{len(looped)} cells lie on combinational loops, for example {looped[0]}")

        # logic that feeds only macro pins, such as their tie cells, belongs to the macro
        forward, backward, macro_ward = {}, {}, {}
        for instance in reversed(order):
            units = set(ends[instance])
            macros = set(macro_ends[instance])
            for load in successors[instance]:
                units |= forward[load]
                macros |= macro_ward[load]
            forward[instance] = frozenset(units)
            macro_ward[instance] = frozenset(macros)
        for instance in order:
            units = set(starts[instance])
            for source in predecessors[instance]:
                units |= backward[source]
            backward[instance] = frozenset(units)
        return forward, backward, macro_ward


# power tables of the timer: instance, cell, internal, switching, leakage, total in watts

PowerRow = collections.namedtuple("PowerRow", "instance cell internal switching leakage total")


def read_instance_power(path):
    lines = need(path, "instance power table").read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise AnalysisError(f"{path} does not start with the instance and cell columns")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise AnalysisError(f"{path} line {number} has {len(fields)} fields, not 6: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise AnalysisError(f"{path} line {number} has a field that is not a number: {line[:80]}")
        rows[plain(fields[0])] = PowerRow(plain(fields[0]), fields[1], *values)
    if not rows:
        raise AnalysisError(f"{path} has no instance")
    return rows


def read_clock_groups(path):
    text = need(path, "sign-off clock log").read_text()
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[plain(name)] = group
    if not groups:
        raise AnalysisError(f"{path} has no GROUP line")
    return groups


def drive_strength(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else None
