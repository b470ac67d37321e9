import argparse
import collections
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import compare
import gate_activity
import netlist
import saif
import units
from netlist import AnalysisError, need

TILES = 4
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACROS = {SRAM_MASTER, "pse_tile"}
PHASE_ORDER = ["reset", "load", "configuration", "sweep_load", "sweep", "idle"]
PHASE_NAMES = {"reset": "reset", "load": "loading alone", "configuration": "configuration",
               "sweep_load": "sweeps with loading", "sweep": "sweeps alone", "idle": "idle (no sweep, load or access)",
               "run": "whole run"}
SLOT_STAGES = ["lane", "tile", "e9", "e10", "e11", "drive"]
IDLE_SLACK_NS = 1.0
# the flow's extraction reads slow setup up to 107 ps worse than sign-off's (make correlation, run 29), and the
# top's routed repair keeps 0.05 ns in hand
PESSIMISM_NS = 0.157

# repair cells by name, first match wins
REPAIR_KINDS = [
    (r"^clkbuf_|^clkload", "clock tree buffers"),
    (r"^rebuffer\d", "timing repair buffers"),
    (r"^(fanout|load_slew|max_cap|max_length|wire)\d", "electrical repair buffers"),
    (r"^(input|output)\d", "port buffers"),
    (r"^hold\d", "hold buffers"),
    (r"_clone_\d+(_inv)?$|_inv$", "register clones"),
    (r"^remap\d", "logic rebuilt by repair"),
    (r"^split\d", "split cells"),
    (r"^ANTENNA_|_diode_\d", "antenna diodes"),
]

LOG_MESSAGES = [
    (r"RSZ-0040\] Inserted (\d+) buffers", "buffers inserted"),
    (r"RSZ-0038\] Inserted (\d+) buffers", "buffers inserted"),
    (r"RSZ-0059\] Removed (\d+) buffers", "buffers removed"),
    (r"RSZ-0026\] Removed (\d+) buffers", "buffers removed"),
    (r"RSZ-0027\] Inserted (\d+) \S+ input buffers", "port buffers"),
    (r"RSZ-0028\] Inserted (\d+) \S+ output buffers", "port buffers"),
    (r"RSZ-00(?:51|39)\] Resized (\d+) instances", "cells resized"),
    (r"RSZ-0132\] Resized (\d+) instances", "cells resized"),
    (r"RSZ-0032\] Inserted (\d+) hold buffers", "hold buffers"),
    (r"CTS-0018\]\s+Created (\d+) clock buffers", "clock buffers"),
    (r"FLW-0937\] (\d+) registers cloned", "registers cloned"),
    (r"FLW-0902\] (\d+) flops swapped", "scan flops swapped"),
    (r"GRT-0015\] Inserted (\d+) diodes", "diodes"),
]
LOG_COLUMNS = ["buffers inserted", "buffers removed", "port buffers", "cells resized", "hold buffers",
               "clock buffers", "registers cloned", "scan flops swapped", "diodes"]


def mw(watts):
    return watts * 1e3


def fmt(value, digits=2):
    if value is None:
        return ""
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


class Table:
    def __init__(self, title, header, note=""):
        self.title, self.header, self.rows, self.note = title, header, [], note

    def add(self, *cells):
        if len(cells) != len(self.header):
            raise AnalysisError(f"table {self.title}: a row of {len(cells)} cells under {len(self.header)} columns")
        self.rows.append([fmt(cell) if not isinstance(cell, str) else cell for cell in cells])

    def rst(self):
        lines = [self.title, "~" * len(self.title), ""]
        if self.note:
            lines += [self.note, ""]
        lines += [".. list-table::", "   :header-rows: 1", ""]
        for row in [self.header] + self.rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return "\n".join(lines) + "\n"

    def tsv(self):
        return "\n".join("\t".join(row) for row in [self.header] + self.rows) + "\n"


# sign-off's run of a level

class Level:
    def __init__(self, name, folder, cells, config, layout_def, period_ns):
        self.name = name
        self.folder = Path(folder)
        report = json.loads(need(self.folder / "report.json", "sign-off report").read_text())
        self.figures = report.get("figures")
        if not isinstance(self.figures, dict) or "power_mw" not in self.figures:
            raise AnalysisError(f"{self.folder}/report.json has no power_mw figure")
        self.verdict = report.get("verdict", "")
        self.version = report.get("version", "")
        self.config = Path(config)
        self.goals = read_goals(self.config)
        if report.get("name") != self.config.stem:
            raise AnalysisError(f"{self.folder}/report.json is a run of {report.get('name')}, not of {self.config.stem}")
        if report.get("not_run") or report.get("early"):
            raise AnalysisError(f"{self.folder}/report.json is a partial run, which left out {report.get('not_run')}")
        period = self.figures.get("period_clk_ns")
        if period is None or abs(float(period) - period_ns) > 1e-4:
            raise AnalysisError(f"{self.folder}/report.json signs clk at {period} ns, not {period_ns} ns")
        self.checks = report.get("checks", {})

        # the run must have signed the layout that the tables describe, never an earlier release's
        files = report.get("inputs", {})
        digest = hashlib.sha256(need(layout_def, "layout DEF").read_bytes()).hexdigest()
        signed = [path for path, value in files.items() if path.endswith("/final.def") and value == digest]
        if not signed:
            defs = ", ".join(f"{path} {value[:8]}" for path, value in files.items() if path.endswith(".def"))
            raise AnalysisError(f"{self.folder} did not sign {layout_def} ({digest[:8]}); its DEF: {defs or 'none'}")
        self.signed_def = (signed[0], digest)
        self.files = files
        self.rows = netlist.read_instance_power(self.folder / "power" / "instances.tsv")
        self.groups = netlist.read_clock_groups(self.folder / "power" / "clocks.log")
        self.design = netlist.read_def(self.folder / "layout" / "final.def")
        clocks = [name for name, group in self.groups.items() if group == "clock"]
        self.attribution = netlist.Attribution(self.design, cells, units.rules_for(name), units.FIXED_RULES,
                                               clocks, MACROS)
        self.cells = cells
        missing = [name for name in self.rows if name not in self.design.masters]
        if missing:
            raise AnalysisError(f"{len(missing)} instances of the power table are not in the layout, e.g. {missing[0]}")
        unpowered = [name for name in self.design.masters if name not in self.rows]
        if unpowered:
            raise AnalysisError(f"{len(unpowered)} instances of the layout have no row in the power table, "
                                f"e.g. {unpowered[0]}")

    def figure(self, key):
        if key not in self.figures:
            raise AnalysisError(f"{self.folder}/report.json has no figure {key}")
        return float(self.figures[key])

    def group(self, instance):
        if self.design.masters[instance] in MACROS:
            return "macro"
        return self.groups.get(instance, "combinational")


def unit_sums(rows, attribution, extra=None):
    """{unit: [internal, switching, leakage, total]} in watts; extra adds watts to named instances."""
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        added = (extra or {}).get(name, 0.0)
        for unit, share in attribution.shares[name].items():
            values = sums[unit]
            values[0] += row.internal * share
            values[1] += row.switching * share
            values[2] += row.leakage * share
            values[3] += (row.total + added) * share
    return sums


def by_class(sums):
    classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for unit, values in sums.items():
        for index, value in enumerate(values):
            classes[units.unit_class(unit)][index] += value
    return classes


