import re

from netlist import AnalysisError, need

_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


class Activity:
    """Nets by instance path, each with the time low, the time high and the transitions, in the file's unit."""

    def __init__(self, duration, scopes):
        self.duration = duration
        self.scopes = scopes

    def scope(self, path):
        if path not in self.scopes:
            raise AnalysisError(f"the activity has no instance {path}; it has {', '.join(sorted(self.scopes)[:5])}")
        return self.scopes[path]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path, keep=None):
    """keep(path) says which instances to hold; the others are skipped."""
    text = need(path, "activity file").read_text()
    tokens = _TOKEN.findall(text)
    duration, scale, scopes, stack, at = None, None, {}, [], 0
    depth_kinds = []
    while at < len(tokens):
        token = tokens[at]
        if token == "(":
            kind = tokens[at + 1]
            if kind == "TIMESCALE":
                scale = float(tokens[at + 2]) * _UNITS_PS.get(tokens[at + 3].lower(), 0.0)
                if scale <= 0:
                    raise AnalysisError(f"{path}: unknown time scale {tokens[at + 2]} {tokens[at + 3]}")
            if kind == "DURATION":
                duration = float(tokens[at + 2])
            if kind == "INSTANCE":
                stack.append(unescape(tokens[at + 2]))
                depth_kinds.append("INSTANCE")
                at += 3
                continue
            if kind == "NET":
                depth_kinds.append("NET")
                at += 2
                path_name = "/".join(stack)
                wanted = keep is None or keep(path_name)
                nets = scopes.setdefault(path_name, {}) if wanted else None
                while tokens[at] == "(":
                    name = unescape(tokens[at + 1])
                    at += 2
                    values = {}
                    while tokens[at] == "(":
                        values[tokens[at + 1]] = float(tokens[at + 2])
                        at += 4
                    at += 1
                    if nets is not None:
                        if "TC" not in values or "T1" not in values:
                            raise AnalysisError(f"{path}: net {name} of {path_name} has no TC or T1")
                        nets[name] = (values.get("T0", 0.0) * scale, values["T1"] * scale, values["TC"])
                continue
            depth_kinds.append(kind)
            at += 2
            continue
        if token == ")":
            if depth_kinds:
                kind = depth_kinds.pop()
                if kind == "INSTANCE":
                    stack.pop()
            at += 1
            continue
        at += 1
    if duration is None or duration <= 0 or scale is None:
        raise AnalysisError(f"{path} has no duration or no time scale")
    if not scopes:
        raise AnalysisError(f"{path} has no net")
    return Activity(duration * scale, scopes)


def combine(activities):
    """One activity over several windows: times and transitions add up."""
    if not activities:
        raise AnalysisError("no window to combine")
    scopes = {}
    for activity in activities:
        for path, nets in activity.scopes.items():
            into = scopes.setdefault(path, {})
            for name, (low, high, count) in nets.items():
                before = into.get(name, (0.0, 0.0, 0.0))
                into[name] = (before[0] + low, before[1] + high, before[2] + count)
    return Activity(sum(activity.duration for activity in activities), scopes)


def mean_of(activity, paths):
    """One scope that stands for the average of several copies of a block."""
    nets = {}
    for path in paths:
        for name, values in activity.scope(path).items():
            nets.setdefault(name, []).append(values)
    missing = [name for name, values in nets.items() if len(values) != len(paths)]
    if missing:
        raise AnalysisError(f"the copies {', '.join(paths)} differ in {len(missing)} nets, for example {missing[0]}")
    return {name: tuple(sum(value[index] for value in values) / len(paths) for index in range(3))
            for name, values in nets.items()}


def write_tcl(nets, duration_ps, path):
    """Transitions a nanosecond and the share of time high, as a Tcl array read by the power session."""
    nanoseconds = duration_ps * 1e-3
    lines = [f"set power_duration_ns {duration_ps / 1000.0:.3f}"]
    for name, (low, high, count) in sorted(nets.items()):
        key = name.replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}").replace("[", "\\[").replace("]", "\\]")
        key = key.replace("$", "\\$").replace(" ", "\\ ").replace('"', '\\"').replace(";", "\\;")
        lines.append(f"set power_activity({key}) {{{count / nanoseconds:.6g} {min(1.0, high / duration_ps):.6g}}}")
    path.write_text("\n".join(lines) + "\n")


def write_table(nets, duration_ps, path):
    lines = [f"duration_ps\t{duration_ps:.0f}", "net\thigh_ps\ttoggles"]
    lines += [f"{name}\t{high:.0f}\t{count:.6g}" for name, (low, high, count) in sorted(nets.items())]
    path.write_text("\n".join(lines) + "\n")


def read_table(path):
    lines = need(path, "net activity table").read_text().splitlines()
    if not lines[0].startswith("duration_ps\t") or lines[1] != "net\thigh_ps\ttoggles":
        raise AnalysisError(f"{path} has no duration and column lines")
    nets = {}
    for line in lines[2:]:
        name, high, count = line.split("\t")
        nets[name] = (float(high), float(count))
    return float(lines[0].split("\t")[1]), nets
