import re

from netlist import AnalysisError, need

# tables of the earlier release that the comparison reads, each with the columns it needs
NEEDED = {
    "Power by kind": ["Level", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Tiles' own runs (mW)", "Total (mW)"],
    "Power by group": ["Level", "Clock (mW)", "Sequential (mW)", "Combinational (mW)", "Macro (mW)", "Total (mW)"],
    "Power of the tile by unit": ["Unit", "Tile (mW)", "Four tiles, top workload (mW)"],
    "Power of the top by unit": ["Unit", "Total (mW)"],
    "Power over the workload's phases": ["Phase", "Top own (mW)", "SRAMs (mW)", "Four tiles (mW)", "Total (mW)"],
    "Power of each phase by group": ["Phase", "Clock tree and gates (mW)", "Registers (mW)", "Total (mW)"],
    "Registers clocked while their data does not change": ["Level", "Unit", "Power outside sweeps (mW)",
                                                           "Power within sweeps (mW)"],
    "Data toggles of the slot registers": ["Stage", "In valid slots", "Clearing or filling an empty slot"],
    "Cell area by unit": ["Level", "Unit", "Cells", "Area (um2)"],
    "Repair cells in the signed layouts": ["Level", "Kind", "Cells", "Area (um2)", "Power (mW)"],
    "Clock tree cells": ["Level", "Cells", "Area (um2)", "Power (mW)"],
    "Levers for the next release": ["Lever", "Saving (mW)", "Saving (um2)"],
}


KEYS = {"Level", "Unit", "Phase", "Stage", "Kind", "Lever"}


class Tables:
    """Generated tables by title, each a header and rows of text cells."""

    def __init__(self, tables, path, cell_area):
        self.tables, self.path, self.cell_area = tables, path, cell_area

    def rows(self, title):
        header, rows = self.tables[title]
        return [dict(zip(header, row)) for row in rows]

    def value(self, title, column, **match):
        found = [row for row in self.rows(title) if all(row[key] == wanted for key, wanted in match.items())]
        if len(found) != 1:
            raise AnalysisError(f"{self.path}: table '{title}' has {len(found)} rows for {match}, not one")
        return number(found[0][column], f"{self.path}: '{title}', {match}, {column}")

    def column(self, title, key, column):
        return {row[key]: number(row[column], f"{self.path}: '{title}', {row[key]}, {column}") for row in self.rows(title)}


def current(tables, cell_area):
    return Tables({table.title: (table.header, table.rows) for table in tables}, "this run", cell_area)


class Baseline(Tables):
    """The generated tables of a release, read back from their reStructuredText."""

    def __init__(self, path):
        text = need(path, "tables of the earlier release").read_text()
        super().__init__(_tables(text, path), path, {})
        for title, columns in NEEDED.items():
            if title not in self.tables:
                raise AnalysisError(f"{path} has no table '{title}'")
            header = self.tables[title][0]
            for column in columns:
                if column not in header:
                    raise AnalysisError(f"{path}: table '{title}' has no column '{column}'")
                if column in KEYS:
                    continue
                for row in self.rows(title):
                    number(row[column], f"{path}: '{title}', row '{row[header[0]]}', column '{column}'")
        self.cell_area = {}
        for level, value in re.findall(r"^\* placed cell area of (\w+): ([\d,.]+) um2", text, re.M):
            self.cell_area[level] = number(value, path)
        if set(self.cell_area) != {"pse_tile", "pse_top"}:
            raise AnalysisError(f"{path} lacks the placed cell area of both levels in its checks")


def number(cell, where):
    text = cell.strip().replace(",", "").rstrip("%")
    text = re.sub(r"^(up to|about) ", "", text)
    if text == "":
        return 0.0
    try:
        return float(text)
    except ValueError:
        raise AnalysisError(f"{where}: '{cell}' is not a number")


def _tables(text, path):
    lines = text.splitlines()
    tables = {}
    at = 0
    while at < len(lines) - 1:
        title, rule = lines[at], lines[at + 1]
        if not (title.strip() and re.fullmatch(r"~+", rule) and len(rule) == len(title)):
            at += 1
            continue
        at += 2
        while at < len(lines) and not lines[at].startswith(".. list-table::"):
            if at + 1 < len(lines) and re.fullmatch(r"[~-]+", lines[at + 1]) and lines[at].strip():
                raise AnalysisError(f"{path}: '{title}' has no list-table")
            at += 1
        at += 1
        rows = []
        while at < len(lines) and (not lines[at].strip() or lines[at].startswith("   ")):
            line = lines[at]
            if line.startswith("   * - ") or line == "   * -":
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") or line == "     -":
                if not rows:
                    raise AnalysisError(f"{path} line {at + 1}: a cell before the first row of '{title}'")
                rows[-1].append(line[7:].strip())
            elif line.strip() and not line.strip().startswith(":"):
                raise AnalysisError(f"{path} line {at + 1}: unparsed line in '{title}': {line.strip()[:60]}")
            at += 1
        if not rows:
            raise AnalysisError(f"{path}: '{title}' has an empty list-table")
        header = rows[0]
        for number_, row in enumerate(rows[1:], 1):
            if len(row) != len(header):
                raise AnalysisError(f"{path}: row {number_} of '{title}' has {len(row)} cells under "
                                    f"{len(header)} columns")
        tables[title] = (header, rows[1:])
    if not tables:
        raise AnalysisError(f"{path} holds no table")
    return tables


# comparison tables

KIND = "Power by kind"
GROUP = "Power by group"
TILE_UNITS = "Power of the tile by unit"
TOP_UNITS = "Power of the top by unit"
PHASES = "Power over the workload's phases"
PHASE_GROUPS = "Power of each phase by group"
IDLE = "idle (no sweep, load or access)"


def _change(before, after):
    share = f"{100 * (after - before) / before:+.1f}%" if before else ""
    return [before, after, after - before, share]


def headline(old, new, names, make_table):
    """The figures that the releases are known by."""
    table = make_table("Release against release", ["Figure", names[0], names[1], "Change", "Change (share)"],
                       "Power in mW at the typical corner. Sign-off counts each tile at the top with the tile's own "
                       "run; the chip's supply budget takes the top's workload with the tiles at its activity.")
    rows = [
        ("Tile, sign-off on its own workload (mW)", lambda side: side.value(KIND, "Total (mW)", Level="pse_tile")),
        ("Top, sign-off with each tile at its own run (mW)",
         lambda side: side.value(KIND, "Total (mW)", Level="pse_top")),
        ("Top's workload, tiles at its activity: the supply budget (mW)",
         lambda side: side.value(PHASES, "Total (mW)", Phase="whole run")),
        ("Each tile in the top's workload (mW)",
         lambda side: side.value(TILE_UNITS, "Four tiles, top workload (mW)", Unit="tile") / 4),
        ("Idle cycle, no sweep, load or access (mW)", lambda side: side.value(PHASES, "Total (mW)", Phase=IDLE)),
        ("Sweeps with loading (mW)", lambda side: side.value(PHASES, "Total (mW)", Phase="sweeps with loading")),
        ("Placed cell area of the tile (um2)", lambda side: side.cell_area["pse_tile"]),
        ("Placed cell area of the top (um2)", lambda side: side.cell_area["pse_top"]),
    ]
    for name, read in rows:
        table.add(name, *_change(read(old), read(new)))
    return table


def kinds_and_groups(old, new, names, make_table):
    table = make_table("Release against release by kind and group", ["Level", "Figure", names[0], names[1],
                                                                     "Change (mW)"],
                       "Sign-off's power of each level on its own workload, tiles at their own run at the top.")
    for level in ("pse_tile", "pse_top"):
        for title, column in ((KIND, "Internal (mW)"), (KIND, "Switching (mW)"), (KIND, "Leakage (mW)"),
                              (KIND, "Tiles' own runs (mW)"), (GROUP, "Clock (mW)"), (GROUP, "Sequential (mW)"),
                              (GROUP, "Combinational (mW)"), (GROUP, "Macro (mW)"), (KIND, "Total (mW)")):
            before, after = old.value(title, column, Level=level), new.value(title, column, Level=level)
            if before or after:
                table.add(level, column.replace(" (mW)", "").lower(), before, after, after - before)
    return table


def _top_unit_class(unit):
    if unit.startswith("clock gates"):
        return "clock gates"
    return re.sub(r"^(tile|feeder|SRAM b\d k)\s*\d$", lambda match: match.group(1).split()[0] + "s", unit)


def units(old, new, names, make_table):
    tile = make_table("Release against release by unit of the tile", ["Unit", f"{names[0]}, tile (mW)",
                                                                      f"{names[1]}, tile (mW)", "Change (mW)",
                                                                      f"{names[0]}, four tiles, top workload (mW)",
                                                                      f"{names[1]}, four tiles, top workload (mW)"],
                      "One tile on its own workload, and four tiles with the activity of the top's workload.")
    own = [old.column(TILE_UNITS, "Unit", "Tile (mW)"), new.column(TILE_UNITS, "Unit", "Tile (mW)")]
    busy = [old.column(TILE_UNITS, "Unit", "Four tiles, top workload (mW)"),
            new.column(TILE_UNITS, "Unit", "Four tiles, top workload (mW)")]
    ordered = list(own[0]) + [unit for unit in own[1] if unit not in own[0]]
    ordered = [unit for unit in ordered if unit != "tile"] + ["tile"]
    for unit in ordered:
        before, after = own[0].get(unit, 0.0), own[1].get(unit, 0.0)
        tile.add(unit, before, after, after - before, busy[0].get(unit, 0.0), busy[1].get(unit, 0.0))
    top = make_table("Release against release by unit of the top", ["Unit", names[0] + " (mW)", names[1] + " (mW)",
                                                                    "Change (mW)"],
                     "The top on its own workload, each tile at its own run; the gates of every unit together.")
    sums = []
    for side in (old, new):
        classes = {}
        for unit, value in side.column(TOP_UNITS, "Unit", "Total (mW)").items():
            if unit == "top":
                continue
            name = _top_unit_class(unit)
            classes[name] = classes.get(name, 0.0) + value
        sums.append(classes)
    for unit in sorted(set(sums[0]) | set(sums[1]), key=lambda name: -max(sums[0].get(name, 0), sums[1].get(name, 0))):
        before, after = sums[0].get(unit, 0.0), sums[1].get(unit, 0.0)
        top.add(unit, before, after, after - before)
    before, after = old.value(TOP_UNITS, "Total (mW)", Unit="top"), new.value(TOP_UNITS, "Total (mW)", Unit="top")
    top.add("top", before, after, after - before)
    return [tile, top]


def phases(old, new, names, make_table):
    table = make_table("Release against release by phase", ["Phase", f"{names[0]} (mW)", f"{names[1]} (mW)",
                                                            "Change (mW)", f"Clock tree and gates, {names[1]} (mW)",
                                                            f"Registers, {names[1]} (mW)",
                                                            f"Clock and registers, change (mW)"],
                       "The top's workload with the tiles at its activity, top and four tiles together.")
    for row in old.rows(PHASES):
        phase = row["Phase"]
        before, after = old.value(PHASES, "Total (mW)", Phase=phase), new.value(PHASES, "Total (mW)", Phase=phase)
        clock = [side.value(PHASE_GROUPS, "Clock tree and gates (mW)", Phase=phase) for side in (old, new)]
        registers = [side.value(PHASE_GROUPS, "Registers (mW)", Phase=phase) for side in (old, new)]
        table.add(phase, before, after, after - before, clock[1], registers[1],
                  clock[1] + registers[1] - clock[0] - registers[0])
    return table