# tables

def kind_and_group(tile, top, run):
    tile_mw = tile.figure("power_mw")
    table = Table("Power by kind", ["Level", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Tiles' own runs (mW)",
                                    "Total (mW)", "Sign-off power_mw", "Difference (mW)"],
                  f"Typical corner, sign-off's activity of each level's own workload ({run}). The top counts each "
                  f"tile with the {tile_mw:.2f} mW of the tile's own run, as sign-off does.")
    checks = []
    for level, added in ((tile, 0.0), (top, TILES * tile_mw)):
        internal = mw(sum(row.internal for row in level.rows.values()))
        switching = mw(sum(row.switching for row in level.rows.values()))
        leakage = mw(sum(row.leakage for row in level.rows.values()))
        total = mw(sum(row.total for row in level.rows.values())) + added
        figure = level.figure("power_mw")
        table.add(level.name, internal, switching, leakage, added if added else "", total, figure, total - figure)
        for key, value in (("internal_power_mw", internal), ("switching_power_mw", switching), ("leakage_power_mw", leakage)):
            checks.append((level.name, key, value, level.figure(key)))
        checks.append((level.name, "power_mw", total, figure))

    groups = Table("Power by group", ["Level", "Clock (mW)", "Sequential (mW)", "Combinational (mW)", "Macro (mW)",
                                      "Total (mW)"],
                   "Groups as sign-off forms them: clock is every cell with a clock on an output (tree buffers and "
                   "clock gates), sequential every other register, macro the SRAMs and tiles.")
    for level, added in ((tile, 0.0), (top, tile_mw)):
        sums = collections.defaultdict(float)
        for name, row in level.rows.items():
            sums[level.group(name)] += row.total + (added / 1e3 if level.design.masters[name] == "pse_tile" else 0.0)
        values = [mw(sums[group]) for group in ("clock", "sequential", "combinational", "macro")]
        groups.add(level.name, *values, sum(values))
        for group, value in zip(("clock", "sequential", "combinational", "macro"), values):
            checks.append((level.name, f"{group}_power_mw", value, level.figure(f"{group}_power_mw")))

    check = Table("Sums against sign-off's figures", ["Level", "Figure", "Sum of instances (mW)", "Sign-off (mW)",
                                                     "Difference (mW)"])
    for level, key, value, figure in checks:
        check.add(level, key, f"{value:.4f}", f"{figure:.4f}", f"{value - figure:+.4f}")
    worst = max(abs(value - figure) for _, _, value, figure in checks)
    return [table, groups, check], worst


def macro_group(tile, top, run):
    tile_mw = tile.figure("power_mw")
    table = Table("Macro group of the top", ["Part", "Instances", "Power (mW)"],
                  f"{run}. Release 1.0's README gave 135.4 mW for the SRAMs; that figure is this group, in which the "
                  "four tiles count with their own runs.")
    srams = [row for name, row in top.rows.items() if top.design.masters[name] == SRAM_MASTER]
    tiles = [row for name, row in top.rows.items() if top.design.masters[name] == "pse_tile"]
    if len(srams) != 8 or len(tiles) != TILES:
        raise AnalysisError(f"the top has {len(srams)} SRAMs and {len(tiles)} tiles, not 8 and {TILES}")
    sram_mw = mw(sum(row.total for row in srams))
    pins_mw = mw(sum(row.total for row in tiles))
    table.add("tiles, each with its own run's power", str(TILES), TILES * tile_mw)
    table.add("tile instances' own Liberty power at the top", str(TILES), pins_mw)
    table.add("SRAMs (Liberty, top workload)", "8", sram_mw)
    total = TILES * tile_mw + pins_mw + sram_mw
    table.add("macro group", "12", total)
    table.add("sign-off macro_power_mw", "", top.figure("macro_power_mw"))
    return table


LANE_CLASSES = ["generators", "sampler A", "sampler B", "sampler C", "signal draw", "prefix sum and window",
                "dead-time filter", "lane input stage"]


def tile_units(tile, run, sessions=None):
    sums = unit_sums(tile.rows, tile.attribution)
    total = sum(values[3] for values in sums.values())
    table = Table("Power of the tile by unit", ["Unit", "Lane 0 (mW)", "Lane 1 (mW)", "Tile (mW)", "Share",
                                                "Four tiles (mW)"] + (["Four tiles, top workload (mW)"] if sessions else []),
                  f"The tile's own workload ({run}), typical corner. Cells without a register name belong to the "
                  "registers that their logic feeds, or to those that feed it, shared equally where several units "
                  "meet. The last column repeats the split with the activity of the top's workload.")
    top_sums = unit_sums(sessions, tile.attribution) if sessions else None
    top_classes = by_class(top_sums) if top_sums else None
    classes = by_class(sums)
    for name in LANE_CLASSES:
        lanes = [mw(sums.get(f"lane {lane} {_lane_unit(name)}", [0, 0, 0, 0])[3]) for lane in (0, 1)]
        value = classes.get(name, [0, 0, 0, 0])[3]
        row = [name, lanes[0], lanes[1], mw(value), f"{100 * value / total:.1f}%", TILES * mw(value)]
        if top_classes:
            row.append(TILES * mw(top_classes.get(name, [0, 0, 0, 0])[3]))
        table.add(*row)
    for name in sorted(set(classes) - set(LANE_CLASSES)):
        value = classes[name][3]
        row = [name, "", "", mw(value), f"{100 * value / total:.1f}%", TILES * mw(value)]
        if top_classes:
            row.append(TILES * mw(top_classes.get(name, [0, 0, 0, 0])[3]))
        table.add(*row)
    row = ["tile", "", "", mw(total), "100%", TILES * mw(total)]
    if top_classes:
        row.append(TILES * mw(sum(values[3] for values in top_classes.values())))
    table.add(*row)
    return table, classes, top_classes


def _lane_unit(name):
    return {"prefix sum and window": "prefix sum", "lane input stage": "input stage"}.get(name, name)


def top_units(tile, top, run):
    tile_mw = tile.figure("power_mw")
    extra = {name: tile_mw / 1e3 for name, master in top.design.masters.items() if master == "pse_tile"}
    sums = unit_sums(top.rows, top.attribution, extra)
    total = sum(values[3] for values in sums.values())
    table = Table("Power of the top by unit", ["Unit", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                                               "Share"],
                  f"The top's workload ({run}), typical corner. Tiles count with their own run's power, so their "
                  "internal, switching and leakage columns hold only their pins at the top.")
    for name in sorted(sums, key=lambda unit: (-sums[unit][3], unit)):
        values = sums[name]
        table.add(name, mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]), f"{100 * values[3] / total:.1f}%")
    table.add("top", mw(sum(v[0] for v in sums.values())), mw(sum(v[1] for v in sums.values())),
              mw(sum(v[2] for v in sums.values())), mw(total), "100%")
    return table, sums


# phases

def read_windows(path):
    rows = []
    lines = need(path, "window table").read_text().splitlines()
    for line in lines[1:]:
        window, phase, start, end, _ = line.split("\t")
        rows.append((phase, int(start), int(end)))
    if not rows:
        raise AnalysisError(f"{path} has no window")
    return rows


