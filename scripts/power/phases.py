import argparse
import re
import sys
from pathlib import Path

import saif
from netlist import AnalysisError, need

PHASES = ["reset", "load", "configuration", "sweep_load", "sweep", "idle"]
TILES = 4


def read_phase_log(path):
    marks = [(name, int(time)) for name, time in re.findall(r"^PHASE (\w+) (\d+)$", need(path, "run log").read_text(), re.M)]
    if not marks or marks[-1][0] != "end":
        raise AnalysisError(f"{path} has no PHASE lines ending with 'PHASE end'")
    unknown = sorted({name for name, _ in marks[:-1]} - set(PHASES))
    if unknown:
        raise AnalysisError(f"{path} names unknown phases: {', '.join(unknown)}")
    return marks


def windows(arguments):
    marks = read_phase_log(arguments.log)
    rows = ["window\tphase\tfrom_ps\tto_ps\tlimit_ps"]
    last = len(marks) - 2
    for index, ((name, start), (_, end)) in enumerate(zip(marks, marks[1:])):
        if end <= start:
            raise AnalysisError(f"phase {name} at {start} ps ends at {end} ps")
        # the last window runs to the bench's own end, so that its pass line is seen
        rows.append(f"{index:02d}\t{name}\t{start}\t{end}\t{'' if index == last else end}")
    Path(arguments.out).write_text("\n".join(rows) + "\n")


def read_windows(path):
    lines = need(path, "window table").read_text().splitlines()
    if lines[0] != "window\tphase\tfrom_ps\tto_ps\tlimit_ps":
        raise AnalysisError(f"{path} has no window header")
    rows = []
    for line in lines[1:]:
        window, phase, start, end, _ = line.split("\t")
        rows.append((window, phase, int(start), int(end)))
    return rows


def activity(arguments):
    rows = read_windows(arguments.windows)
    folder = Path(arguments.saif_dir)
    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    by_phase = {}
    for window, phase, start, end in rows:
        found = saif.read(folder / f"window_{window}.saif", keep=lambda path: path.startswith(arguments.scope))
        length = end - start
        if abs(found.duration - length) > 0.01 * length + 8000:
            raise AnalysisError(f"window {window} lasts {length} ps, its activity {found.duration:.0f} ps")
        by_phase.setdefault(phase, []).append(found)
    whole = saif.combine([item for items in by_phase.values() for item in items])
    by_phase["run"] = [whole]
    tiles = [f"{arguments.scope}/u_tile{tile}" for tile in range(TILES)]
    for phase, items in by_phase.items():
        combined = saif.combine(items)
        top = {name: values for name, values in combined.scope(arguments.scope).items()}
        saif.write_tcl(top, combined.duration, out / f"{phase}.top.tcl")
        tile = saif.mean_of(combined, tiles)
        saif.write_tcl(tile, combined.duration, out / f"{phase}.tile.tcl")
        saif.write_table(top, combined.duration, out / f"{phase}.top.tsv")
        saif.write_table(tile, combined.duration, out / f"{phase}.tile.tsv")
        if phase == "run":
            totals = [sum(values[2] for values in combined.scope(path).values()) for path in tiles]
            (out / "tile_toggles.tsv").write_text("tile\ttoggles\n" + "".join(f"{tile}\t{count:.0f}\n" for tile, count in enumerate(totals)))
    (out / "phases.txt").write_text("\n".join(sorted(by_phase)) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="workload phases: windows from the run log, activity by phase")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("windows", help="the windows of each phase, from the PHASE lines of a run")
    command.add_argument("--log", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=windows)
    command = commands.add_parser("activity", help="one activity file a phase and level, from the windows' SAIF files")
    command.add_argument("--windows", required=True)
    command.add_argument("--saif-dir", required=True)
    command.add_argument("--scope", default="pse_tb/dut")
    command.add_argument("--out-dir", required=True)
    command.set_defaults(run=activity)
    arguments = parser.parse_args(argv)
    try:
        arguments.run(arguments)
    except AnalysisError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
