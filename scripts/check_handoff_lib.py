#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
CLOCK_PIN_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class CannotRun(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CannotRun(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise CannotRun(f"{path}: unreadable text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """The group tree of a Liberty file: groups, simple attributes and complex attributes as lists."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise CannotRun(f"{path}: ends inside a group")
        token = stream[index]
        if expected is not None and token != expected:
            raise CannotRun(f"{path}: '{expected}' expected, '{token}' found (token {index})")
        index += 1
        return token

    def body(group):
        nonlocal index
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = take()
                group.attributes[name] = unquote(value)
                if index < len(stream) and stream[index] == ";":
                    take()
            elif mark == "(":
                args = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        args.append(unquote(token))
                after = take()
                if after == "{":
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attributes.setdefault(name, []).append(args)
                    if after != ";":
                        index -= 1
            else:
                raise CannotRun(f"{path}: ':' or '(' expected after {name}, '{mark}' found")

    if take() != "library":
        raise CannotRun(f"{path}: not a Liberty library")
    take("(")
    name = unquote(take())
    take(")")
    take("{")
    library = Group("library", [name])
    body(library)
    return library


def numbers(values, path):
    try:
        return [float(word) for value in values for word in value.split(",") if word.strip()]
    except ValueError:
        raise CannotRun(f"{path}: a table holds something other than numbers: {values}")


class Table:
    def __init__(self, group, templates, path):
        self.name = group.kind
        template = group.args[0] if group.args else "scalar"
        self.variables = []
        self.axes = []
        if template != "scalar":
            if template not in templates:
                raise CannotRun(f"{path}: table template {template} is not defined")
            defined = templates[template]
            for number in (1, 2, 3):
                variable = defined.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.attributes.get(f"index_{number}") or defined.attributes.get(f"index_{number}")
                if not index:
                    raise CannotRun(f"{path}: template {template} has no index_{number}")
                self.variables.append(variable)
                self.axes.append(numbers(index[0], path))
        values = numbers(group.attributes.get("values", [[]])[0], path)
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if len(values) != size:
            raise CannotRun(f"{path}: table {self.name} has {len(values)} values for {size} points")
        self.values = values

    def at(self, point):
        """The value at the given axis variables, interpolated and extrapolated linearly, as a timer does."""
        if not self.axes:
            return self.values[0]
        weights = [[(0, 1.0)]]
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise CannotRun(f"table {self.name}: no value for its axis {variable}")
            x = point[variable]
            if len(axis) == 1:
                pairs = [(0, 1.0)]
            else:
                low = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
                share = (x - axis[low]) / (axis[low + 1] - axis[low])
                pairs = [(low, 1.0 - share), (low + 1, share)]
            weights.append(pairs)
        total = 0.0
        strides = []
        stride = 1
        for axis in reversed(self.axes):
            strides.insert(0, stride)
            stride *= len(axis)

        def walk(level, offset, weight):
            nonlocal total
            if level == len(self.axes):
                total += weight * self.values[offset]
                return
            for position, share in weights[level + 1]:
                walk(level + 1, offset + position * strides[level], weight * share)

        walk(0, 0, 1.0)
        return total


def cell_pins(library, cell_name, path):
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                for name in child.args:
                    pins[name] = child
            elif child.kind == "bus":
                collect(child)

    collect(cells[0])
    return pins


def liberty_figures(path, cell, delay, loads):
    """Each boundary arc of the view at zero transition on every pin and the timer's external load."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template") if group.args}
    pins = cell_pins(library, cell, path)
    figures = {}
    uncompared = []
    for name, pin in sorted(pins.items()):
        direction = pin.attributes.get("direction")
        # A clock-to-output arc may come twice, with the early times in the group that has an sdf_cond.
        # A timer takes the later group at max and the earlier at min.
        edges = {}
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") == "rising_edge":
                edges.setdefault(timing.attributes.get("related_pin", ""), []).append(timing)
        for clock, groups in edges.items():
            if len(groups) > 2 or len([group for group in groups if "sdf_cond" not in group.attributes]) != 1:
                raise CannotRun(f"{path}: {name} from {clock} has {len(groups)} arcs, not one or a late and an early")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in CLOCK_PIN_ARCS:
                continue
            if direction == "output" and kind == "rising_edge":
                early = "sdf_cond" in timing.attributes
                if len(edges[clock]) == 2 and early != (delay == "min"):
                    continue
                if name not in loads:
                    raise CannotRun(f"the timer gives no load for output {name}")
                for edge in ("rise", "fall"):
                    tables = timing.find(f"cell_{edge}")
                    if len(tables) != 1:
                        raise CannotRun(f"{path}: {name} from {clock} has {len(tables)} cell_{edge} tables")
                    own = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
                    if own is None:
                        raise CannotRun(f"{path}: {name} has no capacitance")
                    point = {"input_net_transition": 0.0,
                             "total_output_net_capacitance": float(own) + loads[name]}
                    figures[("output", name, edge, clock)] = Table(tables[0], templates, path).at(point)
            elif direction == "input" and kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                if (check == "setup") != (delay == "max"):
                    continue
                # an asynchronous reset input is checked on its releasing edge alone
                found = 0
                for edge in ("rise", "fall"):
                    tables = timing.find(f"{edge}_constraint")
                    if len(tables) > 1:
                        raise CannotRun(f"{path}: {name} {check} to {clock} has {len(tables)} {edge}_constraint tables")
                    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                    for table in tables:
                        figures[(check, name, edge, clock)] = Table(table, templates, path).at(point)
                        found += 1
                if not found:
                    raise CannotRun(f"{path}: {name} {check} to {clock} has no constraint table")
            else:
                uncompared.append(f"{name} {kind} from {clock or '-'}")
    if uncompared:
        raise CannotRun(f"{path}: arcs of kinds that this check does not compare: {', '.join(uncompared[:8])}")
    return figures


def timer_figures(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is cut short (no closing line)")
    header = {}
    clocks = {}
    loads = {}
    figures = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        try:
            if words[0] in ("cell", "mode", "corner", "delay", "dropped_lines", "ends_not_checks"):
                header[words[0]] = words[1]
            elif words[0] == "clock":
                clocks[words[1]] = words[2]
            elif words[0] == "load":
                loads[words[1]] = float(words[2])
            elif words[0] in ("output", "setup", "hold"):
                kind, port, edge, clock, value = words
                figures[(kind, port, edge, clock)] = float(value)
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            raise CannotRun(f"{path} line {number} is not understood: {line}")
    for key in ("cell", "mode", "delay", "ends_not_checks"):
        if key not in header:
            raise CannotRun(f"{path} has no {key} line")
    # the view names a clock by its pin
    named = {}
    for (kind, port, edge, clock), value in figures.items():
        if clock not in clocks:
            raise CannotRun(f"{path}: clock {clock} is not listed")
        named[(kind, port, edge, clocks[clock])] = value
    return header, loads, named


def main():
    parser = argparse.ArgumentParser(description="a hand-off Liberty's boundary arcs against the timer's figures")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--figures", action="append", required=True,
                        help="the timer's figures of one mode; the view must give the worst over all modes given")
    parser.add_argument("--constant", action="append", default=[],
                        help="a port that every mode holds constant, so that its arcs are never timed")
    parser.add_argument("--optimism-ps", type=float, required=True,
                        help="how far an arc may be optimistic of the timer")
    parser.add_argument("--pessimism-ps", type=float, required=True,
                        help="how far an arc may be pessimistic of the timer")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        runs = [timer_figures(path) for path in arguments.figures]
        cells = {header["cell"] for header, _, _ in runs}
        delays = {header["delay"] for header, _, _ in runs}
        if len(cells) != 1 or len(delays) != 1:
            raise CannotRun(f"the figures mix cells {sorted(cells)} or delays {sorted(delays)}")
        cell = cells.pop()
        delay = delays.pop()
        loads = runs[0][1]
        for header, other, _ in runs[1:]:
            if other != loads:
                raise CannotRun(f"mode {header['mode']} gives other output loads than mode {runs[0][0]['mode']}")
        view = liberty_figures(arguments.liberty, cell, delay, loads)
    except CannotRun as error:
        print(f"check_handoff_lib: {error}")
        print("HANDOFF LIB CANNOT RUN")
        return 2

    # The worst over the modes: the latest output and largest margin at max, the earliest output and
    # largest margin at min.
    timed = {}
    for _, _, figures in runs:
        for key, value in figures.items():
            if key not in timed:
                timed[key] = value
            elif key[0] == "output" and delay == "min":
                timed[key] = min(timed[key], value)
            else:
                timed[key] = max(timed[key], value)

    # Pessimism of each arc: how much later the view's output is, or how much more margin it asks for,
    # than the timer; at min delays an earlier output is the pessimistic side.
    failed = []
    rows = []
    for key in sorted(set(view) | set(timed)):
        kind, port, edge, clock = key
        if key not in timed:
            if port.split("[")[0] not in arguments.constant:
                failed.append(f"{kind} {port} {edge} from {clock} is in the view and timed in no mode")
            continue
        if key not in view:
            failed.append(f"{kind} {port} {edge} from {clock} is timed and missing from the view")
            continue
        difference = view[key] - timed[key]
        rows.append((-difference if kind == "output" and delay == "min" else difference, key))
    if not rows:
        failed.append("no arc compared")

    modes = ", ".join(header["mode"] for header, _, _ in runs)
    optimism = arguments.optimism_ps / 1000
    pessimism = arguments.pessimism_ps / 1000
    out = [f"Hand-off Liberty of {cell} against the timer, {delay} delays, worst over modes {modes}", "",
           f"Liberty {arguments.liberty}"]
    out += [f"Figures {path}" for path in arguments.figures]
    for header, _, _ in runs:
        if header["ends_not_checks"] != "0":
            out.append(f"Mode {header['mode']}: {header['ends_not_checks']} path ends from inputs that are no "
                       f"register checks (max or min delays) are not compared.")
    out.append("")
    out.append(f"Pessimism of the view in ps, allowed from {-arguments.optimism_ps:.1f} to "
               f"{arguments.pessimism_ps:.1f}")
    out.append("")
    out.append(f"{'Arcs':6} {'Compared':>8} {'Least':>7} {'Mean':>6} {'Most':>7}  Least and most pessimistic arc")
    for kind in ("output", "setup", "hold"):
        chosen = [row for row in rows if row[1][0] == kind]
        if not chosen:
            continue
        least = min(chosen)
        most = max(chosen)
        mean = sum(row[0] for row in chosen) / len(chosen)
        out.append(f"{kind:6} {len(chosen):8d} {least[0] * 1000:+7.2f} {mean * 1000:+6.2f} {most[0] * 1000:+7.2f}  "
                   f"{' '.join(least[1][1:3])}, {' '.join(most[1][1:3])}")
    out.append("")
    outside = sorted((row for row in rows if row[0] < -optimism or row[0] > pessimism),
                     key=lambda row: -abs(row[0]))
    out.append(f"Arcs outside the bounds: {len(outside)} of {len(rows)}")
    for pessimistic, (kind, port, edge, clock) in outside[:20]:
        out.append(f"  {kind:6} {port:24} {edge:4} from {clock:5} view {view[(kind, port, edge, clock)]:+.5f} ns, "
                   f"timer {timed[(kind, port, edge, clock)]:+.5f} ns, pessimism {pessimistic * 1000:+.2f} ps")
    if outside:
        failed.append(f"{len(outside)} arcs outside {-arguments.optimism_ps:.1f} to {arguments.pessimism_ps:.1f} ps")
    out.append("")

    text = "\n".join(out) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if failed:
        for reason in failed[:12]:
            print(f"check_handoff_lib: {reason}")
        print(f"HANDOFF LIB FAIL: {cell} {delay}, {len(failed)} faults")
        return 1
    print(f"HANDOFF LIB PASS: {cell} {delay}, {len(rows)} arcs, pessimism {min(rows)[0] * 1000:+.2f} to "
          f"{max(rows)[0] * 1000:+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