def phase_tables(tile, top, analysis, run, period_ns):
    windows = read_windows(analysis / "windows.tsv")
    duration = collections.defaultdict(int)
    count = collections.Counter()
    for phase, start, end in windows:
        duration[phase] += end - start
        count[phase] += 1
    duration["run"] = sum(end - start for _, start, end in windows)
    count["run"] = len(windows)
    sessions = {}
    for phase in list(duration):
        top_rows = netlist.read_instance_power(analysis / "sessions" / f"{phase}.top.tsv")
        tile_rows = netlist.read_instance_power(analysis / "sessions" / f"{phase}.tile.tsv")
        sessions[phase] = (top_rows, tile_rows)

    table = Table("Power over the workload's phases", ["Phase", "Windows", "Cycles", "Share of time", "Top own (mW)",
                                                       "SRAMs (mW)", "Four tiles (mW)", "Total (mW)", "Energy (nJ)",
                                                       "Share of energy"],
                  f"Netlist runs of the top with the tile's netlist, one activity a window ({run}'s netlists and "
                  "typical parasitics). Top own excludes the SRAMs and tiles; the tiles are measured on their own "
                  "netlist with the mean activity of the four copies.")
    energies = {}
    for phase in PHASE_ORDER + ["run"]:
        if phase not in sessions:
            continue
        top_rows, tile_rows = sessions[phase]
        sram = sum(row.total for name, row in top_rows.items() if top.design.masters.get(name) == SRAM_MASTER)
        own = sum(row.total for row in top_rows.values()) - sram
        tiles = TILES * sum(row.total for row in tile_rows.values())
        total = own + sram + tiles
        energy = total * duration[phase] * 1e-12 * 1e9
        energies[phase] = energy
        table.add(PHASE_NAMES[phase], str(count[phase]), int(round(duration[phase] / 1000 / period_ns)),
                  f"{100 * duration[phase] / duration['run']:.1f}%", mw(own), mw(sram), mw(tiles), mw(total), energy,
                  f"{100 * energy / energies['run']:.1f}%" if "run" in energies else "")
    # the run's share column is filled once its energy is known
    run_energy = energies["run"]
    for row, phase in zip(table.rows, [phase for phase in PHASE_ORDER + ["run"] if phase in sessions]):
        row[-1] = f"{100 * energies[phase] / run_energy:.1f}%"
    summed = sum(energies[phase] for phase in PHASE_ORDER if phase in energies)

    groups = Table("Power of each phase by group", ["Phase", "Clock tree and gates (mW)", "Registers (mW)",
                                                    "Logic (mW)", "SRAMs (mW)", "Total (mW)"],
                   "The top and four tiles together. The clock and register columns are what idle cycles cost "
                   "where a phase leaves the pipelines without data.")
    for phase in PHASE_ORDER + ["run"]:
        if phase not in sessions:
            continue
        top_rows, tile_rows = sessions[phase]
        sums = collections.defaultdict(float)
        for rows, level, factor in ((top_rows, top, 1), (tile_rows, tile, TILES)):
            for name, row in rows.items():
                sums[level.group(name) if name in level.design.masters else "combinational"] += factor * row.total
        groups.add(PHASE_NAMES[phase], mw(sums["clock"]), mw(sums["sequential"]), mw(sums["combinational"]),
                   mw(sums["macro"]), mw(sum(sums.values())))
    return [table, groups], sessions, duration, (summed, run_energy)


# activity

def read_counts(path):
    try:
        edges, gates, slots = gate_activity.read_log(need(path, "RTL run log"), SLOT_STAGES)
    except gate_activity.LogError as error:
        raise AnalysisError(f"{path}: {error}")
    text = Path(path).read_text(errors="replace")
    counts = {
        "edges": edges,
        "gates": [(name, edges, opened) for name, (edges, opened, _) in gates.items()],
        "srams": [(name, int(reads), int(writes)) for name, reads, writes in re.findall(r"^COUNT sram (\S+) (\d+) (\d+)$", text, re.M)],
        "slots": [(stage, *slots[stage]) for stage in SLOT_STAGES],
        "sweeps": re.search(r"^COUNT sweeps (\d+)$", text, re.M),
        "words": re.search(r"(\d+) loader words", text),
    }
    if len(counts["srams"]) != 8 or not counts["sweeps"] or not counts["words"]:
        raise AnalysisError(f"{path} lacks the SRAM, sweep or loader counts of the probe")
    counts["sweeps"] = int(counts["sweeps"].group(1))
    counts["words"] = int(counts["words"].group(1))
    return counts


def gate_name(path):
    """A gate's instance in the layout, from the path of its counter below the design."""
    return path + ".u_cell"


def gate_table(counts, levels):
    table = Table("Clock gates: share of their clock's edges with the gate open",
                  ["Gates", "Clock", "Lever", "Count", "Enabled (mean)", "Range", "Power (mW)"],
                  "RTL run of the workload with a counter bound into every clock gate, edges with both resets "
                  "released. Power is the gates' own cells in sign-off's run of their level, all four tiles.")
    power = {}
    for level in levels:
        factor = TILES if level.name == "pse_tile" else 1
        for name, row in level.rows.items():
            if level.cells.get(row.cell) and level.cells[row.cell].clock_gate:
                power[name if level.name == "pse_top" else f"u_tileN.{name}"] = row.total * factor
    kinds = collections.OrderedDict()
    for path, edges, opened in counts["gates"]:
        name = gate_name(path)
        clock = min(counts["edges"], key=lambda clock: abs(counts["edges"][clock] - edges))
        kind = re.sub(r"\[\d+\]", "[N]", re.sub(r"u_tile\d", "u_tileN", name))
        # the merge's gates stay apart by stage
        kind = re.sub(r"(generator|feeder|read)\d+", r"\1N", kind)
        kind = kind if kind.startswith("u_merge.") else re.sub(r"_e\d+", "_eN", kind)
        tile_free = re.sub(r"^u_tile\d\.", "", name)
        lever = units.gate_lever(tile_free)
        entry = kinds.setdefault((kind, clock), [lever, [], 0.0])
        entry[1].append(opened / edges if edges else 0.0)
        if not name.startswith("u_tile"):
            entry[2] += power.get(name, 0.0)
        elif name.startswith("u_tile0."):
            entry[2] += power.get("u_tileN." + tile_free, 0.0)
    for (kind, clock), (lever, shares, watts) in kinds.items():
        table.add(re.sub(r"\.u_cell$", "", kind), clock, lever, str(len(shares)),
                  f"{100 * sum(shares) / len(shares):.1f}%", f"{100 * min(shares):.1f}% to {100 * max(shares):.1f}%",
                  mw(watts))
    return table


def sram_table(counts):
    table = Table("SRAM accesses", ["SRAM", "Reads", "Writes", "Reads a sweep", "Minimum reads a sweep"],
                  f"{counts['sweeps']} sweeps and {counts['words']:,} loader words in the workload. A sweep must "
                  "read every address of the four front SRAMs once, and a word is written once.")
    reads = writes = 0
    for name, read, write in counts["srams"]:
        reads, writes = reads + read, writes + write
        table.add(name, read, write, f"{read / counts['sweeps']:.0f}", "")
    table.add("all", reads, writes, f"{reads / counts['sweeps']:.0f}", "2,048")
    return table, reads, writes


