#!/usr/bin/env python3
import argparse
import re
import sys

WINDOW = (0.70, 1.00)
MOST_SINKS = 32
CLONE = re.compile(r"^(.*)_clone_(\d+)$")


def main():
    parser = argparse.ArgumentParser(description="pipeline stage arrivals and register fan-out from the layout's table")
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.table) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"stage_report: cannot read {error.filename}: {error.strerror}")
        return 2

    header = {}
    stages = []
    sinks = []
    for line in lines:
        words = line.split("\t")
        if not words:
            continue
        if words[0] == "stage":
            name, count, arrival, slack, register, patterns = words[1:7]
            stages.append((name, int(count), float(arrival), float(slack), register, patterns))
        elif words[0] == "sinks":
            sinks.append((words[1].replace("\\", ""), words[2], int(words[3])))
        else:
            header[words[0]] = "\t".join(words[1:])
    if "period_ns" not in header or "registers" not in header or not stages:
        print(f"stage_report: {arguments.table} is incomplete")
        return 2
    period = float(header["period_ns"])

    failed = []
    out = []
    out.append(f"Stage report of {header['design']}")
    out.append("")
    out.append(f"Database {header['database']}, parasitics by {header['parasitics']}, slow corner, "
               f"period {period:.4f} ns, window {WINDOW[0]:.0%} to {WINDOW[1]:.0%}.")
    out.append("")
    out.append(f"{'Stage':6} {'Registers':>9} {'Arrival ns':>10} {'Share':>6} {'Slack ns':>8}  {'In window':9}  Worst register")
    for name, count, arrival, slack, register, patterns in stages:
        if count == 0:
            out.append(f"{name:6} {0:9d} {'':>10} {'':>6} {'':>8}  {'':9}  no register matches {patterns}")
            failed.append(f"stage {name} matches no register")
            continue
        share = arrival / period
        inside = "yes" if WINDOW[0] <= share <= WINDOW[1] else "no"
        out.append(f"{name:6} {count:9d} {arrival:10.3f} {share:6.1%} {slack:8.3f}  {inside:9}  {register}")
    out.append("")

    wide = sorted((item for item in sinks if item[2] > MOST_SINKS), key=lambda item: -item[2])
    out.append(f"Registers over {MOST_SINKS} sinks (counted through buffers and inverters), "
               f"of {header['registers']} registers")
    out.append("")
    if wide:
        out.append(f"{'Sinks':>5}  Register")
        for register, pin, count in wide:
            out.append(f"{count:5d}  {register}/{pin}")
        failed.append(f"{len(wide)} registers over {MOST_SINKS} sinks")
    else:
        most = max((item[2] for item in sinks), default=0)
        out.append(f"none, the widest drives {most} sinks")
    out.append("")

    loads = {register: count for register, pin, count in sinks}
    clones = {}
    for register, pin, count in sinks:
        found = CLONE.match(register)
        if found:
            clones.setdefault(found.group(1), []).append((int(found.group(2)), register, count))
    out.append("Cloned registers, each followed by its clones (ORIGINAL_clone_N), with their sinks")
    out.append("")
    if clones:
        out.append(f"{'Sinks':>5}  Register")
        for original in sorted(clones):
            own = f"{loads[original]:5d}" if original in loads else f"{'-':>5}"
            out.append(f"{own}  {original}")
            for number, register, count in sorted(clones[original]):
                out.append(f"{count:5d}    {register}")
        out.append("")
        out.append(f"{len(clones)} registers cloned, {sum(len(items) for items in clones.values())} clones")
    else:
        out.append("none")

    text = "\n".join(out) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if failed:
        print("STAGE REPORT FAIL: " + ", ".join(failed))
        return 1
    print("STAGE REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
