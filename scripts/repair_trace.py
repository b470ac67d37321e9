import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "power"))
from netlist import AnalysisError, need, plain  # noqa: E402
from report import IDLE_SLACK_NS, REPAIR_KINDS  # noqa: E402

UNTIMED = ("clock tree buffers", "hold buffers", "antenna diodes")


def read_stage(label, path):
    lines = need(path, f"instance list of {label}").read_text().splitlines()
    if not lines or not lines[0].startswith("source\t"):
        raise AnalysisError(f"{path}: no source line")
    if not lines[-1].startswith("instances\t"):
        raise AnalysisError(f"{path}: no closing count, the list is cut")
    cells = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise AnalysisError(f"{path}:{number}: {len(fields)} fields, not 5")
        name, master, area = plain(fields[0]), fields[1], fields[2]
        try:
            cells[name] = (master, float(area))
        except ValueError:
            raise AnalysisError(f"{path}:{number}: area {area!r} is no number") from None
    if len(cells) != int(lines[-1].split("\t")[1]):
        raise AnalysisError(f"{path}: {len(cells)} instances read, the list counts {lines[-1].split()[1]}")
    return lines[0].split("\t")[1], cells


def read_slacks(path):
    lines = need(path, "slack table").read_text().splitlines()
    if lines[0] != "instance\tcell\tslack_ns":
        raise AnalysisError(f"{path}: no slack header")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise AnalysisError(f"{path}:{number}: {len(fields)} fields, not 3")
        if fields[2] == "none":
            slacks[fields[0]] = None
            continue
        try:
            slacks[fields[0]] = float(fields[2])
        except ValueError:
            raise AnalysisError(f"{path}:{number}: slack {fields[2]!r} is no number") from None
    return slacks


def scan_twin(master):
    return master.replace("sg13g2_dfrbp", "sg13g2_sdfrbp")


def trace(stages, slacks):
    kinds = [(re.compile(pattern), kind) for pattern, kind in REPAIR_KINDS]
    labels = [label for label, _ in stages]
    first_label, first = stages[0]
    final_label, final = stages[-1]
    missing = sorted(set(final) - set(slacks))
    if missing:
        raise AnalysisError(f"{len(missing)} instances of {final_label} have no slack, first {missing[0]}: "
                            "the slack table is of another layout")
    rows = []
    for name, (master, area) in final.items():
        kind = next((kind for pattern, kind in kinds if pattern.search(name)), None)
        if kind:
            # the stage from which the cell stayed, named by its output database
            born = final_label
            for label, cells in reversed(stages):
                if name not in cells:
                    break
                born = label
            rows.append((name, kind, born, master, area, slacks[name]))
            continue
        if name not in first:
            continue
        before = first[name][0]
        if master == before or master == scan_twin(before):
            continue
        changed = None
        for (label, cells), (_, earlier) in zip(stages[1:], stages):
            if name in cells and name in earlier and cells[name][0] != earlier[name][0]:
                changed = label
        if changed is None:
            raise AnalysisError(f"{name}: master {before} in {first_label} and {master} in {final_label}, "
                                "with no stage between that changed it")
        sizes = {master: area for cells in (first, final) for master, area in cells.values()}
        rows.append((name, "resized cells", changed, master, area - sizes[before], slacks[name]))
    return labels, rows


def summary(labels, rows):
    table = collections.OrderedDict()
    order = {label: index for index, label in enumerate(labels)}
    for name, kind, stage, master, area, slack in sorted(rows, key=lambda row: (order[row[2]], row[1])):
        entry = table.setdefault((stage, kind), [0, 0.0, 0, 0.0])
        entry[0] += 1
        entry[1] += area
        if kind not in UNTIMED and slack is not None and slack > IDLE_SLACK_NS:
            entry[2] += 1
            entry[3] += area
    return table


def main(argv=None):
    parser = argparse.ArgumentParser(description="the flow stage that left each repair cell of a layout")
    parser.add_argument("--stage", action="append", required=True,
                        help="LABEL=TSV of an instance list, in flow order, synthesis first and the signed layout last")
    parser.add_argument("--slack", required=True, help="sign-off's slack table of the last stage's layout")
    parser.add_argument("--cells", required=True, help="table of every repair cell written here")
    parser.add_argument("--table", required=True, help="table by stage and kind written here")
    args = parser.parse_args(argv)
    try:
        stages = []
        for item in args.stage:
            label, _, path = item.partition("=")
            if not path:
                raise AnalysisError(f"--stage {item}: LABEL=TSV expected")
            stages.append((label, read_stage(label, path)[1]))
        if len(stages) < 2:
            raise AnalysisError("at least synthesis and the signed layout are needed")
        labels, rows = trace(stages, read_slacks(args.slack))
        table = summary(labels, rows)
    except AnalysisError as error:
        print(f"repair trace: {error}", file=sys.stderr)
        return 1

    with open(args.cells, "w") as output:
        output.write("instance\tkind\tstage\tmaster\tarea_um2\tslack_ns\n")
        for name, kind, stage, master, area, slack in sorted(rows):
            output.write(f"{name}\t{kind}\t{stage}\t{master}\t{area:.2f}\t{'none' if slack is None else slack}\n")
    with open(args.table, "w") as output:
        output.write(f"stage\tkind\tcells\tarea_um2\tover_{IDLE_SLACK_NS:g}ns\tover_area_um2\n")
        for (stage, kind), (cells, area, loose, loose_area) in table.items():
            output.write(f"{stage}\t{kind}\t{cells}\t{area:.1f}\t{loose}\t{loose_area:.1f}\n")
    width = max(len(stage) + len(kind) for stage, kind in table) + 3
    print(f"{'stage, kind':<{width}} {'cells':>6} {'um2':>9} {'>1 ns':>6} {'um2':>9}")
    for (stage, kind), (cells, area, loose, loose_area) in table.items():
        print(f"{stage + ', ' + kind:<{width}} {cells:>6} {area:>9.1f} {loose:>6} {loose_area:>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