def slot_table(counts):
    """The slot registers' data toggles as built, and the stages that hold or clear an empty slot's data."""
    holding, clearing = [], []
    for stage, valid, empty, held, cleared, _, _ in counts["slots"]:
        actual = valid + empty
        if actual == held:
            holding.append(stage)
        elif actual == cleared:
            clearing.append(stage)
        else:
            raise AnalysisError(f"the {stage} slots toggle {actual} times, neither held ({held}) nor cleared ({cleared})")
    table = Table("Data toggles of the slot registers", ["Stage", "In valid slots", "Clearing or filling an empty slot",
                                                         "If empty slots held their data", "Saving",
                                                         "If empty slots were cleared", "Saved against clearing",
                                                         "Empty slot-cycles"],
                  "Time and source bits of every slot register, RTL run of the workload. Stages "
                  f"{_stage_list(holding)} hold the data of an empty slot, and stages {_stage_list(clearing)} clear "
                  "it to zero, so there an event that follows an empty slot toggles from zero. Saving is what "
                  "holding would save where a stage clears.")
    savings = {}
    for stage, valid, empty, held, cleared, slots, empty_slots in counts["slots"]:
        actual = valid + empty
        savings[stage] = 1 - held / actual if actual else 0.0
        table.add(stage, valid, empty, held, f"{100 * savings[stage]:.1f}%", cleared,
                  f"{100 * (cleared - actual) / cleared:.1f}%" if cleared else "", f"{100 * empty_slots / slots:.1f}%")
    return table, savings, clearing


def _stage_list(stages):
    return " and ".join([", ".join(stages[:-1]), stages[-1]] if len(stages) > 1 else stages) or "none"


SWEEP_PHASES = ("sweep", "sweep_load")


def flop_table(levels, phase_nets, sessions, idle_phase):
    """Registers that take a clock edge while their output does not change, by unit."""
    table = Table("Registers clocked while their data does not change", [
        "Level", "Unit", "Registers", "Edges with no change", "Of them outside sweeps",
        "Power outside sweeps (mW)", "Power within sweeps (mW)"],
        "Netlist runs of the workload. An edge with no change is a rising clock edge after which Q stays. Its "
        "energy is the register's internal power per clock edge in a phase in which the unit holds its data "
        "(loading alone for the tile, idle for the top). The power columns spread that energy over the whole "
        "run; within sweeps it falls on bits whose next value happens to equal the last.")
    savings = {}
    for level, factor in levels:
        key = "top" if level.name == "pse_top" else "tile"
        run_duration, run_nets = phase_nets[(key, "run")]
        hold_duration, hold_nets = phase_nets[(key, idle_phase[level.name])]
        hold_rows = sessions[idle_phase[level.name]][0 if key == "top" else 1]
        per_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for instance, master in level.design.masters.items():
            cell = level.cells.get(master)
            if cell is None or not cell.sequential or cell.clock_gate or master in MACROS:
                continue
            if "spare cells" in level.attribution.shares[instance]:
                continue
            clock = level.design.pin_net.get((instance, "CLK"))
            output = level.design.pin_net.get((instance, "Q"))
            if clock is None or output is None:
                raise AnalysisError(f"the register {instance} ({master}) has no CLK or Q net")
            if clock not in run_nets or output not in run_nets:
                raise AnalysisError(f"no activity for the clock or output net of {instance}")
            energy = 0.0
            hold_edges = hold_nets[clock][1] / 2
            if hold_edges > 0:
                energy = hold_rows[instance].internal * hold_duration * 1e-12 / hold_edges
            unchanged = {}
            for phase_key, (duration, nets) in phase_nets.items():
                if phase_key[0] != key or phase_key[1] == "run":
                    continue
                edges = nets[clock][1] / 2
                unchanged[phase_key[1]] = max(0.0, edges - nets[output][1])
            edges = run_nets[clock][1] / 2
            outside = sum(value for phase, value in unchanged.items() if phase not in SWEEP_PHASES)
            within = sum(value for phase, value in unchanged.items() if phase in SWEEP_PHASES)
            unit = units.unit_class(next(iter(level.attribution.shares[instance])))
            values = per_unit[unit]
            values[0] += 1
            values[1] += edges
            values[2] += outside + within
            values[3] += outside
            values[4] += outside * energy / (run_duration * 1e-12)
            values[5] += within * energy / (run_duration * 1e-12)
        for unit in sorted(per_unit, key=lambda name: (-(per_unit[name][4] + per_unit[name][5]), name)):
            registers, edges, unchanged, outside, power_outside, power_within = per_unit[unit]
            table.add(level.name + (f" (x{factor})" if factor > 1 else ""), unit, int(registers * factor),
                      f"{100 * unchanged / edges:.1f}%" if edges else "",
                      f"{100 * outside / unchanged:.1f}%" if unchanged else "",
                      mw(power_outside * factor), mw(power_within * factor))
            savings[(level.name, unit)] = (power_outside * factor, power_within * factor)
    return table, savings


# area

def area_tables(levels, sizes):
    unit_table = Table("Cell area by unit", ["Level", "Unit", "Cells", "Area (um2)", "Share"],
                       "Standard cells and macros of each level's signed layout, by the LEF sizes; fill cells apart.")
    drive_table = Table("Standard cells by drive strength", ["Level", "Drive", "Cells", "Area (um2)", "Share of area"],
                        "Every standard cell but fill, antenna diodes and macros; the drive is the cell name's last number.")
    figures = {}
    for level in levels:
        area = collections.defaultdict(float)
        cells = collections.defaultdict(float)
        drives = collections.defaultdict(lambda: [0, 0.0])
        missing = sorted({master for master in level.design.masters.values() if master not in sizes})
        if missing:
            raise AnalysisError(f"no LEF size for {', '.join(missing[:5])}")
        for instance, master in level.design.masters.items():
            for unit, share in level.attribution.shares[instance].items():
                area[unit] += sizes[master] * share
                cells[unit] += share
            if master in MACROS or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") \
                    or master == "sg13g2_antennanp":
                continue
            drive = netlist.drive_strength(master)
            drives[drive if drive is not None else "tie cells"][0] += 1
            drives[drive if drive is not None else "tie cells"][1] += sizes[master]
        core = sum(value for unit, value in area.items() if unit != "fill and tap")
        for unit in sorted(area, key=lambda name: (-area[name], name)):
            unit_table.add(level.name, unit, int(round(cells[unit])), area[unit],
                           f"{100 * area[unit] / core:.1f}%" if unit != "fill and tap" else "")
        standard = sum(value[1] for value in drives.values())
        for drive in sorted(drives, key=lambda key: (isinstance(key, str), key)):
            drive_table.add(level.name, str(drive), drives[drive][0], drives[drive][1],
                            f"{100 * drives[drive][1] / standard:.1f}%")
        placed = sum(sizes[master] for master in level.design.masters.values()
                     if master not in MACROS and not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"))
        figures[level.name] = (placed, level.figures.get("cell_area_um2"))
    return [unit_table, drive_table], figures


def clock_tree_table(levels, sizes):
    table = Table("Clock tree cells", ["Level", "Cells", "Area (um2)", "Power (mW)", "Driving one tree cell",
                                       "Their area (um2)", "Their power (mW)"],
                  "Buffers and inverters with a clock on their output, sign-off's run of each level. A cell that "
                  "drives a single other tree cell is a repeater that a shallower tree would not need.")
    repeaters = {}
    for level in levels:
        tree = [name for name, shares in level.attribution.shares.items() if "clock tree buffers" in shares]
        tree_set = set(tree)
        single = []
        for name in tree:
            loads = [load for load, _ in level.attribution.loads.get(name, ())]
            if len(loads) == 1 and loads[0] in tree_set:
                single.append(name)
        power = sum(level.rows[name].total for name in tree if name in level.rows)
        single_power = sum(level.rows[name].total for name in single if name in level.rows)
        single_area = sum(sizes[level.design.masters[name]] for name in single)
        table.add(level.name, len(tree), sum(sizes[level.design.masters[name]] for name in tree), mw(power),
                  len(single), single_area, mw(single_power))
        repeaters[level.name] = (len(single), single_area, single_power, power)
    return table, repeaters


def scan_table(levels, sizes):
    table = Table("Scan overhead", ["Level", "Scan flops", "Their growth over plain flops (um2)",
                                    "Scan-only cells", "Their area (um2)", "Their power (mW)"],
                  "The scan multiplexer sits inside each scan flop; its area is the flop's growth over the plain "
                  "flop of the same drive, and its power is part of the flop's own and is not split out. Scan-only "
                  "cells are the buffers of the chains and of scan_en. Power from sign-off's run of each level.")
    for level in levels:
        flops = growth = 0
        for master in level.design.masters.values():
            twin = master.replace("sg13g2_sdf", "sg13g2_df")
            if master.startswith("sg13g2_sdf") and twin in sizes:
                flops += 1
                growth += sizes[master] - sizes[twin]
        only = [name for name, shares in level.attribution.shares.items() if "scan" in shares]
        table.add(level.name, flops, growth, len(only),
                  sum(sizes[level.design.masters[name]] * level.attribution.shares[name]["scan"] for name in only),
                  mw(sum(level.rows[name].total * level.attribution.shares[name]["scan"] for name in only)))
    return table


def read_synth_masters(path):
    text = need(path, "synthesized netlist").read_text()
    return {netlist.plain(name): master for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", text, re.M)}


def repair_tables(levels, sizes, synth, slacks, logs):
    kinds = Table("Repair cells in the signed layouts", ["Level", "Kind", "Cells", "Area (um2)", "Power (mW)",
                                                         f"On paths over {IDLE_SLACK_NS:g} ns slack",
                                                         "Their area (um2)"],
                  "Kinds by instance name. Resized cells are synthesized cells whose master changed other than by "
                  "the scan swap; their area is the growth. Slack is sign-off's slow-corner setup slack through "
                  "the cell's outputs on its parasitics. Power from sign-off's run of the level.")
    recover = {}
    for level in levels:
        slack = slacks[level.name]
        groups = collections.defaultdict(list)
        for instance, master in level.design.masters.items():
            kind = netlist.unit_by_name(instance, [(re.compile(pattern), name) for pattern, name in REPAIR_KINDS])
            if kind:
                groups[kind].append((instance, sizes[master]))
                continue
            before = synth[level.name].get(instance)
            if before and before != master:
                scan = before.replace("sg13g2_dfrbp", "sg13g2_sdfrbp").replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq")
                if scan != master:
                    groups["resized cells"].append((instance, sizes[master] - sizes.get(before, 0.0)))
        for kind in sorted(groups, key=lambda name: (-len(groups[name]), name)):
            members = groups[kind]
            loose = [(instance, area) for instance, area in members
                     if isinstance(slack.get(instance), float) and slack[instance] > IDLE_SLACK_NS]
            power = sum(level.rows[instance].total for instance, _ in members if instance in level.rows)
            timed = kind not in ("clock tree buffers", "hold buffers", "antenna diodes")
            kinds.add(level.name, kind, len(members), sum(area for _, area in members), mw(power),
                      len(loose) if timed else "", sum(area for _, area in loose) if timed else "")
            tight = [(instance, area) for instance, area in members
                     if isinstance(slack.get(instance), float) and 0 <= slack[instance] <= PESSIMISM_NS]
            if kind in ("timing repair buffers", "resized cells"):
                # a resized cell gives back the share of its power that its growth in area stands for
                def part(instance, area):
                    row = level.rows[instance]
                    whole = sizes[level.design.masters[instance]]
                    return (row.internal + row.leakage) * (area / whole if kind == "resized cells" else 1.0)
                recover[(level.name, kind)] = (
                    len(loose), sum(area for _, area in loose), sum(part(i, a) for i, a in loose if i in level.rows),
                    len(tight), sum(area for _, area in tight), sum(part(i, a) for i, a in tight if i in level.rows))
    stages = Table("Repair by stage of the flow", ["Level", "Stage"] + [column.capitalize() for column in LOG_COLUMNS],
                   "Counts from the flow's logs of the layouts that were signed, in the order the stages ran.")
    for level_name, files in logs:
        for path in files:
            text = need(path, "flow log").read_text(errors="replace")
            found = collections.Counter()
            for pattern, column in LOG_MESSAGES:
                for number in re.findall(pattern, text):
                    found[column] += int(number)
            if found:
                stages.add(level_name, Path(path).stem, *[found.get(column, 0) for column in LOG_COLUMNS])
    return [kinds, stages], recover


def read_slacks(path):
    lines = need(path, "slack table").read_text().splitlines()
    if lines[0] != "instance\tcell\tslack_ns":
        raise AnalysisError(f"{path} has no slack header")
    slack = {}
    for line in lines[1:]:
        instance, _, value = line.split("\t")
        slack[instance] = float(value) if value != "none" else None
    return slack


# levers

def lever_table(context):
    table = Table("Levers for the next release", ["Lever", "Saving (mW)", "Saving (um2)", "Rests on"],
                  "Estimates on the workload of the top, at the typical corner; none is applied. Savings of the "
                  "four tiles count all four.")
    for row in context:
        table.add(*row)
    return table


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if argv[:1] == ["join"]:
        return join(argv[1:])
    parser = argparse.ArgumentParser(description="power and area tables of the signed layouts at one speed grade; "
                                                 "'join' puts the grades' tables into one file")
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tile-config", required=True, help="the sign-off configuration of the tile's run")
    parser.add_argument("--top-config", required=True, help="the sign-off configuration of the top's run")
    parser.add_argument("--tile-def", required=True, help="the tile's DEF that the runs must have signed")
    parser.add_argument("--top-def", required=True, help="the top's DEF that the runs must have signed")
    parser.add_argument("--grade", required=True, help="the speed grade in MHz")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's clk period")
    parser.add_argument("--analysis", required=True, help="folder of the runs, sessions and slack tables")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile-synth", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--tile-log", action="append", default=[])
    parser.add_argument("--top-log", action="append", default=[])
    parser.add_argument("--run", default="trial run", help="the name of the sign-off runs in the captions")
    parser.add_argument("--baseline", required=True, help="the earlier release's generated tables")
    parser.add_argument("--release", required=True, help="the release of the signed layouts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-mw", type=float, default=0.05)
    arguments = parser.parse_args(argv)
    try:
        return build(arguments)
    except AnalysisError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


def build(arguments):
    analysis = Path(arguments.analysis)
    period = arguments.period_ns
    cells = netlist.read_liberty(arguments.liberty)
    sizes = netlist.read_lef_sizes(arguments.lef)
    tile = Level("pse_tile", arguments.tile_signoff, cells, arguments.tile_config, arguments.tile_def, period)
    top = Level("pse_top", arguments.top_signoff, cells, arguments.top_config, arguments.top_def, period)
    tile_report = hashlib.sha256((tile.folder / "report.json").read_bytes()).hexdigest()
    counted = [path for path in top.files if path.endswith("/report.json")]
    if not counted or any(top.files[path] != tile_report for path in counted):
        raise AnalysisError(f"the top's run {top.folder} did not count the tile's run {tile.folder} "
                            f"(it read {', '.join(counted) or 'no tile report'})")
    baseline = compare.Baseline(arguments.baseline, arguments.grade)
    if baseline.release != previous_release(arguments.release):
        raise AnalysisError(f"{arguments.baseline} holds release {baseline.release}'s tables, not "
                            f"{previous_release(arguments.release)}'s")
    run = arguments.run
    sections = []

    tables, worst = kind_and_group(tile, top, run)
    if worst > arguments.tolerance_mw:
        raise AnalysisError(f"the instances' sums differ from sign-off's figures by up to {worst:.4f} mW")
    sections.append(("Breakdown", tables))
    macro = macro_group(tile, top, run)

    phases, sessions, duration, (summed, run_energy) = phase_tables(tile, top, analysis, run, period)
    if abs(summed - run_energy) > 0.02 * run_energy:
        raise AnalysisError(f"the phases' energies add up to {summed:.2f} nJ, the whole run's to {run_energy:.2f} nJ")
    own_here = mw(sum(row.total for row in sessions["run"][0].values()))
    own_signoff = mw(sum(row.total for row in top.rows.values()))
    if abs(own_here - own_signoff) > 0.01 * own_signoff:
        raise AnalysisError(f"the whole run gives the top {own_here:.2f} mW without its tiles, sign-off {own_signoff:.2f} mW")
    tile_table, tile_classes, tile_top_classes = tile_units(tile, run, sessions["run"][1])
    top_table, top_sums = top_units(tile, top, run)
    sections.append(("Units", [macro, tile_table, top_table]))
    sections.append(("Phases", phases))

    # the RTL run that marked the phases must have run at the grade's clock
    counts = read_counts(analysis / "rtl" / "rtl.log")
    outside_reset = sum(end - start for phase, start, end in read_windows(analysis / "windows.tsv") if phase != "reset")
    if abs(counts["edges"]["clk"] - outside_reset / 1000 / period) > 2:
        raise AnalysisError(f"the RTL run counts {counts['edges']['clk']} clk edges outside reset, its windows "
                            f"{outside_reset / 1000 / period:.0f} at {period} ns")
    phase_nets = {(key, phase): saif.read_table(analysis / "activity" / f"{phase}.{key}.tsv")
                  for key in ("top", "tile") for phase in sessions}
    idle_phase = {"pse_top": "idle", "pse_tile": "load"}
    flops, flop_savings = flop_table([(top, 1), (tile, TILES)], phase_nets, sessions, idle_phase)
    slots, slot_savings, clearing = slot_table(counts)
    srams, reads, writes = sram_table(counts)
    sections.append(("Activity", [gate_table(counts, [tile, top]), gate_savings(tile, top, analysis, sizes), flops,
                                  slots, srams]))

    area, area_figures = area_tables([tile, top], sizes)
    for name, (placed, figure) in area_figures.items():
        if figure is None or abs(placed - float(figure)) > 1.0:
            raise AnalysisError(f"the placed cell area of {name} adds up to {placed:,.1f} um2, sign-off's to {figure}")
    synth = {"pse_tile": read_synth_masters(arguments.tile_synth), "pse_top": read_synth_masters(arguments.top_synth)}
    slacks = {level.name: read_slacks(analysis / "slack" / f"{level.name}.tsv") for level in (tile, top)}
    repairs, recover = repair_tables([tile, top], sizes, synth, slacks,
                                     [("pse_tile", arguments.tile_log), ("pse_top", arguments.top_log)])
    tree, repeaters = clock_tree_table([tile, top], sizes)
    sections.append(("Area", area + repairs + [tree, scan_table([tile, top], sizes)]))

    levers = levers_of(tile, top, sessions, duration, flop_savings, slot_savings, clearing, tile_top_classes, recover,
                       repeaters, sizes["sg13g2_slgcp_1"], sizes)
    sections.append(("Levers", [lever_table(levers)]))

    grade = arguments.grade
    names = [f"Release {baseline.release} ({baseline.grade} MHz, {baseline.run})",
             f"Release {arguments.release} ({grade} MHz, {run})"]
    here = compare.current([table for _, tables in sections for table in tables],
                           {name: placed for name, (placed, _) in area_figures.items()})
    comparison = [goal_table([tile, top], run), compare.headline(baseline, here, names, Table),
                  compare.kinds_and_groups(baseline, here, names, Table)]
    comparison += compare.units(baseline, here, names, Table)
    comparison.append(compare.phases(baseline, here, names, Table))
    comparison.append(release_changes(baseline, here, names))
    comparison.append(compare.levers(baseline, here, names, Table))
    sections.insert(0, (f"{names[0]} against {names[1]}", comparison))

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    heading = f"{grade} MHz"
    text = [f".. {heading}: the sign-off runs of both levels ({run})", "", heading, "=" * len(heading), ""]
    for title, tables in sections:
        text += [title, "-" * len(title), ""]
        text += [table.rst() for table in tables]
    notes = [f"placed cell area of {name}: {placed:,.1f} um2 here, sign-off's cell_area_um2 {float(figure):,.1f}"
             for name, (placed, figure) in area_figures.items()]
    notes += [f"{level.name} signed by {level.folder.name} ({level.config.name}, sign-off {level.version}, verdict "
              f"{level.verdict}): {level.signed_def[0]} {level.signed_def[1][:12]}" for level in (tile, top)]
    text += ["Checks", "------", "", *[f"* {note}" for note in notes],
             f"* phases add up to {summed:.2f} nJ against {run_energy:.2f} nJ for the whole run",
             f"* the whole run's activity gives the top {own_here:.3f} mW without its tiles, sign-off's "
             f"{own_signoff:.3f} mW ({own_here - own_signoff:+.3f} mW)",
             f"* instances against sign-off's figures within {worst:.4f} mW", ""]
    out.write_text("\n".join(text))
    tsv = out.with_suffix(".tsv.d")
    tsv.mkdir(exist_ok=True)
    for _, tables in sections:
        for table in tables:
            name = re.sub(r"[^a-z0-9]+", "_", table.title.lower()).strip("_")
            (tsv / f"{name}.tsv").write_text(table.tsv())
    print(f"wrote {out}")
    return 0


def read_goals(config):
    """The [[goal]] entries of a sign-off configuration and of the files that it includes, which sit beside the
    project's signoff/ folder."""
    settings = tomllib.loads(need(config, "sign-off configuration").read_text())
    included = settings.get("include", [])
    goals = []
    for name in [included] if isinstance(included, str) else included:
        goals += read_goals(Path(config).resolve().parent.parent / name)
    return goals + settings.get("goal", [])


def goal_table(levels, run):
    table = Table("Goals", ["Level", "Figure", "Goal (at most)", "Signed", "Margin", "Sign-off's goals check"],
                  f"The power and area goals of each level's sign-off configuration against the figures of its "
                  f"run ({run}).")
    for level in levels:
        goals = [goal for goal in level.goals if goal["figure"].endswith(("_mw", "_um2"))]
        if not any(goal["figure"].endswith("_mw") for goal in goals):
            raise AnalysisError(f"{level.config} sets no power goal")
        judged = {item["name"]: item["status"] for item in level.checks.get("goals", {}).get("items", [])}
        for goal in goals:
            if "max" not in goal:
                raise AnalysisError(f"{level.config}: the goal on {goal['figure']} has no upper bound")
            value = level.figure(goal["figure"])
            limit = float(goal["max"])
            status = judged.get(goal["figure"])
            if status not in ("pass", "fail") or (status == "pass") != (value <= limit):
                raise AnalysisError(f"{level.folder}/report.json: the goals check says {status or 'nothing'} "
                                    f"of {goal['figure']} {value:.4f} against at most {limit}")
            table.add(level.name, goal["figure"], limit, value, limit - value, status)
    return table


def join(argv):
    parser = argparse.ArgumentParser(prog="report.py join", description="the grades' tables in one file")
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("MHZ", "TABLES"))
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)
    runs, parts = [], []
    try:
        for grade, path in arguments.grade:
            lines = need(path, f"tables of the {grade} MHz grade").read_text().splitlines()
            first = re.fullmatch(rf"\.\. {grade} MHz: the sign-off runs of both levels \((.+)\)", lines[0])
            if not first:
                raise AnalysisError(f"{path} does not hold the {grade} MHz tables")
            runs.append(f"{grade} MHz: {first.group(1)}")
            parts += lines + [""]
    except AnalysisError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    text = [f".. Generated by {arguments.command} from the sign-off runs of both levels at each grade "
            f"({'; '.join(runs)}); do not edit.", "", *parts]
    Path(arguments.out).write_text("\n".join(text).rstrip("\n") + "\n")
    print(f"wrote {arguments.out}")
    return 0


def previous_release(release):
    major, minor = (int(part) for part in release.split("."))
    if minor == 0:
        raise AnalysisError(f"no earlier release to compare {release} with")
    return f"{major}.{minor - 1}"


def gate_session(analysis, lever, level):
    return netlist.read_instance_power(analysis / "gates" / f"{lever}.{level}.tsv")


def gate_savings(tile, top, analysis, sizes):
    """What the clock gates save on the signed layouts: each lever's gates opened, on sign-off's workloads."""
    table = Table("Clock gates opened on the signed layouts", ["Gates", "Gates in the tile", "Gates at the top",
                                                              "Saving (mW)", "Their area (um2)"],
                  "Sign-off's power of each level again with sign-off's own activity, every pin below the "
                  "opened gates at the rate of their clock input. The saving counts the tile four times, as "
                  "sign-off does at the top.")
    for lever, name in (("stage", "stage clock gates"), ("rare", "gates of rarely written registers"),
                        ("new", "both kinds together")):
        counts, area, opened = [], 0.0, 0.0
        for level, factor in ((tile, TILES), (top, 1)):
            key = level.name[4:]
            listed = need(analysis / "gates" / f"{lever}.{key}.list", "gate list").read_text().split()
            unknown = [gate for gate in listed if gate not in level.design.masters]
            if unknown:
                raise AnalysisError(f"the {lever} gate list of {level.name} names {unknown[0]}, which is not in the layout")
            counts.append(len(listed))
            area += factor * sum(sizes[level.design.masters[gate]] for gate in listed)
            log = need(analysis / "gates" / f"{lever}.{key}.log", "gate session log").read_text()
            before = re.search(r"^GATES signoff_mw ([\d.]+)$", log, re.M)
            signed = mw(sum(row.total for row in level.rows.values()))
            if not before or abs(float(before.group(1)) - signed) > 0.01:
                raise AnalysisError(f"the {lever} gate session of {level.name} starts from "
                                    f"{before.group(1) if before else 'no'} mW, sign-off's instances add up to {signed:.4f}")
            rows = gate_session(analysis, lever, key)
            opened += factor * (sum(row.total for row in rows.values()) - sum(row.total for row in level.rows.values()))
        table.add(name, counts[0], counts[1], mw(opened), area)
    return table


def release_changes(old, new, names):
    """The merge stage that release 1.4 added, the feed register that it removed and the clock trees."""
    table = Table("What the release changed", ["Item", names[0], names[1], "Change"],
                  "The top on its own workload and the clock trees of both levels, each figure from the tables of "
                  "its release. A unit holds its registers, the logic that they feed and its clock gates.")

    def top_units(side, pattern):
        power = sum(value for unit, value in side.column("Power of the top by unit", "Unit", "Total (mW)").items()
                    if re.search(pattern, unit))
        area = sum(compare.number(row["Area (um2)"], side.path) for row in side.rows("Cell area by unit")
                   if row["Level"] == "pse_top" and re.search(pattern, row["Unit"]))
        registers = sum(compare.number(row["Registers"], side.path)
                        for row in side.rows("Registers clocked while their data does not change")
                        if row["Level"] == "pse_top" and re.search(pattern, row["Unit"]))
        return power, area, registers

    merge = r"^(clock gates of )?merge "
    feeders = r"^(clock gates of )?feeders?( \d)?$"
    for label, pattern in (("merge, every stage with its gates and group fields", merge), ("feeders, all four", feeders)):
        before, after = top_units(old, pattern), top_units(new, pattern)
        for index, what in enumerate(("power (mW)", "cell area (um2)", "registers")):
            if what == "registers":
                table.add(f"{label}, {what}", int(before[index]), int(after[index]), int(after[index] - before[index]))
            else:
                table.add(f"{label}, {what}", before[index], after[index], after[index] - before[index])
    stages = sorted({unit for side in (old, new) for unit in side.column("Power of the top by unit", "Unit", "Total (mW)")
                     if re.match(r"^merge E\d+ ", unit)}, key=lambda unit: (int(re.match(r"^merge E(\d+)", unit).group(1)),
                                                                         unit not in old.column(
                                                                             "Power of the top by unit", "Unit", "Total (mW)")))
    for unit in stages:
        values = []
        for side in (old, new):
            found = side.column("Power of the top by unit", "Unit", "Total (mW)")
            values.append(found[unit] + found.get("clock gates of " + unit, 0.0) if unit in found else None)
        table.add(f"{unit} with its gates, power (mW)", *[value if value is not None else "" for value in values],
                  values[1] - values[0] if None not in values else "")
    for level in ("pse_tile", "pse_top"):
        for column, what in (("Cells", "cells"), ("Power (mW)", "power (mW)"), ("Driving one tree cell", "single-load cells")):
            before = old.value("Clock tree cells", column, Level=level)
            after = new.value("Clock tree cells", column, Level=level)
            if column == "Power (mW)":
                table.add(f"clock tree of {level}, {what}", before, after, after - before)
            else:
                table.add(f"clock tree of {level}, {what}", int(before), int(after), int(after - before))
    return table


# one gate a lane stage (input, sampler E4, sampler E5, draw, prefix sum, filter E7, filter output) and the
# tile sort in each tile, and one for each feeder and merge stage (E9 to E12) at the top
STAGE_GATES = TILES * (2 * 7 + 1) + 4 + 4
SLOT_LABELS = {"lane": "the lane outputs", "tile": "the tile outputs", "e9": "E9", "e10": "E10", "e11": "E11",
               "drive": "the drive lines"}


def levers_of(tile, top, sessions, duration, flop_savings, slot_savings, clearing, tile_top_classes, recover,
              repeaters, gate_size, sizes):
    rows = []
    run_top, run_tile = sessions["run"]
    run_ps = duration["run"]

    # stage clocks gated outside sweeps: the registers' idle edges and the tree below the gates
    gated_units = set(units.UNIT_CLASSES_GATED)
    flops_outside = sum(outside for (level, unit), (outside, _) in flop_savings.items() if unit in gated_units)
    tree_outside = 0.0
    for phase, (top_rows, tile_rows) in sessions.items():
        if phase in SWEEP_PHASES or phase == "run":
            continue
        tree = sum(row.total for name, row in tile_rows.items()
                   if tile.attribution.shares.get(name, {}).get("clock tree buffers")) * TILES
        tree += sum(row.total for name, row in top_rows.items()
                    if top.attribution.shares.get(name, {}).get("clock tree buffers")) * _gated_share(top)
        tree_outside += tree * duration[phase] / run_ps
    stage_gated = any(units.unit_class(units.gated_unit(unit) or "") in gated_units
                      for level in (tile, top) for shares in level.attribution.shares.values() for unit in shares)
    if stage_gated:
        rows.append(["Stage registers still on the free clock, gated outside sweeps", f"{mw(flops_outside):.1f}", "",
                     "their edges with no change outside sweeps; the stages' own gates are in place, and the tree "
                     "above them runs on every edge"])
    gate_area = STAGE_GATES * gate_size
    if not stage_gated:
        rows.append(["Clock gates on the lane, tile sort, feeder and merge stages, closed outside sweeps",
                     f"{mw(flops_outside + tree_outside):.1f}", f"-{gate_area:,.0f}",
                     f"registers' edges with no change outside sweeps ({mw(flops_outside):.1f} mW) and the tree below "
                     f"the gates in those phases ({mw(tree_outside):.1f} mW); "
                     f"{100 * (1 - (duration.get('sweep', 0) + duration.get('sweep_load', 0)) / run_ps):.0f}% of "
                     f"this workload has no sweep, and the saving grows with the gaps between laser cycles; area for "
                     f"{STAGE_GATES} gates without their enables"])
    rarely = sum(within + outside for (level, unit), (outside, within) in flop_savings.items()
                 if unit in ("tile seeds and group line", "reset tree"))
    rows.append(["Seed, group-line and relay registers on gated clocks", f"{mw(rarely):.1f}", "",
                 "their edges with no change, whole run"])

    # empty slots that are still cleared ahead of the drive lines, which must stay zero
    parts, saving = [], 0.0
    run_sums = by_class(unit_sums(run_top, top.attribution))
    stage_units = [("lane", tile_top_classes, "dead-time filter", TILES), ("tile", tile_top_classes, "tile sort", TILES)]
    stage_units += [(stage, run_sums, unit, 1) for stage, unit in units.MERGE_STAGES.items()]
    for stage, sums, unit, factor in stage_units:
        if unit not in sums:
            raise AnalysisError(f"no power of the unit {unit} on the top's workload")
        saving += sums[unit][3] * factor * slot_savings[stage]
        parts.append(f"{stage} {100 * slot_savings[stage]:.0f}%")
    cleared = [SLOT_LABELS[stage] for stage in clearing if stage != "drive"]
    rows.append(["Empty slots keep their last time and source where a stage still clears them ("
                 + (" and ".join(cleared) or "none") + "; the drive lines stay zero)", f"up to {mw(saving):.1f}",
                 "about 0", "Data toggles of the slot registers (" + ", ".join(parts) + "), taken as the share of "
                 "each stage's whole power, so an upper bound"])

    # srams
    if "idle" not in sessions:
        raise AnalysisError("the workload has no idle phase to measure the SRAMs without access")
    sram_idle = sum(row.total for name, row in sessions["idle"][0].items() if top.design.masters.get(name) == SRAM_MASTER)
    rows.append(["SRAM enables", "0", "0", "reads a sweep are the minimum 2,048 and each word is written once; "
                 f"with no access the eight SRAMs draw {mw(sram_idle):.2f} mW"])

    # recovery on slack and the flow's pessimism
    for (level, kind), (count, area, watts, tight, tight_area, tight_watts) in sorted(recover.items()):
        factor = TILES if level == "pse_tile" else 1
        what = ("their internal and leakage power, the wires stay" if kind != "resized cells" else
                "their internal and leakage power in the share of their growth in area")
        rows.append([f"{kind.capitalize()} on paths over {IDLE_SLACK_NS:g} ns slack, {level}"
                     + (" (four tiles)" if factor > 1 else ""),
                     f"{mw(watts) * factor:.2f}", f"{area * factor:,.0f}", f"{count * factor:,} cells; {what}"])
    tight = sum(values[3] * (TILES if level == "pse_tile" else 1) for (level, _), values in recover.items())
    tight_area = sum(values[4] * (TILES if level == "pse_tile" else 1) for (level, _), values in recover.items())
    tight_watts = sum(values[5] * (TILES if level == "pse_tile" else 1) for (level, _), values in recover.items())
    rows.append([f"Repair against sign-off's extraction instead of the flow's, which reads up to {PESSIMISM_NS:g} ns "
                 "worse with its margin", f"up to {mw(tight_watts):.2f}", f"up to {tight_area:,.0f}",
                 f"{tight:,} repair cells on paths within {PESSIMISM_NS:g} ns of sign-off's slack"])

    # the crossing's copy of the seeds
    held = [name for name, master in top.design.masters.items() if name.startswith("u_cdc_command.hold_seeds")
            and master in top.cells and top.cells[master].sequential]
    if not held:
        raise AnalysisError("the top has no u_cdc_command.hold_seeds registers")
    held_area = sum(sizes[top.design.masters[name]] for name in held)
    held_power = sum(run_top[name].total for name in held if name in run_top)
    rows.append(["The APB seed registers serve as the command's hold registers, with seed writes held off while a "
                 "command is in flight", f"{mw(held_power):.2f}", f"{held_area:,.0f}",
                 f"{len(held):,} hold registers of u_cdc_command (seeds), their cells alone, without the load "
                 "they add to the seed words"])

    # clock tree
    count = sum(values[0] * (TILES if level == "pse_tile" else 1) for level, values in repeaters.items())
    area = sum(values[1] * (TILES if level == "pse_tile" else 1) for level, values in repeaters.items())
    watts = sum(values[2] * (TILES if level == "pse_tile" else 1) for level, values in repeaters.items())
    rows.append(["Shallower clock trees without single-load repeaters", f"{mw(watts):.2f}", f"{area:,.0f}",
                 f"{count:,} tree cells that drive one other tree cell (sign-off's runs)"])
    return rows


def _gated_share(top):
    """The share of the top's clk registers that sit in stages a sweep gate would close."""
    gated = total = 0
    for instance, master in top.design.masters.items():
        cell = top.cells.get(master)
        if cell is None or not cell.sequential or cell.clock_gate or master in MACROS:
            continue
        total += 1
        unit = units.unit_class(next(iter(top.attribution.shares[instance])))
        gated += unit in units.UNIT_CLASSES_GATED
    return gated / total if total else 0.0


if __name__ == "__main__":
    sys.exit(main())
